make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone with an empty build/ and an empty
``HOME``. A first call at commit 0b8e5c6, with ``--record --release``, built
both levels to GDS in one minute and stopped at the slice's sign-off, because
a release compares with the record, which a run of its own must write. The
clone moved to 108b3e0 and build/ was emptied again. A call with ``--record``
built both levels in one minute and stopped at the slice's sign-off, whose
folder held files of a run left from the stopped call. With the sign-off
folders emptied, a second call found every layout stage unchanged and ran the
rest in 31 minutes. Sign-off ran with 12 cores, the layout stages with their
pinned thread counts.

.. code-block:: text

   layout: pass (0 min) build/tcf/final/gds.stamp: inputs unchanged
   signoff_tcf_slice: pass (5 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf: pass (15 min) PASS: setup +39.9 ps, hold +8.9 ps, skew +23.9 ps, ir 1.172%, power 203.3 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) total (8 x tcf_slice + tcf)    121498   117334     66    4098       3.37%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.0% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (2 min) ir-report: pass, VDD 1.582%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) bist_slow 22.06 23.51 38.1 100
   handoff: pass (4 min) 21 files in build/handoff
   make signoff: PASS after 31 min

(The vt-share and flat-timing lines are shown with the table row that holds
the figure; the step printed the table's header.) Both whole runs end in
SIGNOFF PASS with ``--record``: the slice with 29 checks passed, among them
rebuilt and the die-area goal, and the top with 29 passed, among them levels
and goals. Their excerpts are runs/signoff_tcf_slice.txt and
runs/signoff_tcf.txt, and their figures are in runs/signoff.csv.

Against the figures that the README gave before this run:

.. list-table::
   :header-rows: 1

   * - figure
     - before (run, commit)
     - this run
   * - setup, slice / top
     - +62.8 / +34.7 ps (whole runs, 9589a40 / 4d9b9b3)
     - +62.8 / +39.9 ps
   * - hold, slice / top
     - +9.6 / +8.5 ps
     - +9.6 / +8.9 ps
   * - top's drop VDD / VSS
     - 1.52% / 1.66% (4d9b9b3)
     - 1.17% / 1.07%
   * - both levels at 1.25 x peak, VDD / VSS
     - 2.30% / 2.46% (``ir-total``, 4d9b9b3)
     - 1.86% / 1.72%
   * - flat setup / hold / skew
     - +18.8 / +8.8 / 36.8 ps (4d9b9b3)
     - +22.1 / +8.79 / 38.1 ps
   * - SLVT share, top / all
     - 10.4% / 2.8%
     - 13.6% / 3.4%
   * - idle power
     - 8.8% (7.04 of 79.88 mW)
     - 9.0% (7.15 of 79.61 mW)
   * - top's own cells (final)
     - 25,757
     - 24,842

Flat hold reads +8.79 ps against +8.8 ps, the same within the rounding of the
earlier record. Skew grew by 1.3 ps and the top's SLVT share by 3 points,
because the top was placed and repaired again with the new M7 straps and the
shift input minimum: its setup repair chose 3,370 SLVT cells against about
2,670 before, among 900 fewer cells in all.

Release build in one call
-------------------------

Once runs/signoff.csv held the recorded figures, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` ran once on a fresh clone of commit
b82fe79 with an empty build/, from the first layout stage to the hand-off
folder, with the release bars on both whole runs. It passed in 47 minutes, and
every figure equals the recorded run's above:

.. code-block:: text

   layout: pass (1 min) wrote build/tcf/final/tcf.gds with 178 cells
   signoff_tcf_slice: pass (8 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf: pass (23 min) PASS: setup +39.9 ps, hold +8.9 ps, skew +23.9 ps, ir 1.172%, power 203.3 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) level                           cells      LVT    RVT    SLVT  SLVT share
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.0% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (4 min) ir-report: pass, VDD 1.582%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) scene          setup_ps    hold_ps    skew_ps   limit_ps
   handoff: pass (5 min) 21 files in build/handoff
   make signoff: PASS after 47 min

The vt-share and flat-timing steps again printed their table's header; their
rows read 3.37% SLVT in all and +22.06 ps setup (bist, SS), +8.79 ps hold
(FF), 38.1 ps skew, as before. Both release runs end in SIGNOFF PASS with 30
checks passed, the record check
among them (19 and 20 figures within 2%). build/handoff then held 21 files:
the GDS, LEF, SS/TT/FF Liberty, final netlist, SPEF and func/shift/bist SDC
of both levels, and the drop report at the stated load.

Release 1.1
-----------

With the ECO, ``make signoff`` builds both levels, then the ECO's layout on the
released top, runs the whole sign-off of the slice, the released top and the
ECO, and the own checks and the hand-off on the ECO's layout. It ran once on a
fresh clone of commit 7d076ba with an empty build/ and an empty ``HOME``, with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, and passed in 104 minutes, while
other simulations shared the machine:

.. code-block:: text

   layout: pass (2 min) wrote build/tcf/final/tcf.gds with 178 cells
   signoff_tcf_slice: pass (13 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf: pass (36 min) PASS: setup +39.9 ps, hold +8.9 ps, skew +23.9 ps, ir 1.172%, power 203.3 mW
   eco_layout: pass (1 min) wrote build/eco/count_snapshot/final/tcf.gds with 175 cells
   signoff_tcf_count_snapshot: pass (39 min) PASS: setup +38.1 ps, hold +8.8 ps, skew +26.0 ps, ir 1.172%, power 203.5 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 3.46% of all cells, top 13.82%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.1% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (3 min) ir-report: pass, VDD 1.582%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +23.60 ps, hold +8.80 ps, skew 38.1 ps
   handoff: pass (5 min) 21 files in build/handoff
   make signoff: PASS after 104 min

The released top's final DEF from this build equals the one of release 1.0's
build, and the ECO's equals the one that the ECO's own development build gave.
The slice's and the released top's figures equal release 1.0's. The vt-share
and flat-timing lines now give the figure itself. The ECO's figures are in
runs/eco_count_snapshot.rst and runs/signoff.csv, its report excerpt in
runs/signoff_tcf_count_snapshot.txt. The hand-off's slice LEF, Liberty,
netlist, SPEF and SDC are byte for byte those of release 1.0's hand-off and of
views/, and its slice GDS has the same layout (KLayout's layout comparison
finds no difference; the files differ only in the stream's date fields).

Release 1.2
-----------

``make signoff`` now builds release 1.2 by default: the slice and the revised
top to GDS, the whole sign-off of both, every own check on the revision's
layout (with the floorplan check and its self-test, the repair groups, the
spare report and the top's own power), and the hand-off. ``RELEASE=1.1`` and
``RELEASE=1.0`` build the earlier releases. The revision's verdict may be
open, since its cell area goal stands in signoff/pending. It ran on fresh
clones with an empty build/ and an empty ``HOME``, with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, while drc draws of other seeds
shared the machine:

.. list-table::
   :header-rows: 1

   * - commit
     - outcome
   * - bd65401
     - stopped after 49 minutes: the revision's sign-off failed on goals
       alone (cell area), before the miss was listed
   * - b9353ec
     - stopped after 48 minutes at idle-power: the spare cells' open outputs
       counted as nets without parasitics (1,321 of 132,702); the power script
       now counts only drivers on a net
   * - 6ff47f2
     - PASS after 65 minutes

.. code-block:: text

   layout: pass (3 min) wrote build/tcf_revision/final/tcf.gds with 184 cells
   signoff_tcf_slice: pass (9 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf_revision: pass (39 min) OPEN: setup +39.6 ps, hold +9.0 ps, skew +37.2 ps, ir 1.172%, power 205.9 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 4.00% of all cells, top 14.53%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.3% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (3 min) ir-report: pass, VDD 1.580%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +10.48 ps, hold +8.89 ps, skew 38.6 ps
   floorplan: pass (0 min) floorplan: pass
   floorplan-selftest: pass (0 min) floorplan self-test: pass
   repair-groups: pass (0 min) top cells 29812 with 1554 spare cells, 5187 long-wire buffers
   spares: pass (0 min) spares: pass
   top-power: pass (0 min) workload       19.9019     0.1614            19.7406         1554
   handoff: pass (6 min) 21 files in build/handoff
   make signoff: PASS after 65 min

The revision's sign-off passed 28 checks and left goals open (cell area
3,948.2 um2 against 3,475.8). The slice's figures equal release 1.0's. The
long-wire figure of the repair-groups line counts the planned repeaters on
trees over 100 um; with the 145 on shorter trees it is 5,332 (the top
revision's run record).

Release 1.3
-----------

``make signoff`` now builds release 1.3 by default: the slice, release 1.2's
revised top and the metal-only change to GDS, the whole sign-off of the slice
and of the change, every own check on the change's layout (with its
equivalence proof, mask XOR, spare-use report and the new bench runs on the
final netlists, each self-test among them, and the top's own power), and the
hand-off. ``RELEASE=1.2``, ``RELEASE=1.1`` and ``RELEASE=1.0`` build the
earlier releases. The change's verdict may be open, since the frozen check's
M1 item stands in signoff/pending. It ran on fresh clones with an empty build/
and an empty ``HOME``, with ``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``:

.. list-table::
   :header-rows: 1

   * - commit
     - outcome
   * - c5a1f49
     - stopped in the change's sign-off: ``macros`` found no patched sources,
       which only the change's own targets had made; the layout step now
       builds the change's sources and their synthesis
   * - 3a02af2
     - stopped by hand after the change's sign-off (OPEN, 29 passed) and seven
       own checks had passed: the sign-off's power ran on the workload entry,
       to which the bench patch had chained ``miss_full``, and gave 207.1 mW;
       ``miss_full`` moved to the core reset entry
   * - b6c99d6
     - PASS after 76 minutes

.. code-block:: text

   layout: pass (3 min) wrote build/change/miss_read_clear/final/tcf.gds with 184 cells
   signoff_tcf_slice: pass (11 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf_miss_read_clear: pass (43 min) OPEN: setup +39.8 ps, hold +9.0 ps, skew +37.2 ps, ir 1.172%, power 205.9 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 4.00% of all cells, top 14.53%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.3% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (3 min) ir-report: pass, VDD 1.580%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +10.48 ps, hold +8.89 ps, skew 38.6 ps
   equiv: pass (0 min) change equivalence: pass
   equiv-selftest: pass (0 min) change equivalence self-test: pass
   masks: pass (0 min) mask diff: pass
   masks-selftest: pass (1 min) masks self-test: pass
   spares: pass (0 min) spare use: pass
   spares-selftest: pass (0 min) spare use self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   top-power: pass (0 min) workload       19.9023     0.1614            19.7409         1554
   handoff: pass (7 min) 21 files in build/handoff
   make signoff: PASS after 76 min

The change's sign-off passed 29 checks and left frozen open on its M1 item
(signoff/pending). The slice's figures equal release 1.0's. The hand-off's
slice LEF, Liberty, netlist, SPEF and SDC are byte for byte release 1.2's, and
its slice GDS differs only in the records' dates (``strmcmp`` and ``strmxor``
find no difference).

Release 1.3.1
-------------

``make signoff`` builds the same layout as for release 1.3 and now requires
SIGNOFF PASS of the change's configuration, whose frozen check names the
change's via landings in its exception list (runs/release_1_3_1.rst). It ran
once on a fresh clone of bfa7526 with an empty build/ and an empty ``HOME``,
with ``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, alone on the machine, and
passed in 83 minutes:

.. code-block:: text

   layout: pass (3 min) wrote build/change/miss_read_clear/final/tcf.gds with 184 cells
   signoff_tcf_slice: pass (11 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf_miss_read_clear: pass (50 min) PASS: setup +39.8 ps, hold +9.0 ps, skew +37.2 ps, ir 1.172%, power 205.9 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 4.00% of all cells, top 14.53%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.3% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.864% against 3%
   ir-report: pass (3 min) ir-report: pass, VDD 1.580%, VSS 1.422% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +10.48 ps, hold +8.89 ps, skew 38.6 ps
   equiv: pass (0 min) change equivalence: pass
   equiv-selftest: pass (0 min) change equivalence self-test: pass
   masks: pass (0 min) mask diff: pass
   masks-selftest: pass (0 min) masks self-test: pass
   spares: pass (0 min) spare use: pass
   spares-selftest: pass (0 min) spare use self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   top-power: pass (0 min) workload       19.9023     0.1614            19.7409         1554
   handoff: pass (6 min) 21 files in build/handoff
   make signoff: PASS after 83 min

The change's sign-off passed 30 checks with none open (runs/
signoff_tcf_miss_read_clear.txt); its frozen check judged and passed 24 items.
Every figure equals release 1.3's: ``--record`` wrote the same figures of both
levels, and runs/signoff.csv is unchanged. The change's sign-off took 50 minutes here
and 43 minutes in release 1.3's run.

Release 1.4
-----------

``make signoff`` now builds release 1.4 by default: the slice and the second
top revision to GDS, the whole sign-off of the slice and of the revision,
every own check on the revision's layout with its equivalence proof, group
arrival, row hold, trunk layers, repair groups, spare checks, dry mapping and
the top's power, and the hand-off. ``RELEASE=1.3`` builds release 1.3.1, and
``RELEASE=1.2``, ``1.1`` and ``1.0`` the earlier releases. It ran once on a
fresh clone of 8350361 with an empty build/ and an empty ``HOME``, with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, and passed in 90 minutes:

.. code-block:: text

   layout: pass (5 min) wrote build/tcf_revision2/final/tcf.gds with 192 cells
   signoff_tcf_slice: pass (12 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf_revision2: pass (52 min) PASS: setup +35.7 ps, hold +10.3 ps, skew +32.0 ps, ir 1.172%, power 204.7 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 2.75% of all cells, top 10.85%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 9.5% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 1.865% against 3%
   ir-report: pass (4 min) ir-report: pass, VDD 1.580%, VSS 1.423% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +29.29 ps, hold +9.57 ps, skew 37.0 ps
   equiv: pass (0 min) revision equivalence: pass
   equiv-selftest: pass (2 min) change equivalence self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   group-arrival: pass (0 min) group arrival: pass
   group-arrival-selftest: pass (0 min) group arrival self-test: pass
   row-hold: pass (0 min)   3   u_slice3 u_slice7          14.8         15.9            116.5
   trunks: pass (0 min) trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: pass (0 min) trunk layers self-test: pass
   repair-groups: pass (0 min) top cells 23741 with 1644 spare cells, 4838 long-wire buffers
   spares: pass (0 min) spares: pass
   spare-dry-map: pass (2 min) the 1.1 change fits in the north cluster, with 106 spares left (7 flop, 52 inverter, 1 buffer, 5 AND-OR 4-in, 1 OR-AND 3-in, 1 OR-AND 4-in, 5 OR, 14 NAND/NOR, 20 XOR)
   top-power: pass (0 min) workload       18.6380     0.1615            18.4765         1644
   handoff: pass (6 min) 21 files in build/handoff
   make signoff: PASS after 90 min

The revision's sign-off passed 29 checks with none open (runs/
signoff_tcf_revision2.txt), its goals among them: cell area 3,470.65 um2,
setup +35.7 ps and hold +10.3 ps. ``--record`` added the revision's 18
figures to runs/signoff.csv; the slice's equal release 1.0's. The long-wire
figure of the repair groups step counts every buffer on a tree over 100 um,
the planned repeaters and port buffers included. The build also laid out
release 1.0's top and release 1.2's revision for the dry mapping and the
equivalence self-test, and both final DEFs equal release 1.3.1's.

The release run (``--release``) of the revision's configuration on that build
took 50 minutes and gave SIGNOFF PASS with 30 checks, the record among them
(20 of 20 figures within 2%), with nothing open (runs/
signoff_tcf_revision2_release.txt).

Release 1.5
-----------

``make signoff`` now builds release 1.5, the 1.2 GHz grade, by default: both
levels laid out at 833 ps in the grade's folder, the whole sign-off of the
grade's slice and top, every own check of release 1.4 on the grade's layout
with the grade's equivalence proof, and the hand-off. ``RELEASE=1.4`` builds
release 1.4 (the 1.06 GHz grade), and the earlier values the earlier
releases. It ran once on a fresh clone of 9e404b5 with an empty build/ and an
empty ``HOME``, with ``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, and stopped
after 62 minutes at the top's sign-off:

.. code-block:: text

   layout: pass (4 min) wrote build/tcf_revision2/final/tcf.gds with 201 cells
   signoff_tcf_slice_1200: pass (11 min) PASS: setup +40.1 ps, hold +9.1 ps, skew +36.7 ps, ir 0.416%, power 26.4 mW
   signoff_tcf_1200: FAIL (exit 1, 47 min) SIGNOFF FAIL tcf_1200 (not signed off): 27 passed; failed: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: FAIL after 62 min

The grade's layout was the last attempt's, byte for byte in the slice's views
(the committed views equal the built ones) and in its timing (top +17.8 ps,
slice +30.5 ps by the layout's extraction). The slice's sign-off passed 29
checks, its goals among them (runs/signoff_tcf_slice_1200.txt). The top's
passed 27, its goals (setup +18.0 ps, hold +11.4 ps, frame and latency, die
area), slack, clocks (port registers within 12.1 ps of the mean against
41.6), sdc, bench at 833 ps, gatesim, drc, lvs, coverage and mutants among
them, and failed two on the slices' 32 scan inputs, which the grade's scan
port registers drive and which equiv and rtl compare as macro inputs against
the synthesised netlist's and the RTL's scan ports; rtl also left 25 of the
counters' registers undecided beside them (runs/signoff_tcf_1200.txt). Both
items now stand in signoff/pending as tool rows, with the grade's own proof
in their place, and the script takes the top's open verdict from then on.

The own checks and the hand-off then ran from the same build by the script's
own steps (its check part, run alone, with the IR steps after the top's
report), which passed but for the group arrival report, open in
signoff/pending:

.. code-block:: text

   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 6.18% of all cells, top 23.56%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (3 min) idle power passes: 9.7% of the full load against 15%
   flat-timing: pass (0 min) worst setup +26.41 ps, hold +9.50 ps, skew 54.0 ps
   equiv: pass (0 min) speed grade equivalence: pass
   equiv-selftest: pass (0 min) speed grade equivalence self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   group-arrival: OPEN, listed in signoff/pending (exit 2, 0 min) group arrival: pass [build/make_signoff_checks/group-arrival.log]
   group-arrival-selftest: pass (0 min) group arrival self-test: pass
   row-hold: pass (0 min)   3   u_slice3 u_slice7          24.2         22.7             88.9
   trunks: pass (0 min) trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: pass (2 min) trunk layers self-test: pass
   repair-groups: pass (0 min) top cells 26824 with 1644 spare cells, 4914 long-wire buffers
   spares: pass (0 min) spares: pass
   spare-dry-map: pass (2 min) the 1.1 change fits in the north cluster, with 245 spares left (7 flop, 58 inverter, 135 buffer, 4 AND-OR 4-in, 3 AND-OR 6-in, 7 OR-AND 4-in, 11 NAND/NOR, 20 XOR)
   top-power: pass (0 min) workload       22.3563     0.1824            22.1739         1644
   ir-total: pass (0 min) ir total passes: worst 2.127% against 3%
   ir-report: pass (4 min) ir-report: pass, VDD 1.811%, VSS 1.711% (limit 3.0%)
   handoff: pass (6 min) 21 files in build/handoff
   own checks and hand-off: OPEN (1 own checks listed in signoff/pending) after 46 min

The group arrival step's figure line is the FF report's ``pass``; its SS
report fails on G_merge_0 at -30.5 ps against the plan's -20 ps, 0.5 ps past
the report's 10 ps, which the route stage's setup repair moved with the clock
tree (runs/speed_grade.rst). ``--record`` added the slice's and the top's
figures to runs/signoff.csv.

The release run (``--release``) of the grade's top on that build, with the
pending rows of eed537f, took 52 minutes and gave SIGNOFF FAIL: 28 checks
passed, the record among them (20 of 20 figures within 2%), and equiv and rtl
failed on the slices' scan inputs, which a release may not leave open
(runs/signoff_tcf_1200_release.txt).

Release 1.5, with the slices' scan inputs held in sign-off's comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``[[inserted]]`` entry of the grade's top now holds the slices' scan
inputs (``u_slice*/scan_in*``) at 0 beside ``scan_en`` and ``test_mode``: a
slice reads them on its scan flops' SI pins alone, and its own sign-off
compares it with ``scan_en`` at 0 and those inputs free, so in functional mode
their value reaches no output (specification, Speed grade at 1.2 GHz, Scan
port registers). The two tool rows left signoff/pending, and the script wants
the top's SIGNOFF PASS. ``make signoff`` ran once on a fresh clone of fb644c1
with an empty build/ and an empty ``HOME``, with ``SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8``, and ran end to end in 88 minutes:

.. code-block:: text

   layout: pass (5 min) wrote build/tcf_revision2/final/tcf.gds with 201 cells
   signoff_tcf_slice_1200: pass (13 min) PASS: setup +40.1 ps, hold +9.1 ps, skew +36.7 ps, ir 0.416%, power 26.4 mW
   signoff_tcf_1200: pass (48 min) PASS: setup +18.0 ps, hold +11.4 ps, skew +35.1 ps, ir 1.329%, power 233.3 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 6.18% of all cells, top 23.56%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (3 min) idle power passes: 9.7% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 2.127% against 3%
   ir-report: pass (4 min) ir-report: pass, VDD 1.811%, VSS 1.711% (limit 3.0%)
   flat-timing: pass (0 min) worst setup +26.41 ps, hold +9.50 ps, skew 54.0 ps
   equiv: pass (0 min) speed grade equivalence: pass
   equiv-selftest: pass (0 min) speed grade equivalence self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   group-arrival: OPEN, listed in signoff/pending (exit 2, 0 min) group arrival: pass [build/make_signoff/group-arrival.log]
   group-arrival-selftest: pass (0 min) group arrival self-test: pass
   row-hold: pass (0 min)   3   u_slice3 u_slice7          24.2         22.7             88.9
   trunks: pass (0 min) trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: pass (2 min) trunk layers self-test: pass
   repair-groups: pass (0 min) top cells 26824 with 1644 spare cells, 4914 long-wire buffers
   spares: pass (0 min) spares: pass
   spare-dry-map: pass (2 min) the 1.1 change fits in the north cluster, with 245 spares left (7 flop, 58 inverter, 135 buffer, 4 AND-OR 4-in, 3 AND-OR 6-in, 7 OR-AND 4-in, 11 NAND/NOR, 20 XOR)
   top-power: pass (0 min) workload       22.3563     0.1824            22.1739         1644
   handoff: pass (6 min) 21 files in build/handoff
   make signoff: OPEN (1 own checks listed in signoff/pending) after 88 min

The layout is the one that 9e404b5 built, byte for byte (the top's DEF and
its timing reports are equal). Both levels gave SIGNOFF PASS, with 29 checks
each; the top's ``equiv`` and ``rtl`` passed with the note "compared only with
scan_en = 0, test_mode = 0, u_slice*/scan_in* = 0", and ``rtl`` decided every
register, the 25 counter registers that it left undecided beside the unmatched
scan inputs among them (runs/signoff_tcf_1200.txt,
runs/signoff_tcf_slice_1200.txt). The group arrival step's figure line is the
FF report's ``pass``; its SS report fails on G_merge_0 at -30.5 ps against the
plan's -20 ps, open in signoff/pending. ``--record`` wrote the same figures to
runs/signoff.csv as the run on 9e404b5.

The release run (``--release``) of the grade's top on that build took 49
minutes and gave SIGNOFF PASS: 30 checks passed, the record among them (20 of
20 figures within 2%), with the same notes on equiv and rtl
(runs/signoff_tcf_1200_release.txt). Sign-off refuses ``--record`` beside
``--release``, so the figures were recorded by make signoff.

Release 1.4 from the same checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1.4`` ran once on a fresh clone of 9b06948 with an
empty build/ and an empty ``HOME`` (``SIGNOFF_CORES=8``, the make file's
default ``--record``), to show that release 1.4 still builds beside the grade's
make files, and passed in 81 minutes:

.. code-block:: text

   layout: pass (4 min) wrote build/tcf_revision2/final/tcf.gds with 192 cells
   signoff_tcf_slice: pass (11 min) PASS: setup +62.8 ps, hold +9.6 ps, skew +14.0 ps, ir 0.320%, power 23.3 mW
   signoff_tcf_revision2: pass (45 min) PASS: setup +35.7 ps, hold +10.3 ps, skew +32.0 ps, ir 1.172%, power 204.7 mW
   vt-share: pass (0 min) SLVT 2.75% of all cells, top 10.85%
   flat-timing: pass (0 min) worst setup +29.29 ps, hold +9.57 ps, skew 37.0 ps
   group-arrival: pass (0 min) group arrival: pass
   repair-groups: pass (0 min) top cells 23741 with 1644 spare cells, 4838 long-wire buffers
   top-power: pass (0 min) workload       18.6380     0.1615            18.4765         1644
   handoff: pass (5 min) 21 files in build/handoff
   make signoff: PASS after 81 min

Every other own check passed as well (scan test, four-state run, BIST 32,
idle power 9.5%, both IR figures, the revision's equivalence and self-test,
read-clear netlist, row hold, trunks, spares, dry mapping). ``--record`` wrote
the same figures to runs/signoff.csv as release 1.4's record. Releases 1.3.1,
1.2, 1.1 and 1.0 were not built again.


Release 1.5.1
~~~~~~~~~~~~~

Release 1.5.1 patches the class counter correction into the grade's routed top
(flow/repair.mk), and sign-off's power and drop take the bench's peak run.
``make signoff`` ran on a fresh clone of 0dcc630 with an empty build/ and an
empty ``HOME``, with ``SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``:

.. code-block:: text

   open-failures-selftest: pass (0 min) open failures self-test: pass
   layout: pass (10 min) wrote build/tcf_revision2/final/tcf.gds with 203 cells
   signoff_tcf_slice_1200: pass (30 min) PASS: setup +40.1 ps, hold +9.1 ps, skew +36.7 ps, ir 0.477%, power 29.3 mW
   signoff_tcf_1200: pass (50 min) PASS: setup +17.5 ps, hold +9.8 ps, skew +35.0 ps, ir 1.476%, power 258.5 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 6.12% of all cells, top 23.14%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 8.1% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 2.404% against 3%
   ir-report: pass (4 min) ir-report: pass, VDD 2.048%, VSS 1.915% (limit 3.0%)
   flat-timing: pass (1 min) worst setup +20.71 ps, hold +9.50 ps, skew 54.0 ps
   peak-load: pass (0 min) peak load: pass, 4084 cycles from 3532 to 6933 ns, one beat in and out a cycle, both echoes valid
   peak-load-selftest: pass (0 min) peak load: 1 beats in over 4084 cycles
   equiv: pass (0 min) speed grade equivalence: pass
   equiv-selftest: pass (0 min) speed grade equivalence self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   group-arrival: OPEN, listed in signoff/pending (exit 2, 0 min) group arrival: pass
   group-arrival-selftest: pass (0 min) group arrival self-test: pass
   row-hold: pass (0 min)   3   u_slice3 u_slice7          24.2         22.7             51.0
   trunks: pass (0 min) trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: FAIL (exit 2, 4 min) make[1]: Leaving directory 'the clone'
   make signoff: FAIL after 106 min

The top's route stage is release 1.5's final top, byte for byte (the same DEF),
and the corrected top's final DEF equals the development build's. Both levels
gave SIGNOFF PASS with 29 checks each (runs/signoff_tcf_slice_1200.txt,
runs/signoff_tcf_1200.txt); the top's ``equiv`` and ``rtl`` compare the final
and synthesized netlists with release 1.5.1's RTL, and its bench runs the new
count tests and the peak run at 833 ps. ``--record`` wrote the new figures to
runs/signoff.csv: the peak run's six, the top's cell area, hold, power, setup,
synthesized cells, timed ends and wire length, and the slice's power at the
peak. The group arrival step stayed open because its SS report fails on
G_merge_0 alone, at -30.5 ps against the plan's -20 ps, no worse than its row.

The trunk layers' self-test failed: it builds release 1.2's top revision in
the grade's folder and expects its trunks to fail, but the grade's overlay of
flow/top/final.tcl, which then made the corrected top's final stage, also
made that revision's final stage read the corrected grade top, whose trunks
pass. With the corrected top's final stage named by a variable of the second
revision instead (a0b4134), the clone moved to a0b4134 and the remaining
steps ran by hand on the same build, with the same environment:

.. code-block:: text

   trunks: trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: trunk layers self-test: pass
   repair-groups: top cells 27088, 3786.25 um2, of them in the spine 3584.94 um2; spare cells 1644, 172.39 um2; top cells without them 25444, 3613.86 um2
   spares: spares: pass
   spare-dry-map: the 1.1 change fits in the north cluster, with 245 spares left (7 flop, 58 inverter, 135 buffer, 4 AND-OR 4-in, 3 AND-OR 6-in, 7 OR-AND 4-in, 11 NAND/NOR, 20 XOR)
   top-power: workload       22.4500     0.1825            22.2675         1644
   top-power: peak           24.5136     0.1825            24.3312         1644
   handoff: 21 files in build/handoff

The final stages of both top revisions ran again with the changed script
variable; the corrected top's final DEF is unchanged. The hand-off took 13
minutes. No release run (``--release``) was made on that build; the next
subsection has the run to its end and the release run.

Release 1.5.1 on 3359aab, to its end, and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once on a fresh clone of 3359aab, which holds the fix of
a0b4134, with an empty build/ and an empty ``HOME``, with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``, and ran to its end in 114
minutes:

.. code-block:: text

   open-failures-selftest: pass (0 min) open failures self-test: pass
   layout: pass (8 min) wrote build/tcf_revision2/final/tcf.gds with 203 cells
   signoff_tcf_slice_1200: pass (25 min) PASS: setup +40.1 ps, hold +9.1 ps, skew +36.7 ps, ir 0.477%, power 29.3 mW
   signoff_tcf_1200: pass (49 min) PASS: setup +17.5 ps, hold +9.8 ps, skew +35.0 ps, ir 1.476%, power 258.5 mW
   scan-test: pass (0 min) chain 39: 70 flops, true, as traced
   bench-4state: pass (0 min) BENCH PASS
   vt-share: pass (0 min) SLVT 6.12% of all cells, top 23.14%
   bist-netlist: pass (0 min) FIGURE bist_macros 32
   idle-power: pass (2 min) idle power passes: 8.1% of the full load against 15%
   ir-total: pass (0 min) ir total passes: worst 2.404% against 3%
   ir-report: pass (5 min) ir-report: pass, VDD 2.048%, VSS 1.915% (limit 3.0%)
   flat-timing: pass (1 min) worst setup +20.71 ps, hold +9.50 ps, skew 54.0 ps
   peak-load: pass (0 min) peak load: pass, 4084 cycles from 3532 to 6933 ns, one beat in and out a cycle, both echoes valid
   peak-load-selftest: pass (0 min) peak load: 1 beats in over 4084 cycles
   equiv: pass (0 min) speed grade equivalence: pass
   equiv-selftest: pass (0 min) speed grade equivalence self-test: pass
   read-clear-netlist: pass (0 min) read-clear netlist: pass
   group-arrival: OPEN, listed in signoff/pending (exit 2, 0 min) group arrival: pass [build/make_signoff/group-arrival.log]
   group-arrival-selftest: pass (0 min) group arrival self-test: pass
   row-hold: pass (0 min)   3   u_slice3 u_slice7          24.2         22.7             51.0
   trunks: pass (0 min) trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)
   trunks-selftest: pass (4 min) trunk layers self-test: pass
   repair-groups: pass (0 min) top cells 27088 with 1644 spare cells, 4923 long-wire buffers
   spares: pass (0 min) spares: pass
   spare-dry-map: pass (3 min) the 1.1 change fits in the north cluster, with 245 spares left (7 flop, 58 inverter, 135 buffer, 4 AND-OR 4-in, 3 AND-OR 6-in, 7 OR-AND 4-in, 11 NAND/NOR, 20 XOR)
   top-power: pass (1 min) workload           8.8808       8.8982  u_slice6
   handoff: pass (7 min) 21 files in build/handoff
   make signoff: OPEN (1 own checks listed in signoff/pending) after 114 min

Every step passed but the group arrival, which stood open as signoff/pending
lists it: its SS report fails on G_merge_0 alone, at -30.5 ps against the
plan's -20 ps, no worse than the row, and the step's figure line is the FF
report's ``pass``. The top-power line is the last of its log, the slices'
mean at the workload; the top's own cells read 22.4500 mW at the workload
(0.1825 mW in the spares) and 24.5136 mW at the peak, and the repair groups
25,444 top cells without the 1,644 spares, as on 0dcc630. Both levels gave
SIGNOFF PASS with 29 checks each (runs/signoff_tcf_slice_1200.txt,
runs/signoff_tcf_1200.txt), with the same figures as the run on 0dcc630:
``--record`` wrote to runs/signoff.csv exactly what it held, so the file did
not change. The slice's and the corrected top's final DEFs equal the
development build's, as the run on 0dcc630's did. The trunk layers'
self-test, which failed on 0dcc630, passed: it builds release 1.2's top
revision in the grade's folder, and that revision's final stage now reads
its own script.

The release run (``--release``) of the grade's top on that build, with the
same environment (``signoff run signoff/tcf_1200.toml -j 12 --release``),
took 56 minutes and gave SIGNOFF PASS: 30 checks passed, the record among
them (26 of 26 items: all 24 figures listed and measured, each equal to
its record in runs/signoff.csv), and equiv and rtl with the note
"compared only with scan_en = 0, test_mode = 0, u_slice*/scan_in* = 0"
(runs/signoff_tcf_1200_release.txt). No release run was made of the slice,
as for release 1.5.

The excerpt files under runs/ hold each configuration's latest run; the
excerpts of the earlier runs named above stand in the commits that recorded
them (release 1.5's on fb644c1 in 566b8be, release 1.5.1's on 0dcc630 in
4fd3566).
