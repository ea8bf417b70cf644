Top revision (release 1.2)
==========================

Release 1.2 lays the top out again from the count snapshot ECO's netlist,
with the floorplan by data flow, the repeater plan and the spare clusters of
the specification (Top revision). The slice, the die, the pins and the grid
are release 1.0's. The figures come from ``make signoff`` on a clean checkout
of 6ff47f2 with an empty build (make signoff record, Release 1.2). Release
1.1's column is its routed ECO top (build of 7d076ba), measured by the same
scripts.

.. image:: tcf_revision_route.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision
     - target
   * - long-wire buffers of both repairs, every planned repeater included
       (any two ends over 100 um)
     - 5,477
     - 5,332
     - at most 2,300: missed
   * - the same by the released rule (a slice or an edge at one end), with
       only the planned repeaters that it counts
     - 4,581
     - 2,117
     -
   * - the same by the released rule, every planned repeater counted
     - 4,581
     - 3,710
     -
   * - planned repeaters
     - none
     - 1,984 on 800 nets
     -
   * - top's own cells after layout, spare cells apart
     - 25,306
     - 28,258
     - at most 22,500: missed
   * - spare cells
     - none
     - 1,554 (161.46 um2)
     -
   * - top's own cell area, spare cells included
     - 3,475.84 um2
     - 3,948.18 um2
     - no more than 1.1: missed
   * - top's own standard-cell power at the workload (TT)
     - 17.462 mW
     - 19.902 mW, of it 0.161 mW in the spares
     - no higher: missed
   * - the same in the idle window
     - 6.021 mW
     - 6.400 mW, of it 0.161 mW in the spares
     -
   * - top's SLVT share
     - 13.82%
     - 14.53%
     - no higher: missed
   * - sign-off setup / hold at the top
     - +38.1 / +8.8 ps
     - +39.6 / +9.0 ps
     - at least +30 / +8 ps
   * - flat setup / hold / skew
     - +23.60 / +8.80 / 38.1 ps
     - +10.48 / +8.89 / 38.6 ps
     - at least +15 / +8 ps, skew at most 50 ps: setup missed
   * - hold buffers
     - 1,808
     - 4,771
     -
   * - design repair buffers on short nets (the crosstalk cures)
     - 1,432
     - 2,112
     -

The long-wire figure of the target counted a tree as long only where a slice
or an edge was at one end. The move puts the T0 to T1 and T2 to T3 buses
between two registers of the spine, so the groups report now counts every
tree over 100 um. By the released rule the revision shows 2,117, under the
target, because that rule leaves out 1,593 of the planned repeaters and the
repair buffers beside them; it is not the figure that the target meant.

Causes
------

The move did what it was for: setup repair and timed placement put 2,648
buffers on long wires in release 1.1 and 675 here, and no slice-boundary path
is among the worst. The repeater plan took over those wires with 1,984
BUFx4. What the targets missed on is the route stage's design repair. The
layout tool's crosstalk repair cures every net between the slices whose edge
at SS is slower than about 7.5% of the period (71 ps). It inserted 4,528
buffers on 4,274 nets in the route stage of release 1.0, the base of 1.1,
and 4,450 on 4,078 nets here, and most
of them hang behind a flip-flop's output: on the first full layout 2,468
cure buffers sat behind the inverter on an SDFHx1's QN (1,056 inverters),
1,075 behind an SDFHx1's QN itself (899 flip-flops), 599 behind ports and 116
behind slice outputs. Those nets did not move with the row registers, so the
cures stay, and with them the cell count.

Hold took the rest. The row registers stand a few um from the slice pins, so
hold from S4 to T2 has no wire delay to spare, and the route stage's 10 ps
hold margin on global routes falls to about 7 ps once the routes are
extracted. The revision therefore ends with a timing ECO that pads again on
the extracted wires. Hold buffers went from 1,808 to 4,771: scan paths inside
the top 1,275 (595 in release 1.1), other top paths 1,057 (448), S4 to T2
1,103 (437), outputs 698 (0), inputs 601 (320) and T1 to S0 7 (0).

Attempts
--------

