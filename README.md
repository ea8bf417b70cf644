# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7 at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, integration notes doc/integration.rst, the test
plan doc/testplan.rst.

This is release 1.3.1: release 1.3's layout, signed off in full. Release 1.3
is a change of release 1.2's routed top in metal alone, in which a read of
`RESEND_MISS` returns the count and clears it and `ID` reads 0x5443_4603
(doc/interface.rst, Registers; doc/plan.rst, Metal-only change). Four spare
cells of the north cluster take the new gates, no cell is added, removed,
moved or resized, and only the masks V1, M2, V2 and M3 change. The change is a
script of pin connections on release 1.2's database, with the changed nets
routed on M2 and M3 alone (flow/change/, runs/eco_miss_read_clear.rst).
Release 1.3.1 changes no design file, layout script or setting, RTL or bench:
the change's sign-off configuration keeps M1 frozen and names the twelve nets
of the change's VIA12 landings in the frozen check's exception list, `make
signoff` now requires the change's SIGNOFF PASS, and CI runs its parts side by
side (runs/release_1_3_1.rst, runs/ci.rst). Release 1.2 laid out
the top again with the function of release 1.1 (the count snapshot) and the
slice of release 1.0, with two clusters of 1,554 spare cells in the spine
(doc/plan.rst, Top revision).

The figures below come from `make signoff` on a clean checkout of commit
bfa7526 with an empty build and an empty `HOME`, in one call of 83 minutes,
with `--record` (runs/make_signoff.rst), and the release run on that build.
Later commits touch only records and documents.

![routed top level of release 1.3.1 (release 1.3's layout)](runs/tcf_change_route.png)

## Targets and results

| target | limit | release 1.3.1 | release 1.2 | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles | 1,035 | 1,035 | sign-off `bench` (workload run) |
| port-to-port latency without contention | 14 cycles | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps; revision and change +30 ps | +62.8 / +39.8 ps | +62.8 / +39.6 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps; revision and change +8 ps | +9.6 / +9.0 ps | +9.6 / +9.0 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps; change +10 / +8 ps (revision +15 / +8) | +10.48 / +8.89 ps | +10.48 / +8.89 ps (under the revision's +15) | `make change-flat-timing` |
| clock skew across the hierarchy | 100 ps; revision and change 50 ps | 38.6 ps | 38.6 ps | `make change-flat-timing` |
| cells added, removed, resized, moved | change 0 | 0, 0, 0, 0 | | sign-off `frozen` |
| sign-off verdict, slice / change / change's release run | SIGNOFF PASS | PASS / PASS / PASS | PASS / OPEN / FAIL, both on its cell area goal | sign-off, `--release` |
| changed masks | change 4 (V1, M2, V2, M3) | 4: V1, M2, V2, M3 (M1 and every other layer unchanged) | | `make change-masks`; sign-off `frozen` (M1 frozen, its 12 via landings excepted) |
| spare cells taken / nets routed again | change 30 / 200 | 4 / 14 | | `make change-spares`, sign-off `frozen` |
| top's own standard-cell power at the workload (TT) | change: within 0.1 mW of 1.2; revision: no higher than 1.1 | 19.90 mW (19.9023 against 19.9019), 0.16 mW of it in the spares | 19.90 mW (over 1.1's 17.46) | `make change-top-power` |
| SLVT share of cells (final netlists) | 35%; revision: top no higher than 1.1 | top 14.53%, total 4.00% | top 14.53% (over 1.1's 13.82%), total 4.00% | `make change-vt-share` |
| static IR drop at 1.25 x peak, both levels | 3% per rail | VDD 1.58%, VSS 1.42% | VDD 1.58%, VSS 1.42% | `make change-ir-report` (estimate: memories at 3 mW) |
| the same from sign-off's drops x 1.25 | 3% per rail | VDD 1.86%, VSS 1.72% | VDD 1.86%, VSS 1.72% | `make change-ir-total` |
| static IR drop at the peak, top's share | 1.6% | 1.17% | 1.17% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 9.3% (7.64 of 82.18 mW) | 9.3% | `make change-idle-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make change-bist-netlist`, sign-off `gatesim` |
| top's own cells (synthesis) | 30,000 | 13,840 | 13,864 | sign-off `size` |
| top's own cells after layout, spares apart | revision 22,500 | 28,258 (and 1,554 spares, 4 of them taken) | 28,258 | release 1.2's `make revision-groups` |
| top's own cell area, spares included | revision: no more than 1.1 | 3,948.18 um2 | 3,948.18 um2 | sign-off `placement` |
| scan chains | 1,000 flip-flops, one clock each | unchanged: slice 4 x 548; top 6 x 650, 649, 70 | slice 4 x 548; top 6 x 650, 649, 70 | `make change-scan-test` |
| DRC, LVS | no marker | both levels pass (sampled windows) | both levels pass | sign-off `drc`, `lvs` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 100%, branches 99.5%; mutants 96.7% and 90% | lines 100%, branches 99.5%; 96.7% and 90% | sign-off `coverage`, `mutants` |

The change's targets are those of its plan (doc/plan.rst, Metal-only
change): where a row gives several limits, the first is the specification's.
Release 1.2's own missed targets (cell area, cells, long-wire buffers, power,
SLVT share, flat setup of +15 ps) stay as the base's, since a metal-only
change does not touch them; runs/top_revision.rst gives their causes. Figures
marked as estimates rest on the memories' typical-only Liberty view or on the
stated memory power of 3 mW. The release 1.2 column is that release's record
(runs/make_signoff.rst).

## State

Release 1.3.1 is signed off: SIGNOFF PASS at both levels and in the release
run. From one `make signoff` on a clean checkout of
bfa7526 the slice gave SIGNOFF PASS (29 checks) and the change's
configuration SIGNOFF PASS (30 checks). Its frozen check judged 24 items and
passed them all: the keep items (ports, pins, pin order, outline, placement,
base layers, clock tree), every frozen layer with M1 among them, and the
exception list, which names the twelve nets of the change's VIA12 landings
(each on a pin that the change connects or leaves, all on the patch stage's
touched list). The via's M1 enclosure lies inside the cell's own M1 pin, and
the XOR of every layer of release 1.2's GDS and the change's
(`make change-masks`) finds V1, M2, V2 and M3 changed and M1 and every other
layer unchanged. The release run (`--release`) on that build gave SIGNOFF
PASS in 43 minutes: 31 checks, the record (20 of 20) among them. Every own
check passed on the change's layout, with the equivalence proof against the
patched RTL, the mask XOR, the spare-use report and their self-tests, and the
new bench runs on the final netlists. CI (`make ci`) ran alone on a clean clone of fb483c6 in 11.2
minutes, its five parts side by side, within its 20-minute aim; run
serially it took 22.2 minutes (runs/ci.rst).

Every target of the change (doc/plan.rst, Metal-only change) is met: no cell
added, removed, resized or moved; four masks changed; 4 spare cells taken and
14 nets routed again; sign-off setup and hold +39.8 / +9.0 ps against +30 /
+8; flat setup, hold and skew +10.48 / +8.89 / 38.6 ps against +10 / +8 / 50;
the top's own power at the workload within 0.1 mW of release 1.2's. Release
1.2's own missed targets stay as the base's (runs/top_revision.rst): long-wire
buffers (5,332 against 2,300), the top's cells after layout (28,258 against
22,500) and cell area (3,948.18 um2 against 3,475.84), the top's power over
release 1.1's (19.90 against 17.46 mW), its SLVT share (14.53% against
13.82%) and flat setup against the revision's +15 ps.

