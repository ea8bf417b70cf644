# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7. The specification is
doc/plan.rst, the port and register behaviour doc/interface.rst, integration
notes doc/integration.rst, the test plan doc/testplan.rst.

This is release 1.5, the 1.2 GHz speed grade: `clk` at 833 ps at SS (0.63 V,
100 C) in func and bist, with release 1.3's function (1.0's RTL with the count
snapshot and read-clear patches, `ID` 0x5443_4603) and its cycle behaviour at
every port (doc/plan.rst, Speed grade at 1.2 GHz). Both levels are laid out
again at 833 ps by release 1.4's make targets, run in a folder of the grade's
own whose listed files stand in for the 1.06 GHz grade's (flow/grade.mk,
flow/grade/overlay.txt): each chain through the slices is registered at its
scan ports, the slice's S2 window registers take their clock a buffer step
later, the top's T2 merge rows all run 20 ps early, hold delay goes on the
branches of tight ends, and both levels are synthesized with a 40 ps setup
margin (runs/speed_grade.rst). Release 1.4, the 1.06 GHz grade, is still built
by `make signoff RELEASE=1.4`, and the older releases as before.

The release 1.5 figures below come from `make signoff` on a clean checkout of
commit fb644c1 with an empty build and an empty `HOME`, with `--record`, and
from the release run on that build (runs/make_signoff.rst). Later commits add
records, pending rows and documents and change no stage. The release 1.4
column is that release's record.

![routed top level of release 1.5](runs/tcf_1200_final.png)


## Targets and results

