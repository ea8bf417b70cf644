# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7. The specification is
doc/plan.rst, the port and register behaviour doc/interface.rst, integration
notes doc/integration.rst, the test plan doc/testplan.rst.

This is release 1.5.1, the 1.2 GHz speed grade with the class counters
corrected: `clk` at 833 ps at SS (0.63 V, 100 C) in func and bist, with
release 1.3's function, the class counter correction (a resend's correction
goes to the counts that hold its original's classes, interface specification,
Changes since release 1.5) and `ID` 0x5443_4604, and release 1.3's cycle
behaviour at every port (doc/plan.rst, Speed grade at 1.2 GHz). Both levels
are laid out at 833 ps by release 1.4's make targets, run in a folder of the
grade's own whose listed files stand in for the 1.06 GHz grade's
(flow/grade.mk, flow/grade/overlay.txt), as release 1.5 was; the correction
is then an ECO on that routed top (flow/repair.mk, doc/plan.rst, Class counter
correction), so the slice and every top cell outside the counters' cones are
release 1.5's. Release 1.5 itself is built by `make signoff` at commit
fb644c1, release 1.4 by `make signoff RELEASE=1.4`, and the older releases as
before.

The release 1.5.1 figures below come from one `make signoff` on a clean
checkout of commit 3359aab with an empty build and an empty `HOME`, with
`--record`, and from the release run (`--release`) of the top on its build
(runs/make_signoff.rst). Later commits add records and documents and change
no stage's result. The release 1.5 column is that release's record.

![routed top level of release 1.5.1](runs/tcf_1200_final.png)


## Targets and results

