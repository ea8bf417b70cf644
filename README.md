# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7 at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, integration notes doc/integration.rst, the test
plan doc/testplan.rst.

This is release 1.4, the second top revision: release 1.3's function (1.0's
RTL with the count snapshot and read-clear patches, `ID` 0x5443_4603) laid out
again, with the slice, die, pins, grid, clocks and constraints of release 1.2
(doc/plan.rst, Second top revision). The top's registers are clocked by a
latency plan by register group, which the tree builds: the T2 merge bits of
rows 0 to 2 arrive 20 ps early at SS. The scan chains are ordered by clock
leaf, with 13 lockup latches where a chain leaves an early group. The planned
repeaters' trunks are held to M5 to M7, drivers are sized ahead of the route
stage's crosstalk repair, and hold repair takes delay cells
(flow/revision2/, runs/top_revision2.rst). Release 1.3.1 was release 1.3's
metal-only change of release 1.2's top, signed off in full; `make signoff
RELEASE=1.3` still builds it.

The release 1.4 figures below come from `make signoff` on a clean checkout of
commit 8350361 with an empty build and an empty `HOME`, in one call of
90 minutes, with `--record` (runs/make_signoff.rst), and the release run
on that build. Later commits add the picture of the register groups and the
arrival report after each repair step (make targets and scripts that change
no stage) and touch records and documents. The release 1.3.1 column is that
release's record.

![routed top level of release 1.4](runs/tcf_revision2_final.png)

## Targets and results

| target | limit | release 1.4 | release 1.3.1 | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles | 1,035 | 1,035 | sign-off `bench` (workload run) |
| port-to-port latency without contention | 14 cycles | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps; revisions +30 ps | +62.8 / +35.7 ps | +62.8 / +39.8 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps; revisions +8 ps | +9.6 / +10.3 ps | +9.6 / +9.0 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps; revision +15 / +8 ps | +29.29 / +9.57 ps | +10.48 / +8.89 ps | `make revision2-flat-timing` |
| clock skew across the hierarchy | 100 ps | 37.0 ps | 38.6 ps | `make revision2-flat-timing` |
| clock arrival by register group | each group within 10 ps of its plan, spread 30 ps | every group within its plan: merge rows 0 to 2 at -21 to -24 ps at SS and -8 to -11 ps at FF (plan -20 / -14), the rest within 7 ps of 0; spreads at most 18.3 ps | | `make revision2-group-arrival` |
| sign-off verdict, slice / top / release run | SIGNOFF PASS | PASS / PASS / PASS | PASS / PASS / PASS | sign-off, `--release` |
| top's own cells after layout, spares apart | revision 22,500 | 22,097 (and 1,644 spares) | 28,258 | `make revision2-groups` |
| top's own cell area, spares included | revision 3,475.84 um2 (goal) | 3,470.65 um2 | 3,948.18 um2 | sign-off `placement`, `goals` |
| hold buffers and delay cells (scan paths) | revision 1,500 (300) | 716 (124) | 4,771 (1,275) | `make revision2-groups` |
| route-stage crosstalk cures | revision 2,200 | 2,684 | 4,450 | runs/top_revision2.rst |
| other repair buffers on trees over 100 um | revision 500 | 1,147 | about 1,010 | runs/top_revision2.rst |
| lockup latches and tree offset cells | revision 250 | 13 latches, no offset cell beyond the tree (315 clock cells against 367) | none | `make revision2-groups`, scan order report |
| top's own standard-cell power at the workload (TT) | revision 17.46 mW | 18.64 mW (0.16 mW of it in the spares) | 19.90 mW | `make revision2-top-power` |
| SLVT share of cells (final netlists) | 35%; revision: top 13.82% | top 10.85%, total 2.75% | top 14.53%, total 4.00% | `make revision2-vt-share` |
| planned repeaters' trunk wire outside M5 to M7 | revision 10% | 0.2% | 33% (29% on M3) | `make revision2-trunks` |
| static IR drop at 1.25 x peak, both levels | 3% per rail | VDD 1.58%, VSS 1.42% | VDD 1.58%, VSS 1.42% | `make revision2-ir-report` (estimate: memories at 3 mW) |
| the same from sign-off's drops x 1.25 | 3% per rail | VDD 1.87%, VSS 1.72% | VDD 1.86%, VSS 1.72% | `make revision2-ir-total` |
| static IR drop at the peak, top's share | 1.6% | 1.17% | 1.17% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 9.5% (7.69 of 80.95 mW) | 9.3% | `make revision2-idle-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make revision2-bist-netlist`, sign-off `gatesim` |
| top's own cells (synthesis) | 30,000 | 13,840 | 13,840 | sign-off `size` |
| scan chains | 1,000 flip-flops, one clock each | slice 4 x 548; top 6 x 650, 649, 70, reordered, 13 lockup latches | slice 4 x 548; top 6 x 650, 649, 70 | `make revision2-scan-test` |
| spare cells; the 1.1 change mapped onto the north cluster | fits | 1,644 (720 a cluster); fits, 106 left | 1,554; fits, 57 left | `make revision2-spares`, `revision2-spare-dry-map` |
| DRC, LVS | no marker | both levels pass (sampled windows) | both levels pass | sign-off `drc`, `lvs` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 100%, branches 99.5%; mutants 96.7% and 90% | lines 100%, branches 99.5%; mutants 96.7% and 90% | sign-off `coverage`, `mutants` |

Where a row gives several limits, the first is the specification's and the
others are release 1.4's targets (doc/plan.rst, Second top revision). Figures
marked as estimates rest on the memories' typical-only Liberty view or on the
stated memory power of 3 mW.

## State

Release 1.4 is built by one `make signoff` on a clean checkout of 8350361
with an empty build and an empty `HOME`, which passed in 90 minutes: the
slice gave SIGNOFF PASS (29 checks) and the second revision's configuration
SIGNOFF PASS (29 checks), its goals among them (cell area 3,470.65 um2
against 3,475.84, setup +35.7 ps against +30, hold +10.3 ps against +8).
Every own check passed on the revision's layout: the scan test through all
40 chains of the reordered netlist and its 13 lockup latches, the
equivalence proof of the final top against the patched RTL and its
self-test, the four-state run, the SLVT share, BIST on all 32 macros, idle
power, both IR figures, flat timing, the change's bench runs on the final
netlist, the group arrival report at SS and FF and its self-test, the row
hold report, the trunk layers and their self-test, the repair groups, the
spare checks, the dry mapping of the 1.1 change onto the north cluster, the
top's power and the hand-off (21 files). The release run (`--release`) on
that build gave SIGNOFF PASS in 50 minutes: 30 checks, the record (20 of 20)
among them (runs/signoff_tcf_revision2_release.txt). CI (`make ci`) ran alone
on a clean clone of 2712439 in 16.4 minutes, its five parts side by side,
within its 20-minute aim (runs/ci.rst).

Of release 1.2's targets, release 1.4 meets the cells after layout (22,097
against 22,500), the cell area (3,470.65 against 3,475.84 um2), the SLVT
share (10.85% against 13.82%), hold cells (716, 124 of them on scan paths,
against 1,500 and 300), lockup latches and offset cells (13 against 250),
sign-off setup and hold, flat setup and hold (+29.29 / +9.57 ps against
+15 / +8) and every clock arrival target. It misses three
(runs/top_revision2.rst): the route stage's crosstalk cures (2,684 against
2,200) and the other repair buffers on trees over 100 um (1,147 against 500),
after four mends of the cures' causes, and the top's power at the workload
(18.64 against 17.46 mW), at which no attempt aimed beyond the SLVT share.

Releases 1.3.1, 1.2, 1.1 and 1.0 are still built by the same make: `make
signoff RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` (or
`ECO=`). Their scripts, settings and the frozen RTL are unchanged. The clean
build of release 1.4 laid out release 1.0's top and release 1.2's revision
again, for the dry mapping and a self-test, and their final DEFs equal
release 1.3.1's byte for byte; the older releases' whole sign-offs were not
run again.

Open, and listed in the run records:

* release 1.4's missed targets: the top's power at the workload (18.64 mW,
  0.16 mW of it in the spares, against 17.46 mW), the route stage's crosstalk
  cures (2,684 against 2,200) and the other long-tree repair buffers (1,147
  against 500), with their causes and attempts in runs/top_revision2.rst;
* row 2 of the merge bits takes an advance that release 1.2's tree did not
  allow it, and its T2 to T3 paths are padded;
* the group arrival report runs on the routed top and after each repair step
  on routed wires, not on the cts stage's estimated ones;
* the order-free window assumes synchronisers that resolve at the edge that
  samples them; one that resolves late widens it to the fifth to seventh
  edge, and the bench models no metastability;
* the four-lane bench build runs none of the read-clear tests, and a
  saturated read during traffic is not tried;
* the mutation survivors that no port shows with eight compare lanes (three
  at the top, five at the slice, runs/mutants_yosys_read.rst and
  runs/mutants_slice.rst);
* DRC runs on sampled windows, and LVS traces the GDS to the cells' pins,
  since the kit has no LVS deck;
* the memories have a typical Liberty view only, so memory paths at SS and FF,
  the memories' power and every drop figure are estimates;
* the top keeps the layout tool's crosstalk cures, because sign-off analyses
  no crosstalk that could show them unneeded;
* release 1.2's cell area goal stays in signoff/pending for `RELEASE=1.2`;
* the protocol model's commit lands after the RTL's in the history.

## Hand-off

`make handoff` writes build/handoff/ from the second revision's layout
(release 1.4; `make handoff RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and
`RELEASE=1.0` write the earlier releases'): the GDS of the slice and of the top (merged, eight slices inside),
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
                       # equivalence, floorplan checks, both top revisions placed, and the early
                       # constraint checks of both levels and both revisions, in five lanes side
                       # by side (logs in build/ci/)
    make signoff       # from a clean checkout: the slice and the second revision to GDS, the
                       # sign-off of both, every own check on the revision and the hand-off;
                       # RELEASE=1.3 builds release 1.3.1 (the metal-only change), RELEASE=1.2
                       # release 1.2, RELEASE=1.1 release 1.1 and RELEASE=1.0 (or ECO=) 1.0
    make handoff       # the hand-off views of both levels in build/handoff/
    make revision2-gds # the second revision: floorplan, grid, scan and spares, placement,
                       # stitch, repeaters, tree with the latency plan, scan order, route,
                       # timing ECO, final, GDS
    make revision2-signoff revision2-equiv revision2-group-arrival revision2-row-hold
    make revision2-trunks revision2-spares revision2-spare-dry-map revision2-groups
    make revision2-top-power revision2-group-map revision2-CHECK   # own checks on release 1.4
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
                       # the own checks of release 1.0; revision-CHECK, change-CHECK and
                       # revision2-CHECK run each on 1.2, 1.3 and 1.4

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