| target | limit | release 1.5 (833 ps) | release 1.4 (943 ps) | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles; grade 1,035 | 1,035 | 1,035 | sign-off `bench` (workload run) at the grade's period |
| port-to-port latency without contention | 14 cycles; grade 11 | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps; grade +15 ps (goals) | +40.1 / +18.0 ps | +62.8 / +35.7 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps; grade +8 ps (goals) | +9.1 / +11.4 ps | +9.6 / +10.3 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps; grade +10 / +8 ps | +26.41 / +9.50 ps | +29.29 / +9.57 ps | `make grade-revision2-flat-timing` |
| clock skew across the hierarchy | 100 ps | 54.0 ps | 37.0 ps | `make grade-revision2-flat-timing` |
| clock arrival by register group | each group within 10 ps of its plan | at FF every group; at SS every group but G_merge_0, at -30.5 ps against -20 ps (open) | every group | `make grade-revision2-group-arrival` |
| port registers | grade 41.6 ps of sign-off's mean | within | within 47 ps | sign-off `clocks` |
| sign-off verdict, slice / top / release run | SIGNOFF PASS | PASS / PASS / PASS | PASS / PASS / PASS | sign-off, `--release` |
| slice cells after layout | grade 13,290 | 11,860 | 12,082 | `make grade-revision2-vt-share` |
| top's own cells after layout, spares apart | grade 24,306 | 25,180 (and 1,644 spares): missed, pending | 22,097 | `make grade-revision2-groups` |
| hold buffers and delay cells at the top | grade 1,500 | 2,158 (scan paths 758): missed, pending | 716 (124) | `make grade-revision2-groups` |
| standard-cell power at the workload (TT), slice / top | grade 27.96 / 22.37 mW | 26.4 / 22.36 mW (0.18 mW of the top's in the spares) | 23.3 / 18.64 mW | sign-off `power` (slice), `make grade-revision2-top-power` |
| SLVT share of cells (final netlists) | 35% at each level | slice 1.26%, top 23.56%, total 6.18% | slice about 1%, top 10.85%, total 2.75% | `make grade-revision2-vt-share` |
| planned repeaters' trunk wire outside M5 to M7 | revision 10% | 0.2% | 0.2% | `make grade-revision2-trunks` |
| static IR drop at 1.25 x peak, memories at 3.40 mW, both levels | 3% per rail | VDD 1.81%, VSS 1.71% | VDD 1.58%, VSS 1.42% (memories at 3 mW) | `make grade-revision2-ir-report` (estimate) |
| the same from sign-off's drops x 1.25 | 3% per rail | 2.13% worst | VDD 1.87%, VSS 1.72% | `make grade-revision2-ir-total` |
| static IR drop at the peak, slice's / top's share | 0.8% / 1.6% | 0.416% / 1.33% | 0.320% / 1.17% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 9.7% | 9.5% | `make grade-revision2-idle-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make grade-revision2-bist-netlist`, sign-off `gatesim` |
| scan chains | 1,000 flip-flops, one clock each | slice 4 x 548; the 32 chains through the slices 550 with their scan port registers; top 6 x 650, 649, 70 | slice 4 x 548; top 6 x 650, 649, 70 | `make grade-revision2-scan-test` |
| spare cells; the 1.1 change mapped onto the north cluster | fits | 1,644; fits | 1,644; fits, 106 left | `make grade-revision2-spares`, `grade-revision2-spare-dry-map` |
| equivalence of the final top | proved | proved (the slices' scan inputs held at 0 with `scan_en`); the grade's proof equivalent | proved | sign-off `equiv`, `rtl`, `make grade-speed-equiv` |
| top's own cells (synthesis) | 30,000 | 13,790 | 13,840 | sign-off `size` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 100%, branches 99.5%; mutants 96.7% and 90% | lines 100%, branches 99.5%; mutants 96.7% and 90% | sign-off `coverage`, `mutants` |
| DRC, LVS | no marker | both levels pass (sampled windows) | both levels pass (sampled windows) | sign-off `drc`, `lvs` |

Where a row gives several limits, the first is the specification's and the
others are the grade's targets (doc/plan.rst, Speed grade at 1.2 GHz). Figures
marked as estimates rest on the memories' typical-only Liberty view or on the
stated memory power.


## State

Release 1.5 was built by one `make signoff` on a clean checkout of fb644c1
with an empty build and an empty `HOME`, with `--record`
(runs/make_signoff.rst), which ran end to end in 88 minutes and ended OPEN
for one own check listed in signoff/pending (the group arrival, below). It
laid both levels out at 833 ps, and both gave SIGNOFF PASS: the slice with 29 checks (+40.1 / +9.1 ps against its goals of
+15 / +8 ps), the top with 29 (+18.0 / +11.4 ps, clocks, sdc, bench at 833
ps, gatesim, equiv, rtl, drc, lvs, coverage and mutants among them). Sign-off's
`equiv` and `rtl` on the top hold the slices' scan inputs at 0 beside
`scan_en` and `test_mode`, since the grade's scan port registers drive them
in the final top while the RTL takes them from the ports, and a slice reads
them on its scan flops alone (doc/plan.rst, Speed grade at 1.2 GHz, Scan port
registers); the grade's own proof (`make grade-speed-equiv`) runs beside them.
The layout is byte for byte the one that 9e404b5 built, whose sign-off of the
top failed those two checks on the slices' scan inputs before the change.
The release run (`--release`) on that build gave SIGNOFF PASS in 49
minutes, with 30 checks passed, the record among them (20 of 20 figures,
runs/signoff_tcf_1200_release.txt); `--record` ran with make signoff, since
sign-off refuses it beside `--release`.

Every own check passed on the grade's layout but one: the scan test through
all 40 chains (the 32 through the slices 550 flops long), the four-state run,
the SLVT share, BIST on all 32 macros at 833 ps, idle power, both IR figures,
flat timing (+26.41 / +9.50 ps, skew 54.0 ps), the grade's equivalence proof
and its self-test, the read-clear bench runs on the final netlist, the group
arrival self-test, row hold, the trunk layers and their self-test, the repair
groups, the spare checks, the dry mapping and the top's power, and the
hand-off (21 files). The group arrival report fails at SS on G_merge_0 alone
(-30.5 ps against its plan of -20 ps, 0.5 ps past the report's bound), and
stands open in signoff/pending.
CI (`make ci`) passed on a clean clone of 9b06948 in 16.4 minutes, alone on
the machine, its six lanes side by side (runs/ci.rst).

Of the grade's targets, release 1.5 meets sign-off setup and hold at both
levels, flat setup, hold and skew, the port registers' 41.6 ps, the slice's
cells, the SLVT shares, both levels' power at the workload (the top's 22.36
mW against 22.37), idle power, every IR figure, latency 11 and frame 1,035
cycles at 833 ps and BIST on all 32 macros. It misses two, which stand in
signoff/pending with their best figures (runs/speed_grade.rst): the top's own
cells after layout (25,180 against 24,306) and its hold cells (2,158, 758 of
them on scan paths, against 1,500), both from the tree and route stages'
setup repair aimed at +25 ps and the ECO's hold margin of 12 ps, without which
the top did not meet its setup goal (attempts 9 and 11). Attempt 16 gave
24,402 cells and 1,248 hold cells, with rederived slice budgets, but left the
top at -1.95 ps by the layout.

Releases 1.4, 1.3.1, 1.2, 1.1 and 1.0 are still built by the same make: `make
signoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and
`RELEASE=1.0` (or `ECO=`). No file of theirs changed but shared make files
that gained the grade's targets (flow/handoff.mk, scripts/make_signoff.sh,
tools/eqcheck.mk, the Makefile), and their stages' inputs are unchanged.
`make signoff RELEASE=1.4` on a clean clone of 9b06948 passed in 81 minutes
with release 1.4's figures (runs/make_signoff.rst); the older releases' whole
sign-offs were not run again.

Open, and listed in the run records:

* the slice's port budgets in force come from a first derivation whose
  origin counted the slice's clock-to-output into its mean; the routed top's
  figures from the clock pin (`lane_in` by 129.9 ps, `lane_out` needed 183.5
  ps before the edge, the window words by 520.2 ps, `adv` by 118.6 ps) stand
  in doc/plan.rst, and three slices laid out with rederived budgets left the
  top at -11.2, -1.95 and +0.6 ps by the layout (attempts 15, 16 and 18);
  flat timing passes on every such path (signoff/pending, `slice-budgets`);
* the grade's missed targets: the top's own cells (25,180 against 24,306)
  and hold cells (2,158 against 1,500) (signoff/pending, `top-cells` and
  `hold-cells`);
* the group arrival of G_merge_0 at SS (-30.5 ps against -20 ps), which the
  route stage's setup repair moved with the clock tree;
* the bench as release 1.3 wrote it fails its APB reset sweep of a
  `RESEND_MISS` read at 833 ps (its 66 steps of `clk` end before the read);
  the grade's bench patch spans the same 62 ns at every period;
* the T3 restructure for `flt_ready` was laid out once and not taken; no
  RTL change lands in the grade;
* the bench models no metastability, so a synchroniser that resolves late,
  which widens the order-free window of a `RESEND_MISS` read (interface
  specification, Registers), is not simulated;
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

`make handoff` writes build/handoff/ from the 1.2 GHz grade's layout (release
1.5; `make handoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1`
and `RELEASE=1.0` write the earlier releases'): the GDS of the slice and of
the top (merged, eight slices inside), the LEF and the SS, TT and FF Liberty
of both levels at 833 ps, the final netlist and SPEF of each level (the kit
has one extraction rule set), the SDC of each level in each mode (func,
shift, bist), and the static drop report at the stated load, each memory at
3.40 mW, with a drop map of each level. The grade's slice LEF and Liberty are
also committed in views/grade_1200/ (release 1.0's in views/) and held equal
to a fresh build by sign-off's rebuilt check. doc/integration.rst lists every
view, how it is made and what rests on an estimate, and what changes for the
SoC with the grade.

## Use

    make ci            # the test command: sign-off's function checks (and the ECO's and the
                       # change's bench), the slice flow through placement with its gate,
                       # equivalence, floorplan checks, both top revisions placed, the early
                       # constraint checks of both levels and both revisions, and the 1.2 GHz
                       # grade's slice and top placed with their early checks, in six lanes side
                       # by side (logs in build/ci/)
    make signoff       # from a clean checkout: the 1.2 GHz grade's slice and top to GDS, the
                       # sign-off of both, every own check on the grade and the hand-off;
                       # RELEASE=1.4 builds release 1.4 (the 1.06 GHz grade), RELEASE=1.3
                       # release 1.3.1, RELEASE=1.2, 1.1 and 1.0 (or ECO=) the earlier ones
    make handoff       # the hand-off views of both levels in build/handoff/
    make grade-layout  # the grade: both levels at 833 ps to GDS, in the grade's folder
    make grade-TARGET  # any release 1.4 target run in the grade's folder at 833 ps, such as
                       # grade-revision2-gds, grade-revision2-scan-test, grade-revision2-CHECK
    make grade-speed-equiv grade-speed-equiv-selftest   # the grade's equivalence proof
    make grade-reports # path classes, SLVT by class, the slice's budgets from the routed top
                       # and its latency plan groups, in build/grade/reports/
    make revision2-gds # release 1.4, the second revision: floorplan, grid, scan and spares,
                       # placement, stitch, repeaters, tree with the latency plan, scan order,
                       # route, timing ECO, final, GDS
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
                       # the own checks of release 1.0; revision-CHECK, change-CHECK,
                       # revision2-CHECK and grade-revision2-CHECK run each on 1.2, 1.3, 1.4, 1.5

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
