Speed grade at 1.2 GHz (release 1.5)
====================================

Release 1.5 lays both levels out again at 833 ps (SS, 0.63 V, 100 C) with
release 1.3's function (specification, Speed grade at 1.2 GHz). The grade runs
release 1.4's make targets in a folder of its own, a copy of the checkout in
which the files of ``flow/grade/overlay.txt`` stand in for the 1.06 GHz
grade's (``flow/grade.mk``), with its own build tree; every figure here that
names a layout comes from that folder. The figures of the final layout come
from ``make signoff`` on a clean checkout (make signoff record, Release 1.5);
the attempts' figures come from the development build, each from one layout
of both levels and a sign-off ``--only slack`` run where stated. "Layout" below
is the layout tool's own timing on its extracted wires at SS in func, read by
``scripts/path_report.tcl`` and classed by ``scripts/path_classes.py``
(``make grade-classes``); "sign-off" is sign-off's ``slack`` check.

.. image:: tcf_1200_final.png

Results
-------

From ``make signoff`` on a clean checkout of fb644c1 (make signoff record,
Release 1.5, with the slices' scan inputs held in sign-off's comparison),
which built the same layout as 9e404b5 byte for byte and ran end to end.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (943 ps)
     - release 1.5 (833 ps)
     - target
   * - sign-off setup / hold, slice
     - +62.8 / +9.6 ps
     - +40.1 / +9.1 ps
     - at least +15 / +8 ps: met
   * - sign-off setup / hold, top
     - +35.7 / +10.3 ps
     - +18.0 / +11.4 ps
     - at least +15 / +8 ps: met
   * - sign-off verdict, slice / top
     - PASS / PASS
     - PASS / PASS (make signoff on fb644c1, with the slices' scan inputs
       held at 0 in sign-off's comparison; FAIL on equiv and rtl on 9e404b5)
     - SIGNOFF PASS: met
   * - flat setup / hold / skew
     - +29.29 / +9.57 / 37.0 ps
     - +26.41 / +9.50 / 54.0 ps
     - at least +10 / +8 ps, at most 100 ps: met
   * - port registers against sign-off's mean
     - within 47 ps
     - 12.1 ps at SS at most
     - within 41.6 ps: met
   * - cells after layout, slice / top without spares
     - 12,082 / 22,097
     - 11,860 / 25,180
     - at most 13,290 / 24,306: slice met, top missed by 874 (pending)
   * - SLVT share, slice / top / all
     - about 1% / 10.85% / 2.75%
     - 1.26% / 23.56% / 6.18%
     - at most 35%: met
   * - standard-cell power at the workload (TT), slice / top
     - 23.3 / 18.64 mW
     - 26.4 / 22.36 mW
     - at most 27.96 / 22.37 mW: met
   * - hold cells at the top (scan paths)
     - 716 (124)
     - 2,158 (758)
     - at most 1,500: missed (pending)
   * - idle standard-cell power
     - 9.5%
     - 9.7%
     - at most 15%: met
   * - static IR drop at 1.25 times the peak, memories at 3.40 mW
     - VDD 1.58%, VSS 1.42% (3 mW)
     - VDD 1.811%, VSS 1.711%; from sign-off's drops 2.127%
     - at most 3%: met
   * - IR shares at the peak, slice / top
     - 0.320% / 1.17%
     - 0.416% / 1.329%
     - at most 0.8% / 1.6%: met
   * - latency / frame from the bench at 833 ps
     - 11 / 1,035 cycles
     - 11 / 1,035 cycles
     - 11 / 1,035: met
   * - memory BIST on the final netlists at 833 ps
     - 32
     - 32
     - 32: met
   * - group arrival against the plan
     - every group within 10 ps
     - every group at FF; at SS all but G_merge_0 (-30.5 ps against -20)
     - within 10 ps: missed by 0.5 ps at SS, open

The top's cells and hold cells come from the route and tree stages' setup
repair aimed at +25 ps (1,558 cells of setup repair and timed placement on
attempt 10's layout) and from the ECO's hold margin of 12 ps, which pads some
700 scan ends more than 8.5 ps did; at 20 ps and 10 ps the top missed its
setup goal by the layout's extraction (attempt 11). Upsizing the branch delay
cells in place of a second cell in series gave 2,178 hold cells on the final
slice (attempt 17); the fewest, 24,402 cells and 1,248 hold cells, came with
rederived slice budgets and the top at -1.95 ps (attempt 16), whose tree stage
took its setup repair back. The two targets stay missed, in signoff/pending
(``top-cells``, ``hold-cells``). Hold cells by the ends that they pad: inputs
442, slice to top 528, scan inside the top 758, the APB side 24, others 405.

SLVT cells by path class
~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-vt-classes`` on the final layout: each SLVT cell under the class
of the worst setup path through its output at SS. The layout tool's repair
sizes and buffers first and swaps the threshold where a path still needs it.

.. list-table::
   :header-rows: 1

   * - level
     - SLVT cells
     - by class
   * - slice
     - 150 of 11,860 (1.26%)
     - the window's products into the S2 window registers 74, the slope
       registers into the product registers 62, S0's lanes into the window 4,
       into the memories 6, other 4
   * - top
     - 6,321 of 26,620 (23.75%; 23.56% of the 26,824 that the SLVT share
       counts)
     - ``flt_ready`` into T3 3,472, ``pix_valid`` into T0 1,009, within T3
       513, T3 to ``flt_data`` 237, within the counters 168, the clock tree
       154, ``pix_data`` into T0 152, T2 into the counters 143, within T0
       127, T0 and the sequencer 147, the scan ports into their registers 32,
       other 167

Slice groups and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's latency plan on the final slice (``make grade-slice-groups``):
the S2 window registers at +43.6 ps against the slice's mean of 182.5 ps at
SS (from +42.3 to +45.1 ps), and at +22.6 ps against 106.9 ps at FF.

The slice's budgets as the final routed top sets them (``make
grade-budgets``), counted from the slice's mean register arrival with the
origin at its clock pin, against the budgets in force, which the first
derivation gave with the slice's clock-to-output counted into the mean
(specification, Speed grade at 1.2 GHz, Budgets):

.. list-table::
   :header-rows: 1

   * - pins
     - routed top (ps)
     - in force
   * - ``lane_in`` (T1 to S0)
     - 129.9
     - 260 ps
   * - the control word (``ctrl_*``)
     - 333.7 to 473.4
     - 260 ps
   * - ``win_base``, ``win_slope``, ``bist_*``, ``rst``, ``scan_in``
     - 398.8 to 520.2
     - 260 ps
   * - ``adv``
     - 118.6
     - 20 ps
   * - ``lane_out`` (S4 to T2)
     - 183.5
     - 500 ps
   * - ``bist_fail``, ``scan_out``
     - 574.7, 486.3
     - 500 ps

The inputs other than the lanes, and ``adv``, arrive later than the budgets in
force say, and ``bist_fail`` is needed earlier; the slice's input and output
registers stand at its edge, and the flat timing of both levels, which times
all of these paths, passes at +26.41 / +9.50 ps. A slice laid out with budgets
from the routed top's figures left the top at -11.2 ps (attempt 15), and
two more attempts with rederived budgets (16, 18) left it at -1.95 and +0.6
ps by the layout: every change of the slice's views gives the top another
placement, and the top's setup after the tree and route stages' repair has
moved by 15 to 30 ps between such layouts. The rederived budgets stay open
after the three attempts.

Trial at 833 ps
---------------

Release 1.4's scripts with the period, the budgets and the memories' power
changed alone (811a5fb, the first commit of ``flow/grade.mk``, whose overlay
held the two constraint files): the slice synthesized and laid out at 833 ps with its
1.06 GHz port budgets, and the top on the trial slice's views.

.. list-table::
   :header-rows: 1

   * - level
     - layout setup / hold
     - sign-off setup / hold
     - cells
     - SLVT
   * - slice
     - +1.7 / +10.1 ps (+7.4 ps in func with the test controls held)
     - +16.1 / +9.6 ps
     - 12,072
     - 3.7%
   * - top
     - -64.0 / +10.2 ps
     - not run
     - 
     - 

The classes of the paths under +15 ps (one path an endpoint, 400 endpoints of
the slice and 2,000 of the top read). The cause is the classifier's: clock
where the launch clock is later than the capture clock by over 15 ps after the
reconvergence credit, wire where wires take over 30% of the data time, fanout
where a cell drives over 16 loads, else logic depth. "cells" counts every cell
on the data path, planned repeaters included.

.. list-table::
   :header-rows: 1

   * - level
     - start
     - end
     - cause
     - paths
     - worst
     - cells
   * - slice
     - ``u_window`` (S1 product registers)
     - ``u_window`` (S2 window registers)
     - logic depth: the window's products, a chain of full adders
     - 2
     - +7.4 ps
     - 22
   * - top
     - slice pin (scan out)
     - port ``scan_out``
     - distance: the scan nets on planned repeaters across the spine (the
       classifier reads logic depth, since the repeaters count as cells)
     - 9
     - -75.7 ps
     - 5
   * - top
     - port ``flt_ready``
     - ``u_output`` (T3 entries)
     - fanout (405) and logic depth (679): the pop, keep and load terms ahead
       of a tree to every entry bit, and a 40 ps delay cell for T2 to T3 hold
       at the end of it
     - 1,084
     - -61.0 ps
     - 15 to 17
   * - top
     - ``u_counters``
     - ``u_counters``
     - clock (5, launch 18.7 ps late) and logic depth (7): 15-bit sums built
       as ripple adders
     - 12
     - -44.9 ps
     - 28
   * - top
     - port ``scan_in``
     - slice pin (scan in)
     - distance, as scan out
     - 9
     - -42.1 ps
     - 7
   * - top
     - port ``pix_valid``
     - ``u_input`` (T0 entries)
     - logic depth (37) and fanout (48), as ``flt_ready``
     - 85
     - -39.0 ps
     - 9 to 14
   * - top
     - ``u_output`` (T2 merge bits)
     - ``u_counters``
     - logic depth (3) and clock (4, launch 26.5 ps late)
     - 7
     - -18.6 ps
     - 23 to 25
   * - top
     - ``u_output`` (T3 entry 0)
     - port ``flt_valid``
     - logic depth
     - 1
     - -11.2 ps
     - 10

Attempts
--------

Each attempt is one layout of both levels, judged by the layout's timing and,
where stated, by sign-off's ``slack`` (and ``clocks``) on it. A change that was
kept stays in every later attempt.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 10

   * - #
     - change and why
     - result
     - kept
   * - 1
     - Scan port registers: a scan flip-flop at each scan port of the 32
       chains through the slices, clocked ahead of every clock gate (the
       trial's two scan classes).
     - top layout -37.8 ps; sign-off -33.6 / +6.2 ps (``flt_ready`` into
       T3, and T2 to T3 hold at FF); ``clocks`` passed (24 items); the scan
       classes left the list
     - yes
   * - 2
     - Hold at the branches: an end with under 60 ps of setup at SS takes its
       hold delay next to the launching register, not at its own input (the
       trial's worst ``flt_ready`` path ended in a 40 ps delay cell).
     - top layout -39.3 ps: the cell at the end came from the timing ECO's
       second pass, which loads FF alone and the shift scene; the pass read
       only func (three layouts to find it)
     - yes, amended in 3, 7 and 8
   * - 3
     - The branches read every scene, and with FF alone every end counts as
       tight; the slice's port budgets rederived from the top (below); the
       slice's latency plan, first with the S1 product registers one buffer
       step later and the S2 window registers two.
     - slice sign-off +20.6 / +9.2 ps, ``clocks`` passed; the product
       registers came +51 ps and the window registers +79 ps from the mean,
       more than the plan meant to spend; top layout -23.8 ps
       (``flt_ready``), counters -21.7 ps
     - the budgets yes; the plan replaced in 4
   * - 4
     - Synthesis against 40 ps more setup uncertainty than the constraints,
       since the layout read the top's adders and input cones 20 to 25 ps
       slower than synthesis's estimate; the slice's plan cut to the window
       registers one step later (+47.5 ps at SS), since the paths into the
       product registers held only 20 ps.
     - slice sign-off +40.1 / +9.1 ps with 11,860 cells and 1.26% SLVT; top
       layout -0.9 ps, sign-off +6.7 / +5.5 ps (T2 row 3 into the counters;
       hold from the sequencer to the shared T2 bits at FF)
     - yes
   * - 5
     - T3's next state formed for both values of ``flt_ready`` from registers
       alone, ``flt_ready`` selecting it (an RTL patch on release 1.3's
       ``tcf_output``), to take the pop and keep terms off the port's path.
     - top synthesis 14,926 cells against 13,798; the layout buffered
       ``flt_ready`` to some 1,700 loads through nine buffers in a row:
       layout -40.4 ps (``pix_valid`` -38.0, counters -14.8, ``flt_ready``
       -6.8 ps)
     - no: the patch left the tree
   * - 6
     - The top's synthesis margin 70 ps (the counters' sums stayed ripple
       adders at 40 ps) and the ECO's hold margin 12 ps (sign-off read hold 3
       ps under the ECO's 8.5 ps).
     - sign-off -14.8 / +11.5 ps: T2 row 3 into the counters, the launch 40
       ps late
     - the hold margin yes, the synthesis margin no
   * - 7
     - Row 3's and the shared T2 bits advanced by -10 ps at SS (T2 into the
       counters), BUFx6f port buffers on ``pix_valid`` and ``flt_ready``.
     - layout -11.8 ps, sign-off -16.9 / +8.6 ps: one T3 end with a delay
       cell at its input, since its branch was a planned repeater under
       dont-touch
     - yes
   * - 8
     - Branches past planned repeaters; in the FF-only pass a branch stands
       where its setup at FF leads the end's by 100 ps.
     - layout +6.7 ps, sign-off +7.1 / +8.6 ps (``pix_valid`` into T0, a
       delay cell for the input's own hold at the end)
     - yes
   * - 9
     - Row 3 advanced like rows 0 to 2 (-20 ps); branches for input ports too,
       with a bound at FF from the 425 ps budget; delay cells before tight ends
       taken out before hold is repaired again; two branch rounds 2 ps past the
       margin.
     - layout +0.5, +4.9 and +3.1 ps over three layouts, sign-off +3.7 /
       +11.0 ps; the routed ECO's setup repair took back every change it
       tried, so setup stayed where the route stage left it
     - yes
   * - 10
     - The tree and route stages' setup repair aimed at +25 ps instead of 0.
     - layout +25.5 ps, sign-off +32.9 / +11.6 ps; no path under +15 ps; top
       cells 25,524 without spares; the repair moved the clock tree too: the
       merge rows came 10 ps earlier at SS than planned
     - yes
   * - 11
     - The same aimed at +20 ps with the ECO's hold margin at 10 ps, for fewer
       cells and hold cells.
     - layout -6.2 ps
     - no
   * - 12
     - The latency plan's fast column set to what the tree gives at FF
       against the grade's slices (the tree builds the slow column alone).
     - the layout unchanged (+25.5 ps); group arrival at FF within the plan,
       at SS G_merge_0 at -30.5 ps against -20 ps
     - yes
   * - 13
     - The input hold gap 8 ps (the flat mean comes 7.6 ps before sign-off's
       at FF; flat hold read +6.3 ps on the scan port registers' inputs).
     - layout +10.1 ps, sign-off +17.4 / +11.6 ps; flat hold still +6.3 ps,
       since the gaps covered the pixel inputs alone
     - yes, with 14
   * - 14
     - The scan inputs of the clk chains keep the gap too.
     - layout +17.8 ps, sign-off +18.0 / +11.4 ps; flat setup / hold / skew
       +26.41 / +9.50 / 54.0 ps
     - yes: the final layout
   * - 15
     - The slice's budgets from the routed top with the origin at the clock
       pin (150 ps for ``lane_in``, 550 ps for the other inputs, 260 ps for
       ``scan_en`` and ``test_mode``, 140 ps for ``adv``, 210 ps for
       ``lane_out``, 600 ps for the other outputs).
     - slice layout +30.1 ps; the top on its views -11.2 ps (T2 row 2 into
       the counters through two branch delay cells in series, 82 ps, and
       ``flt_ready`` into T3)
     - no: the budgets stay open (below)
   * - 16
     - The budgets of 15 again, and a branch that already starts at a delay
       cell of an earlier round takes that cell's next size in place of a
       second cell in series, with the branch's setup counted after the added
       delay (403 of the route stage's 530 branch cells in 15 went in ahead
       of another).
     - slice sign-off ``slack`` +34.2 / +9.6 ps on the slice of 15; top
       layout -1.95 ps (``flt_ready`` into T3; +0.5 ps by the classes);
       top cells 24,402 without spares, hold cells 1,248. The detail
       placement stage's repair left T3's ``flt_valid`` path at -39 ps (the
       head entry's valid out through three planned repeaters north and back
       again), and the tree stage's setup repair was taken back whole, since
       that path came out 4.6 ps worse
     - no
   * - 17
     - The branch cells of 16 alone, on the final slice, to see what the
       upsizing gives by itself.
     - top layout +14.8 ps (``pix_valid`` into T0); hold cells 2,178, top
       cells 25,097: the final layout stacks 75 of its 522 branch cells, and
       the upsizing gains nothing there
     - no
   * - 18
     - The slice's budgets only where the routed top binds the slice more
       than the budgets in force (550 ps for the inputs but the lanes, 140 ps
       for ``adv``, 600 ps for the outputs but the lanes), the lanes kept at
       260 and 500 ps, which the routed top's 129.9 and 183.5 ps lie within:
       each budget then holds what the routed top gives.
     - top layout +0.6 ps (T2 into the counters); top cells 26,093, hold
       cells 1,931
     - no: the budgets stay open

What was not tried, or was not checked
--------------------------------------

- The counters' sums were not restructured in the RTL: after attempt 10
  they hold +13.6 ps and more by the layout and are not among sign-off's
  worst paths.
- Sizing before SLVT is the layout tool's own order within each repair (it
  sizes and buffers first, and swaps the threshold where a path still needs
  it); no layout was made with SLVT barred.
- Attempt 5's RTL patch passed the bench at 833 ps but for the APB reset
  sweep below; it was not proved equivalent, since it was not kept.
- The bench at 833 ps: the read-clear run's APB reset sweep of a
  ``RESEND_MISS`` read took 66 steps of ``clk``, which at 833 ps end before
  the read does (18 kept the count, 48 dropped it, none after the read ended),
  and it failed there (a listed miss of the bench as release 1.3 wrote it).
  The grade's bench patch makes the sweep span the same 62 ns of the read at
  every period; at 943 ps it is the same 66 steps.

Class counter correction (release 1.5.1)
----------------------------------------

The corrected ``tcf_counters`` adds 19 flip-flops and changes the enables of
the 93 count and update registers; the slice does not change. The top was
first laid out again from the corrected netlist by the grade's stages, from
its floorplan, and then, as taken, patched into release 1.5's routed top
(plan, Class counter correction). Figures are the layout's extraction at SS
(worst setup, paths under +15 ps out of 2,328 ends read by
``make grade-classes``) and its hold at FF.

.. list-table::
   :header-rows: 1

   * - attempt
     - what
     - result
     - taken
   * - 19
     - The corrected netlist laid out from its floorplan by the grade's
       stages, unchanged.
     - -26.7 / +12.1 ps, 1,330 ends under +15 ps: the counters' latched sum
       (-26.7 ps, 26 cells with LVT full adders) and ``flt_ready`` into T3
       (-20.3 ps). The detail placement's legalization took the repair's
       +23.6 ps to -28.7 ps (release 1.5's: +32.5 to +16.3), the tree stage
       began at -105 ps and its repair was taken back whole
     - no
   * - 20
     - 19 with a second setup repair on the legal places in the detail
       placement stage.
     - -25.2 / +12.2 ps, 1,466 ends under +15 ps: the detail placement ended
       at -0.2 ps, but the tree stage began at -68.8 ps, its first sizing
       step went to -97.8 ps and the repair was taken back; T2 into the
       counters through a hold branch cell of 55 ps at the merge row
       (-25.2 ps), ``flt_ready`` into T3 (-23.8 ps)
     - no
   * - 21
     - The correction as an ECO on release 1.5's routed top: the corrected
       netlist's cones of the changed endpoints rebuilt from their starting
       registers, placed, routed, and repaired over the whole top.
     - -18.8 / +11.5 ps: the rebuilt sums' full-adder chains
     - no
   * - 22
     - 21 with the cones stopped at routed nets that carry the same values,
       so that the sums stay as routed (276 gates in place of 568).
     - +7.1 / +12.3 ps: the whole-top repair on placement estimates saw
       -224 ps and buffered the ``flt_ready`` paths into T3, which fell from
       +24 to +7 ps; without any setup repair the new enables read
       -167.7 ps
     - no
   * - 23
     - 22 with setup and hold repaired on the changed endpoints and the new
       flops alone (every other register input and output held out of the
       repair), with the grade's hold margin of 12 ps.
     - +17.4 / +12.4 ps, no end under +15 ps (release 1.5: +17.8 / +12.2
       ps); 55 setup and 35 hold buffers. Sign-off's equivalence check then
       found ``u_counters.latched[1][14]`` unlike the corrected netlist: the
       random simulation had matched that endpoint as unchanged. With every
       count and update register's cone taken anew it passed that register,
       but the grade's own proof stayed inconclusive: a cone stopped at a
       routed net that matched in simulation and still differed
     - no
   * - 24
     - 23 with the cones of every count and update register taken anew and
       rebuilt back to their starting registers and ports (584 gates added,
       447 removed).
     - +17.9 / +11.7 ps, no end under +15 ps; 8 design, 17 setup and 36 hold
       buffers; the grade's proof EQUIVALENT, ``count_repeat`` and
       ``count_missed`` pass on the final netlist
     - yes