Releases 1.2, 1.1 and 1.0 are still built by the same make: `make signoff
RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` (or `ECO=`). Their scripts,
settings and the frozen RTL are unchanged; the change reads release 1.2's
final database as make rebuilds it. The hand-off of release 1.3.1 holds 21
files; the slice's files are release 1.0's.

Open, and listed in the run records:

* release 1.2's missed targets above, and its cell area goal in
  signoff/pending;
* the order-free window assumes synchronisers that resolve at the edge that
  samples them; one that resolves late widens it to the fifth to seventh
  edge, and the bench models no metastability;
* the four-lane bench build runs none of the new tests, and a saturated read
  during traffic is not tried;
* the mutation survivors that no port shows with eight compare lanes (three
  at the top, five at the slice, runs/mutants_yosys_read.rst and
  runs/mutants_slice.rst);
* DRC runs on sampled windows, and LVS traces the GDS to the cells' pins,
  since the kit has no LVS deck;
* the memories have a typical Liberty view only, so memory paths at SS and FF,
  the memories' power and every drop figure are estimates;
* the top keeps the layout tool's crosstalk cures, because sign-off analyses
  no crosstalk that could show them unneeded;
* the repeaters' layers of release 1.2 are reported and not held;
* the protocol model's commit lands after the RTL's in the history.

## Hand-off

`make handoff` writes build/handoff/ from the change's layout (release 1.3.1;
`make handoff RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` write the earlier
releases'): the GDS of the slice and of the top (merged, eight slices inside),
the LEF and the SS, TT and FF Liberty of both levels, the final netlist and
SPEF of each level (the kit has one extraction rule set), the SDC of each
level in each mode (func, shift, bist), and the static drop report at the
stated load with a drop map of each level. The slice's LEF and Liberty are
also committed in views/ and held equal to a fresh build by sign-off's
rebuilt check. doc/integration.rst lists every view, how it is made and what
rests on an estimate.

## Use

    make ci            # the test command: sign-off's function checks (and the ECO's and the
                       # change's bench), the slice flow through placement with its gate,
                       # equivalence, floorplan checks, the revision placed with its floorplan
                       # check, and the early constraint checks of both levels and the revision,
                       # in five lanes side by side (logs in build/ci/)
    make signoff       # from a clean checkout: the slice, the revised top and the change to
                       # GDS, the sign-off of the slice and of the change, every own check on
                       # the change and the hand-off; RELEASE=1.2 builds release 1.2 (the top
                       # revision), RELEASE=1.1 release 1.1 and RELEASE=1.0 (or ECO=) release 1.0
    make handoff       # the hand-off views of both levels in build/handoff/
    make change-gds    # the metal-only change on release 1.2's routed top: patch, route, final, GDS
    make change-signoff change-equiv change-masks change-spares change-read-clear-netlist
    make change-top-power change-map change-CHECK   # own checks on the change (CHECK as below)
    make revision-gds  # the top revision: floorplan, grid, scan and spares, placement,
                       # repeaters, tree, route, timing ECO, final, GDS
    make revision-signoff check-floorplan-revision revision-spares revision-groups
    make eco-gds       # release 1.1's ECO on the released top
    make bench         # all testbench runs of release 1.0 in Verilator
    make bench-lanes4  # the same bench with four compare lanes
    make bench-4state  # one four-state run: no control output unknown after reset
    make model         # the protocol models (installs rumur; outside CI)
    make tcf_slice-gds tcf-gds        # both levels of release 1.0 to GDS
    make scan-test vt-share bist-netlist idle-power ir-total ir-report flat-timing
                       # the own checks of release 1.0; revision-CHECK and change-CHECK run
                       # each on 1.2 and 1.3

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
