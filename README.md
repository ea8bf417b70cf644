# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7 at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, integration notes doc/integration.rst, the test
plan doc/testplan.rst.

This is release 1.2: a new layout of the top with the function of release 1.1
(the count snapshot, doc/interface.rst, Class counts) and the slice of release
1.0. The top's registers that meet the slices stand beside each slice's pins
in its row, the spine's buses have planned repeaters, and two clusters of
1,554 spare cells in the spine allow changes in metal alone (doc/plan.rst, Top
revision; doc/integration.rst, Spare cells). The layout is the ECO's
synthesized netlist taken through the released top's stages and the stages of
flow/revision/ (runs/top_revision.rst).

The figures below come from `make signoff` on a clean checkout of commit
6ff47f2 with an empty build, in one call of 65 minutes, with `--record`
(runs/make_signoff.rst).

![routed top level of release 1.2](runs/tcf_revision_route.png)

## Targets and results

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles | 1,035 | 1,035 | sign-off `bench` (workload run) |
| port-to-port latency without contention | 14 cycles | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps; revision +30 ps | +62.8 / +39.6 ps | +62.8 / +38.1 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps; revision +8 ps | +9.6 / +9.0 ps | +9.6 / +8.8 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps; revision +15 / +8 ps | +10.48 / +8.89 ps (setup under the revision's +15) | +23.60 / +8.80 ps | `make revision-flat-timing` |
| clock skew across the hierarchy | 100 ps; revision 50 ps | 38.6 ps | 38.1 ps | `make revision-flat-timing` |
| SLVT share of cells (final netlists) | 35%; revision: top no higher than 1.1 | top 14.53% (over 1.1's), slice 0.75%, total 4.00% | top 13.82%, total 3.46% | `make revision-vt-share` |
| static IR drop at 1.25 x peak, both levels | 3% per rail | VDD 1.58%, VSS 1.42% | VDD 1.58%, VSS 1.42% | `make revision-ir-report` (estimate: memories at 3 mW) |
| the same from sign-off's drops x 1.25 | 3% per rail | VDD 1.86%, VSS 1.72% | VDD 1.86%, VSS 1.72% | `make revision-ir-total` |
| static IR drop at the peak, top's share | 1.6% | 1.17% | 1.17% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 9.3% (7.64 of 82.18 mW) | 9.1% (7.26 of 79.75 mW) | `make revision-idle-power` |
| top's own standard-cell power at the workload (TT) | revision: no higher than 1.1 | 19.90 mW, 0.16 mW of it in the spares (over 1.1's) | 17.46 mW | `make revision-top-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make revision-bist-netlist`, sign-off `gatesim` |
| top's own cells (synthesis) | 30,000 | 13,864 | 13,864 | sign-off `size` |
| top's own cells after layout, spares apart | revision 22,500 | 28,258 (and 1,554 spares) | 25,306 | `make revision-groups` |
| top's own cell area, spares included | revision: no more than 1.1 | 3,948.18 um2 | 3,475.84 um2 | sign-off `goals` (pending) |
| long-wire buffers of both repairs, planned repeaters included | revision 2,300 | 5,332 (any two ends over 100 um) | 5,477 | `make revision-groups` |
| scan chains | 1,000 flip-flops, one clock each | slice 4 x 548; top 6 x 650, 649 (clk, 120 spare flip-flops among them), 70 (apb_clk) | top 679, 6 x 625, 70 | `make revision-scan-test` |
| DRC, LVS | no marker | both levels pass (sampled windows, five draws each) | the same (one draw) | sign-off `drc`, `lvs` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 100%, branches 99.5%; mutants 96.7% and 90% | the same | sign-off `coverage`, `mutants` |

The revision's targets are those of its plan (doc/plan.rst, Top revision):
where a row gives two limits, the first is the specification's and the second
the revision's. Figures marked as estimates rest on the memories'
typical-only Liberty view (the SS and FF timing take it with a doubled
derate) or on the stated memory power of 3 mW. The top's sign-off times the
slices by their own abstract and timing views; flat timing times both levels'
netlists together. The release 1.1 column is the record of that release
(runs/make_signoff.rst); its cell, area, power and long-wire figures were
measured on its routed top by the revision's scripts.

## State

Release 1.2 is not signed off in full. Every target of the specification is
met at both levels from one `make signoff` on a clean checkout of 6ff47f2:
SIGNOFF PASS for the slice (29 checks) and for the revised top every check
but goals (28 passed), and every own check passed on the revision's layout,
the floorplan check and the spare report with their self-tests among them.
The revision's own goal on cell area is missed, stands in signoff/pending with
its figure, and leaves its verdict SIGNOFF OPEN. The revision's release run
(`--release`) on that build passed 29 checks, the record among them, and
failed on that goal alone, since a release run takes no pending row.
CI (`make ci`, now with the revision placed, its floorplan check and its early
sign-off) passed on a clean clone of ccaa864 in 17 minutes while the release
run shared the machine.

The revision's targets (doc/plan.rst, Top revision) met: sign-off setup and
hold (+39.6 / +9.0 ps against +30 / +8), flat hold (+8.89 ps) and flat skew
(38.6 ps against 50). Missed, each after the attempts that
runs/top_revision.rst lists with their causes:

* long-wire buffers of both repairs with the planned repeaters, 5,332 against
  2,300 (1,984 of them planned repeaters);
* the top's own cells after layout, 28,258 without the 1,554 spares against
  22,500, and cell area with the spares, 3,948.18 um2 against release 1.1's
  3,475.84 um2 (the pending goal);
* the top's own standard-cell power at the workload, 19.90 mW against
  17.46 mW, and the top's SLVT share, 14.53% against 13.82%;
* flat setup, +10.48 ps against +15 ps.

The cause is common to all of them. The layout tool's crosstalk repair cures
every slow edge between the slices (4,450 buffers at the route stage against
4,528 in release 1.0), mostly behind flip-flop outputs that the move does not
touch, and hold repair pads the short paths between the row registers and the
slices (4,771 hold buffers against 1,808). The move itself did what it was
for: setup repair put 675 buffers on long wires against 2,648.

Release 1.1 and release 1.0 are still built by the same make: `make signoff
RELEASE=1.1` runs the ECO on the released top with its sign-off, own checks
and hand-off, and `make signoff RELEASE=1.0` (or `ECO=`) release 1.0's;
`make eco-gds` and `make tcf-gds` rebuild their databases. The released
top's and the ECO's scripts and settings are unchanged. The hand-off of
release 1.2 holds 21 files; its slice LEF, Liberty, netlist, SPEF and SDC are
byte for byte release 1.0's and its slice GDS has the same layout.

Open, and listed in the run records:

* the revision's missed targets above, and its cell area goal in
  signoff/pending;
* the repeaters' layers are reported and not held (36% M5, 27% M7, 29% M3):
  holding them to M6 and M7 overflowed the global route;
* the dry mapping of the 1.1 change onto the north spares fits (623 of 680,
  93 by rebuilds) but counts cells only, and leaves every AND-OR, OR-AND, AND
  and OR class used up;
* the mutation survivors that no port shows with eight compare lanes (three at
  the top, five at the slice, runs/mutants_yosys_read.rst and
  runs/mutants_slice.rst);
* DRC runs on sampled windows (five draws each: 315 of 1,575 windows at the
  top, 36 of 150 at the slice), and LVS traces the GDS to the cells' pins,
  since the kit has no LVS deck;
* the memories have a typical Liberty view only, so memory paths at SS and FF,
  the memories' power and every drop figure are estimates;
* the top keeps the layout tool's crosstalk cures, because sign-off analyses
  no crosstalk that could show them unneeded;
* the bench models no metastability, and its random start state caught a
  missing slot-table reset in only 9 of 30 draws (doc/testplan.rst);
* the protocol model's commit lands after the RTL's in the history.

## Hand-off

`make handoff` writes build/handoff/ from the revision's layout (release 1.2;
`make handoff RELEASE=1.1` writes release 1.1's and `RELEASE=1.0` release
1.0's): the GDS of the slice and of the top (merged, eight slices inside), the
LEF and the SS, TT and FF Liberty of both levels, the final netlist and SPEF
of each level (the kit has one extraction rule set), the SDC of each level in
each mode (func, shift, bist), and the static drop report at the stated load
with a drop map of each level. The slice's LEF and Liberty are also committed
in views/ and held equal to a fresh build by sign-off's rebuilt check.
doc/integration.rst lists every view, how it is made and what rests on an
estimate.

## Use

    make ci            # the test command: sign-off's function checks (and the ECO's bench),
                       # the slice flow through placement with its gate, equivalence,
                       # floorplan checks, the revision placed with its floorplan check,
                       # and the early constraint checks of both levels and the revision
    make signoff       # from a clean checkout: the slice and the revised top to GDS, their
                       # whole sign-off, every own check on the revision and the hand-off;
                       # RELEASE=1.1 builds release 1.1 (the ECO on the released top) and
                       # RELEASE=1.0 (or ECO=) release 1.0
    make handoff       # the hand-off views of both levels in build/handoff/
    make revision-gds  # the top revision: floorplan, grid, scan and spares, placement,
                       # repeaters, tree, route, timing ECO, final, GDS
    make revision-signoff check-floorplan-revision revision-spares revision-groups
    make revision-top-power revision-spare-dry-map release-groups release-top-power
    make eco-gds       # release 1.1's ECO on the released top
    make bench         # all testbench runs of release 1.0 in Verilator
    make bench-lanes4  # the same bench with four compare lanes
    make bench-4state  # one four-state run: no control output unknown after reset
    make model         # the protocol models (installs rumur; outside CI)
    make tcf_slice-gds tcf-gds        # both levels of release 1.0 to GDS
    make scan-test vt-share bist-netlist idle-power ir-total ir-report flat-timing
                       # the own checks of release 1.0; revision-CHECK runs each on 1.2

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