| target | limit | release 1.5.1 (833 ps) | release 1.5 (833 ps) | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles; grade 1,035 | 1,035 | 1,035 | sign-off `bench` (workload run) at the grade's period |
| port-to-port latency without contention | 14 cycles; grade 11 | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps; grade +15 ps (goals) | +40.1 / +17.5 ps | +40.1 / +18.0 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps; grade +8 ps (goals) | +9.1 / +9.8 ps | +9.1 / +11.4 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps; grade +10 / +8 ps | +20.71 / +9.50 ps | +26.41 / +9.50 ps | `make grade-revision2-flat-timing` |
| clock skew across the hierarchy | 100 ps | 54.0 ps | 54.0 ps | `make grade-revision2-flat-timing` |
| clock arrival by register group | each group within 10 ps of its plan | at FF every group; at SS every group but G_merge_0, at -30.5 ps against -20 ps (open) | the same | `make grade-revision2-group-arrival` |
| port registers | grade 41.6 ps of sign-off's mean | within | within | sign-off `clocks` |
| sign-off verdict, slice / top / release run | SIGNOFF PASS | PASS / PASS / PASS | PASS / PASS / PASS | sign-off, `--release` |
| slice cells after layout | grade 13,290 | 11,860 | 11,860 | `make grade-revision2-vt-share` |
| top's own cells after layout, spares apart | grade 24,306 | 25,444 (and 1,644 spares): missed, pending | 25,180 | `make grade-revision2-groups` |
| hold buffers and delay cells at the top | grade 1,500 | 2,194 (scan paths 766): missed, pending | 2,158 (758) | `make grade-revision2-groups` |
| power at the workload (TT), slice / top's own cells | grade 27.96 / 22.37 mW | 26.4 (release 1.5's slice) / 22.45 mW (0.18 mW in the spares): the top missed, pending | 26.4 / 22.36 mW | sign-off `power` (slice, memories included), `make grade-revision2-top-power` |
| power at the peak (TT), slice / top's own cells | | 29.3 / 24.51 mW | | sign-off `power` (slice), `make grade-revision2-top-power` |
| SLVT share of cells (final netlists) | 35% at each level | slice 1.26%, top 23.14%, total 6.12% | slice 1.26%, top 23.56%, total 6.18% | `make grade-revision2-vt-share` |
| planned repeaters' trunk wire outside M5 to M7 | revision 10% | 0.2% | 0.2% | `make grade-revision2-trunks` |
| static IR drop at 1.25 x peak, memories at 3.40 mW, both levels | 3% per rail | VDD 2.05%, VSS 1.92% | VDD 1.81%, VSS 1.71% (at the workload) | `make grade-revision2-ir-report` (estimate) |
| the same from sign-off's drops x 1.25 | 3% per rail | 2.40% worst | 2.13% worst (at the workload) | `make grade-revision2-ir-total` |
| static IR drop at the peak, slice's / top's share | 0.8% / 1.6% | 0.477% / 1.48% | 0.416% / 1.33% (at the workload) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 8.1% of the peak | 9.7% of the workload | `make grade-revision2-idle-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make grade-revision2-bist-netlist`, sign-off `gatesim` |
| scan chains | 1,000 flip-flops, one clock each | slice 4 x 548; the 32 chains through the slices 550 with their scan port registers; top 5 x 650, 669, 649, 70 | slice 4 x 548; the 32 chains through the slices 550 with their scan port registers; top 6 x 650, 649, 70 | `make grade-revision2-scan-test` |
| spare cells; the 1.1 change mapped onto the north cluster | fits | 1,644; fits, 245 left | 1,644; fits | `make grade-revision2-spares`, `grade-revision2-spare-dry-map` |
| equivalence of the final top | proved | proved against the corrected RTL (the slices' scan inputs held at 0 with `scan_en`); the grade's proof equivalent | proved (the slices' scan inputs held at 0 with `scan_en`); the grade's proof equivalent | sign-off `equiv`, `rtl`, `make grade-speed-equiv` |
| top's own cells (synthesis) | 30,000 | 13,967 | 13,790 | sign-off `size` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 99.6%, branches 99.1%; mutants 96.7% and 90% | lines 100%, branches 99.5%; mutants 96.7% and 90% | sign-off `coverage`, `mutants` |
| DRC, LVS | no marker | both levels pass (sampled windows) | both levels pass (sampled windows) | sign-off `drc`, `lvs` |

Where a row gives several limits, the first is the specification's and the
others are the grade's targets (doc/plan.rst, Speed grade at 1.2 GHz). Figures
marked as estimates rest on the memories' typical-only Liberty view or on the
stated memory power.


## State

Release 1.5.1 was built by one `make signoff` on a clean checkout of 3359aab
with an empty build and an empty `HOME`, with `--record` and 12 sign-off
cores, which ran to its end in 114 minutes (runs/make_signoff.rst). It laid
both levels out as release 1.5 did, byte for byte to the top's route stage,
patched the class counter correction into the routed top, and both levels
gave SIGNOFF PASS: the slice with 29 checks (+40.1 / +9.1 ps against its
goals of +15 / +8 ps, power 29.3 mW and IR 0.477% at the peak), the top with
29 (+17.5 / +9.8 ps, clocks, sdc, bench at 833 ps with the new count tests,
gatesim, equiv and rtl against the corrected RTL, drc, lvs, coverage and
mutants among them). Sign-off's power and drop take the bench's peak run
over its full-rate window, every slice at one pixel per cycle with both
echoes valid. Every own check but one passed: the scan test through all 40 chains,
the four-state run, the SLVT share, BIST on all 32 macros at 833 ps, idle
power (8.1% of the peak), both IR figures, flat timing (+20.71 / +9.50 ps,
skew 54.0 ps), the peak load check and its self-test, the grade's
equivalence proof and its self-test, the read-clear bench runs on the final
netlist, the group arrival's self-test, row hold, the trunk layers and their
self-test, the repair groups, the spare checks, the dry mapping, the top's
power and the hand-off (21 files). The group arrival stood open as
signoff/pending lists it, on G_merge_0 alone at -30.5 ps, so the run ended
OPEN with that one own check. `--record` wrote the same figures to
runs/signoff.csv as the records already held. The release run of the top on
that build gave SIGNOFF PASS with 30 checks, the record among them (each of
its 24 figures equal to the recorded one), in 56 minutes
(runs/signoff_tcf_1200_release.txt).

Release 1.5.1 is therefore not signed off in full as the requirements define
it: the group arrival step stands open, and the grade's targets for the top's
own cells, its hold cells and its own power at the workload are missed, with
the slice budgets' derivation (signoff/pending, and below). Hand-off and
release went on from this routed database.

CI (`make ci`) passed on a clean clone of fc7e5d8, its seven lanes side by
side and alone on the machine, in 1,481 s (24.7 minutes), over its aim of 20
minutes; the early lane and the top's function lane, which builds the
grade's bench, take longest (runs/ci.rst).

Of the grade's targets, release 1.5.1 meets what release 1.5 met but the top's
power at the workload, which the correction's 19 flip-flops, 584 gates (for
447 removed) and 61 repair buffers take to 22.45 mW against 22.37 mW (with
the spares' 0.18 mW; 22.27 mW without them). It misses the top's own cells
after layout (25,444 against 24,306) and its hold cells (2,194, 766 of them on
scan paths, against 1,500), as release 1.5 did with 264 and 36 fewer; these stand in
signoff/pending with their causes (runs/speed_grade.rst). The correction was
first laid out anew from the corrected netlist, twice, and the top ended at
-26.7 and -25.2 ps by the layout; as an ECO on the routed top it ends at
+17.9 ps with no path under +15 ps (runs/speed_grade.rst, attempts 19 to 24).

Release 1.5 is built by `make signoff` on a checkout of fb644c1, whose files
are its own. Releases 1.4, 1.3.1, 1.2, 1.1 and 1.0 are still built by the same
make: `make signoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1`
and `RELEASE=1.0` (or `ECO=`). No file of theirs changed but shared make
files that gained the grade's targets (flow/handoff.mk, flow/revision2.mk,
tb/checks.mk, scripts/make_signoff.sh, tools/eqcheck.mk, tools/synth.mk, the
Makefile); their new variables default to the earlier stage inputs and
check runs, which no run has checked since. `make signoff RELEASE=1.4` on a
clean clone of 9b06948 passed in 81 minutes with release 1.4's figures
(runs/make_signoff.rst); it was not run again after these make files changed,
nor were the older releases' whole sign-offs.

Open, and listed in the run records:

* the slice's port budgets in force come from a first derivation whose
  origin counted the slice's clock-to-output into its mean; the routed top's
  figures from the clock pin (`lane_in` by 129.9 ps, `lane_out` needed 183.5
  ps before the edge, the window words by 520.2 ps, `adv` by 118.6 ps) stand
  in doc/plan.rst, and three slices laid out with rederived budgets left the
  top at -11.2, -1.95 and +0.6 ps by the layout (attempts 15, 16 and 18);
  flat timing passes on every such path (signoff/pending, `slice-budgets`);
* the grade's missed targets: the top's own cells (25,444 against 24,306),
  hold cells (2,194 against 1,500) and own power at the workload (22.45 mW
  against 22.37 mW) (signoff/pending, `top-cells`, `hold-cells` and
  `top-power-workload`);
* the group arrival of G_merge_0 at SS (-30.5 ps against -20 ps), which the
  route stage's setup repair moved with the clock tree; make signoff keeps
  that step open only while it fails on that group alone, no further from its
  plan (signoff/pending, `group-arrival`);
* the bench as release 1.3 wrote it fails its APB reset sweep of a
  `RESEND_MISS` read at 833 ps (its 66 steps of `clk` end before the read);
  the grade's bench patch spans the same 62 ns at every period;
* the T3 restructure for `flt_ready` was laid out once and not taken; the
  grade's only RTL change is the class counter correction;
* releases 1.0 to 1.5 keep the class counter fault that release 1.5.1
  corrects (interface specification, Changes since release 1.5), since their
  RTL is frozen;
* the count tests start from a core reset, so every echo in them is classed
  new and only `COUNT_NEW` carries their figure, and a second resend's
  comparison with a missed resend's entry reads the same word as a fresh
  read would;
* CI takes 24.7 minutes alone with the delivered release's function lanes
  (fc7e5d8), over its aim of 20 minutes;
* the bench models no metastability, so a synchroniser that resolves late,
  which widens the order-free window of a `RESEND_MISS` read (interface
  specification, Registers), is not simulated;
* the four-lane bench build runs none of the read-clear tests, and a
  saturated read during traffic is not tried;
* the mutation survivors that no port shows with eight compare lanes (three
  at the top, 31, 99 and 104 in release 1.5.1's draw, and five at the slice,
  runs/mutants_yosys_read.rst and runs/mutants_slice.rst);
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
1.5.1; `make handoff RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1`
and `RELEASE=1.0` write the earlier releases'): the GDS of the slice and of
the top (merged, eight slices inside), the LEF and the SS, TT and FF Liberty
of both levels at 833 ps, the final netlist and SPEF of each level (the kit
has one extraction rule set), the SDC of each level in each mode (func,
shift, bist), and the static drop report at 1.25 times the peak load (the
bench's peak run on the final netlists), each memory at 3.40 mW, with a drop
map of each level. The grade's slice LEF and Liberty are
also committed in views/grade_1200/ (release 1.0's in views/) and held equal
to a fresh build by sign-off's rebuilt check. doc/integration.rst lists every
view, how it is made and what rests on an estimate, and what changes for the
SoC with the grade.

## Use

    make ci            # the test command: sign-off's function checks of the delivered release
                       # (release 1.5.1's RTL and bench at 833 ps, with mutants and coverage) and
                       # the ECO's and the change's bench, the slice flow through placement with
                       # its gate, equivalence, floorplan checks, both top revisions placed, the
                       # early constraint checks of both levels and both revisions, and the
                       # 1.2 GHz grade's slice and top placed with their early checks, in seven
                       # lanes side by side (logs in build/ci/)
    make signoff       # from a clean checkout: the 1.2 GHz grade's slice and top to GDS, the
                       # sign-off of both, every own check on the grade and the hand-off;
                       # RELEASE=1.4 builds release 1.4 (the 1.06 GHz grade), RELEASE=1.3
                       # release 1.3.1, RELEASE=1.2, 1.1 and 1.0 (or ECO=) the earlier ones
    make handoff       # the hand-off views of both levels in build/handoff/
    make grade-layout  # the grade: both levels at 833 ps to GDS, in the grade's folder, with the
                       # class counter correction patched into the routed top
    make grade-repair-route   # the correction's ECO stages alone: patch, place, route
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
                       # revision2-CHECK and grade-revision2-CHECK run each on 1.2, 1.3, 1.4,
                       # 1.5.1; grade-revision2-peak-load checks the peak run's window
    make open-failures-selftest   # the rule by which make signoff keeps a listed own check open

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