Each line is one full layout, judged at the final stage (cells of the top
with the spares, design area with the macros).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - kept
   * - repeaters every 150 um, T3 in a 36 by 60 um box at the south end
     - 6,571 overflows at the route stage's repair, 8,756 router violations
       after three passes: the output nets leave the narrow box sideways
       under row 3. Stopped.
     - T3 follows its pins
   * - repeaters every 100 um, first repeater at each hop's start
     - 27,324 cells, setup +31.4 ps, hold +7.4 ps; 4,572 cure buffers on 4,186
       nets
     - yes
   * - BUFx6f every 130 um
     - 28,437 cells, +24.1 / +9.1 ps, 3,419 hold buffers
     - no
   * - edges held to 65 ps in placement and tree repair
     - cures down to 864 buffers, but placement repair inserted 5,510;
       design area 360 um2 more
     - no
   * - no planned repeaters
     - cures on 4,754 nets with 6,157 buffers; design area 613 um2 more
     - no
   * - flop-output inverters sized to INVx3 after the tree
     - cures 4,427 (145 fewer), setup +13.4 ps
     - no
   * - trunks held to M6 and M7 by the layout tool's layer rule
     - 2,525 overflows at the route stage's repair against 425
     - no
   * - tree skew bounded at 15 and 22 ps
     - more hold buffers, setup +15.6 and +17.5 ps
     - no
   * - hold ECO on the extracted routes, margin 10 ps
     - hold +10.0 ps, 1,036 more hold buffers
     - at 8.5 ps
   * - each slice's clock pin behind two BUFx4, one BUFx4 (both with T0 in
       the north box) or one BUFx2 (T0 free)
     - S4 to T2 hold buffers 97, 1,240 and 358; T1 to S0 1,142, 495 and 299.
       With the BUFx2 the slices run about 27 ps late at SS: flat skew
       64.8 ps and flat setup +0.29 ps, against 37.8 and +10.5 ps without
     - none
   * - T3's clock leaves behind a buffer each
     - setup -64 ps on one of three placer draws
     - no
   * - T0 in the north box with the counters
     - 1,366 input hold buffers on draw 2; 539 on draw 1 with T0 free
     - T0 free
   * - placer draws 1, 2 and 3 of the settings of the time
     - setup +48.4, +26.5 and +25.3 ps at the final stage
     - draw 1

An earlier sign-off timing, on the layout with the slices' clock buffers,
failed hold by 0.7 ps on
``scan_in[37]`` into ``u_sequencer.lanes[271]``. The port budgets count from
the register nearest the mean arrival at one corner, and the ECO, with both
corners loaded, had picked another. Its second pass, with the fast corner
alone, added 346 hold buffers, and sign-off's slack check passed.

Spare cells
-----------

.. image:: tcf_revision_spares.png

Each cluster holds 60 scan flip-flops, 460 gates and 160 buffers with 97
ties (80.73 um2). Every spare flip-flop reached an ungated leaf, 10 or 11
buffers below ``clk`` (``make revision-spares``, 0 failures; its self-test
caught both planted faults). The dry mapping of the 1.1 change onto the north
cluster (``make revision-spare-dry-map``) fits: its 412 cells and the 159
repair buffers of its layout take 623 of the 680 spares, 93 of them by
rebuilds such as an AO32 from an AO322 or an AO21 and an AO22, a NAND2 from an
AND2 and an inverter, and an OA332 from an OA331 and an OR2. It leaves 7
flip-flops, 46 inverters, 1 buffer and 3 AO22. Every AND-OR, OR-AND, AND and OR
class is then used up, so a change beyond that size needs the south cluster.
The mapping counts cells only: it does not time the rebuilt cones or allow
for the distance from the cluster to the counters and APB registers.

::

    class          needed offered direct rebuilt short  used  left
    flop               53      60     53       0     0    53     7
    inverter          175     230    175       0     0   184    46
    buffer            159     160    159       0     0   159     1
    AND-OR 5-in        85      40     40      45     0    40     0
    total             571     680    478      93     0   623    57

The same buffers cost power and threshold share. The top's own standard-cell
power at the workload rose by 2.44 mW (14%), 0.16 mW of it in the spares'
clocked flip-flops and leakage, and the repairs took most of their new
buffers in SLVT, which lifts the top's share from 13.82% to 14.53%. A power
recovery in the timing ECO (``repair_timing -recover_power`` with the setup
target kept) was taken back by the tool both times, once as costing slack
and once, held to threshold swaps, as saving no area. Flat setup is +10.48
ps on the pixel inputs into T0: their budget counts from the mean arrival over
both levels, which the slices' own flip-flops, later than the top's, lift
above T0's clock.

DRC draws
---------

Sign-off's drc checks sampled windows of 10 um. Each level ran in the make
signoff and with four more seeds; the top's draws ran on a build whose final
DEF equals the make signoff's. No draw judged a marker; the stock markers are
in the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - judged markers
     - stock markers
   * - top
     - make signoff, seeds 1 to 4
     - 315 of 1,575 each
     - 0
     - 312,794; 312,673; 314,693; 311,341; 312,776
   * - slice
     - make signoff, seeds 1 to 4
     - 36 of 150 each
     - 0
     - 10,715; 10,781; 10,960; 11,246; 10,877

The stock markers of the top's make signoff draw and seeds 1 and 3 fall in
1,189 different squares of 10 um, and those of the slice's five draws in 109
of its 150.

Release run
-----------

The revision's release run (``--release``) on the make signoff's build took
43 minutes and ended SIGNOFF FAIL with 29 checks passed, the record among them
(20 of 20 figures within 2%): a release run takes no pending row, and goals
failed on the cell area alone (3,948.2 um2 against 3,475.8).

Unchecked
---------

The repeaters' layers are reported, not held. The dry mapping is a count. The
crosstalk cures are kept although sign-off analyses no crosstalk.
