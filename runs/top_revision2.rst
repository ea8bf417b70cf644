Second top revision (release 1.4)
=================================

Release 1.4 lays the top out again from the metal-only change's RTL, with a
clock latency plan by register group, scan chains ordered by clock leaf with
lockup latches, repeater trunks held to M5 to M7, edges sharpened by driver
size ahead of the route stage's crosstalk repair, and hold repair on delay
cells (specification, Second top revision). The slice, the die, the pins and
the grid are release 1.0's. The figures come from ``make signoff`` on a clean
checkout of 8350361 with an empty build (make signoff record, Release 1.4);
the layout is the same, byte for byte in its final DEF, as the last layout of
the attempts below. Release 1.2's column is its routed top as ``make``
rebuilds it, measured by the same scripts.

.. image:: tcf_revision2_final.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
     - target
   * - top's own cells after layout, spare cells apart
     - 28,258
     - 22,097
     - at most 22,500: met
   * - top's own cell area with the spare cells (sign-off goal)
     - 3,948.18 um2
     - 3,470.65 um2 (172.39 um2 of spares)
     - at most 3,475.84 um2: met
   * - top's own standard-cell power at the workload (TT)
     - 19.902 mW
     - 18.64 mW (0.16 mW of it in the spares)
     - at most 17.46 mW: missed
   * - top's SLVT share
     - 14.53%
     - 10.85%
     - at most 13.82%: met
   * - hold buffers and delay cells
     - 4,771 (scan paths 1,275)
     - 716 (scan paths 124)
     - at most 1,500, scan at most 300: met
   * - route-stage crosstalk cures, each counted once
     - 4,450 on 4,078 nets
     - 2,684 on 2,292 nets
     - at most 2,200: missed
   * - other repair buffers on trees over 100 um
     - about 1,010
     - 1,147
     - at most 500: missed
   * - tree offset cells and lockup latches
     - none
     - 13 latches; the tree holds 315 clock cells against release 1.2's 367
     - at most 250: met
   * - sign-off setup / hold at the top
     - +39.6 / +9.0 ps
     - +35.7 / +10.3 ps
     - at least +30 / +8 ps: met
   * - flat setup / hold / skew
     - +10.48 / +8.89 / 38.6 ps
     - +29.29 / +9.57 / 37.0 ps
     - at least +15 / +8 ps: met
   * - clock arrival
     - flat skew 38.6 ps
     - every group within 10 ps of its plan and spread at most 18.3 ps at
       both corners; 31.8 ps across the hierarchy at SS, 23.7 ps at FF
     - met

The release run on that build gave SIGNOFF PASS with 30 checks, the record
(20 of 20) among them (runs/signoff_tcf_revision2_release.txt).

Causes
------

Release 1.2's route stage cured 4,450 nets' edges. The layout tool's rule
(``tools/cure_rule.txt``) reaches every net that the repair may change, and
only 222 of the cured nets enter a slice and 33 cross one: a net is cured
when its edge at SS at a load passes 71.263 ps, or comes within a margin of
it that grows by about 0.25 ps a um of wire. ``make revision-cures`` repeats
release 1.2's route stage up to its repair and classes each cure by the net
it cures:

.. code-block:: text

   driver                       place    length    nets  buffers   med um  fanout  edge load  edge driver
   flop inverter                neither  <100       297      665     69.5       1       66.5         53.0
   repeater                     neither  <100       485      566     84.9       2       68.0         52.0
   buffer behind port           neither  <100       341      530     75.2       2       65.5         52.2
   flop                         neither  <25        369      370     13.1       3       83.5         83.4
   buffer behind flop inverter  neither  <100       111      235     78.1       1       68.9         59.1
   buffer behind logic          neither  <100       130      203     67.0      16       63.9         55.9
   flop                         neither  <50        185      194     36.5       4      100.0         99.7
   logic                        neither  <25        144      158      2.3       1       82.0         82.0
   root driver: flop inverter 711 nets/1,316 buffers, repeater 711/860, port 470/777, flop 661/698, logic 415/557, slice 46/66

Most of the cures sit on 50 to 100 um of wire behind an inverter on a flop's
QN, a planned repeater's last hop (48% of it on M3), or a port buffer, and
are cured for the margin rather than the limit; SDFHx1 drivers on short nets
are cured for the limit. Sizing alone, tried on a copy of the cts database
(flops, flop inverters and repeaters a size up, and the trunks held to M5 to
M7), left 3,761.

Hold took 4,771 cells in release 1.2. Most were not needed: the route stage's
hold repair, by default, keeps slack in hand at ends that meet its margin.
On this revision's first layout it put 2,296 cells on 435 ends that missed,
5 a failing end, and the ends of S4 to T2 that it padded read 47 to 71 ps of
hold on the extracted wires. Padding only the ends under the margin took 437.

Attempts
--------

Each line is one full layout, judged at the final stage (cells without
spares, area with them, setup as the layout's final report reads it).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - kept
   * - latency plan, scan order, trunks on M5 to M7, delay cells for hold
     - 25,870 cells, 3,714.6 um2; 2,620 hold cells; 4,341 cures; chain 37 had
       no G_ctl flop until the stitch traded two in
     - yes
   * - hold repair pads only the ends under its margin
     - 23,753 cells, 3,586.4 um2, 503 hold cells
     - yes
   * - drivers sized up where the edge passes 66 ps less 0.22 ps a um, twice
       before the route stage's repair
     - cures 2,836; 22,944 cells, 3,566.1 um2; SLVT 18.2%
     - yes
   * - design repair from LVT and RVT; input setup kept 10 ps and hold 5 ps
       in hand
     - SLVT 10.7%, 22,346 cells, 3,526.2 um2, setup +37.7 ps
     - yes
   * - row 2 advanced 7 ps at FF, edge limit 62 ps with three rounds
     - 977 hold cells (355 on S4 to T2), 3,530.0 um2, setup +24.1 ps
     - no
   * - repeaters on the nets between data ports and slices
     - 3,505.3 um2, SLVT 15.4%, setup +26.1 ps
     - yes
   * - port buffers LVT, and repeaters and port buffers sized with the rest
     - 7,100 drivers sized, cures 2,802, 3,552.3 um2
     - LVT port buffers only
   * - chain ends within 100 um of their pins: the stitch trades G_ctl flops
       between strips
     - the global route's worst setup went from -169 ps (``scan_out[33]``
       fed from the APB block across the die) to +2.6 ps; 3,480.0 um2,
       setup +21.5 ps
     - yes
   * - SLVT buffers on ``pix_valid``, ``flt_ready`` and ``scan_in``
     - 22,094 cells, 3,468.7 um2, setup +30.4 ps; sign-off setup +19.2 ps on
       ``scan_in`` into slice 7; the scan test failed on 24 of 40 chains
     - yes
   * - BUFx6f on those ports, input hold gap 2 ps
     - setup +1.1 ps, 1,123 hold cells, 3,494.0 um2
     - no
   * - no repeaters on port nets / on input port nets alone (BUFx4, BUFx6f)
     - 3,553.6 um2 and setup -6.3 ps / 3,508.9 um2 and +5.0 ps, 3,576.5 um2
       and +41.8 ps
     - no
   * - timing ECO: each port's net takes the port's name
     - the output ports that the repeater stage had moved onto a repeater's
       net left their old net with the port's name, which the written
       netlist read as a second driver; the scan test passes on all 40
       chains
     - yes
   * - timing ECO: BUFx6f on the 48 repeaters behind data inputs
     - 3,470.65 um2; sign-off setup +35.7 ps, hold +10.3 ps
     - yes

The layout is chaotic in its figures: a change at one stage moved area by up
to 50 um2 and setup by up to 40 ps through the repairs that follow. Each
attempt was judged on its own layout, and the final one was run twice, at six
and at eight threads, with the same result.

Latency plan
------------

.. image:: tcf_revision2_groups.png

The group arrival report on the routed top (``make revision2-group-arrival``):

.. code-block:: text

   at SS:
   reference, the slices' flip-flops: 365.7 ps (8 slices of 2192 flip-flops, counted in tcf_slice.v)
   sign-off mean: 361.4 ps over 4549 top registers on clk (70 on apb_clk left out)
   flat mean: 364.9 ps over 22085 registers, 79.4% of them slice flip-flops
   sign-off mean against the reference: -4.3 ps, flat mean -0.9 ps
     group       count  least_ps greatest_ps  mean_ps  spread_ps  offset_ps  plan_ps
     G_in          931     357.0       368.3    362.6       11.3       -3.2     +0.0
     G_lane        448     353.3       365.3    359.2       12.0       -6.6     +0.0
     G_merge_0     132     340.8       342.2    341.6        1.4      -24.1    -20.0
     G_merge_1     132     339.9       345.5    342.0        5.7      -23.7    -20.0
     G_merge_2     132     343.1       346.5    344.5        3.4      -21.3    -20.0
     G_merge_3     153     359.0       366.6    363.3        7.5       -2.5     +0.0
     G_out        1635     359.6       370.7    364.4       11.1       -1.3     +0.0
     G_ctl         986     354.5       370.5    363.7       16.0       -2.1     +0.0
   G_in: farthest from sign-off's mean by 6.8 ps (u_input.head_data[48]$_DFFE_PP_ at 368.3 ps)
   G_out: farthest from sign-off's mean by 9.3 ps (u_output.entry_data[0][473]$_DFFE_PP_ at 370.7 ps)
   spread across the hierarchy: 31.8 ps (u_output.merge_data[143]$_DFF_P_ at 339.9 ps to u_slice4 flip-flops at 371.7 ps)
   group arrival: pass

   at FF:
   reference, the slices' flip-flops: 236.5 ps (8 slices of 2192 flip-flops, counted in tcf_slice.v)
   sign-off mean: 237.6 ps over 4549 top registers on clk (70 on apb_clk left out)
   flat mean: 236.7 ps over 22085 registers, 79.4% of them slice flip-flops
   sign-off mean against the reference: +1.1 ps, flat mean +0.2 ps
     group       count  least_ps greatest_ps  mean_ps  spread_ps  offset_ps  plan_ps
     G_in          931     233.3       244.6    238.8       11.3       +2.4     +0.0
     G_lane        448     229.1       239.5    234.4       10.4       -2.1     +0.0
     G_merge_0     132     227.3       229.2    228.4        1.9       -8.1    -14.0
     G_merge_1     132     223.7       228.6    225.4        4.9      -11.1    -14.0
     G_merge_2     132     225.3       230.0    227.2        4.7       -9.3    -14.0
     G_merge_3     153     235.7       244.4    240.5        8.6       +4.0     +0.0
     G_out        1635     232.2       246.0    239.8       13.8       +3.4     +0.0
     G_ctl         986     229.1       247.4    238.0       18.3       +1.6     +0.0
   G_in: farthest from sign-off's mean by 6.9 ps (u_input.tail_data[156]$_DFFE_PP_ at 244.6 ps)
   G_out: farthest from sign-off's mean by 8.3 ps (u_output.entry_data[1][240]$_DFFE_PP_ at 246.0 ps)
   spread across the hierarchy: 23.7 ps (u_output.merge_data[96]$_DFF_P_ at 223.7 ps to spare_south_0100 at 247.4 ps)
   group arrival: pass

After the route stage's repair and the first ECO pass every group was also within its plan at both corners (``make revision2-group-arrival-steps``).

Hold at FF by row, before repair on the trial tree and on the routed top:

.. code-block:: text

     row  S4 to T2  T2 to T3  T2 to counters   (trial tree, estimated wires, before repair)
     0        15.5     131.7            84.6
     1        14.4      67.5           110.1
     2        14.7      17.3           163.2
     3        -1.4      11.7           155.6
     inputs from pix_*: -13.1 ps

   routed top, extracted wires, after repair:
     row slices              s4_to_t2_ps  t2_to_t3_ps t2_to_counters_ps
     0   u_slice0 u_slice4          24.5         93.9             75.0
     1   u_slice1 u_slice5          22.5         67.2            110.6
     2   u_slice2 u_slice6          18.3         18.0            143.4
     3   u_slice3 u_slice7          14.8         15.9            116.5
     row 0 s4_t2           24.5  u_slice0/lane_out[13] to u_output.merge_data[29]$_DFF_P_/D
     row 0 t2_t3           93.9  u_output.merge_data[344]$_DFF_P_/QN to u_output.entry_data[2][344]$_DFFE_PP_/D
     row 0 t2_counters     75.0  u_output.merge_data[345]$_DFF_P_/QN to u_counters.window[0][0][1]$_DFFE_PP_/D
     row 1 s4_t2           22.5  u_slice5/lane_out[14] to u_output.merge_data[360]$_DFF_P_/D
     row 1 t2_t3           67.2  u_output.merge_data[406]$_DFF_P_/QN to u_output.entry_data[2][406]$_DFFE_PP_/D
     row 1 t2_counters    110.6  u_output.merge_data[141]$_DFF_P_/QN to u_counters.window[0][1][1]$_DFFE_PP_/D
     row 2 s4_t2           18.3  u_slice6/lane_out[16] to u_output.merge_data[428]$_DFF_P_/D
     row 2 t2_t3           18.0  u_output.merge_data[454]$_DFF_P_/QN to u_output.entry_data[2][454]$_DFFE_PP_/D
     row 2 t2_counters    143.4  u_output.merge_data[208]$_DFF_P_/QN to u_counters.window[0][0][1]$_DFFE_PP_/D
     row 3 s4_t2           14.8  u_slice3/lane_out[20] to u_output.merge_data[234]$_DFF_P_/D
     row 3 t2_t3           15.9  u_output.merge_data[11]$_DFF_P_/QN to u_output.entry_data[2][11]$_DFFE_PP_/D
     row 3 t2_counters    116.5  u_output.merge_hit$_DFF_P_/QN to u_counters.event_hit$_DFFE_PP_/D
   inputs from pix_*     16.6 ps  pix_data[48] to u_input.head_data[48]$_DFFE_PP_/D
   G_in registers        10.7 ps  u_input.tail_data[231]$_DFFE_PP_/QN to u_input.tail_data[193]$_DFFE_PP_/SI


The lockup latches, each clocked from its launching flop's leaf:

.. code-block:: text

   latch        chain  launch                                   launch_leaf              capture                                  capture_leaf
   lockup_32_0     32  u_output.merge_data[61]$_DFF_P_          clkbuf_leaf_9__05060_    u_input.tail_data[88]$_DFFE_PP_          clkbuf_leaf_24_clk
   lockup_32_1     32  u_output.merge_data[120]$_DFF_P_         clkbuf_leaf_4__05060_    u_sequencer.lanes[126]$_DFFE_PP_         clkbuf_leaf_13__05061_
   lockup_32_2     32  u_output.merge_data[205]$_DFF_P_         clkbuf_leaf_13__05060_   u_sequencer.lanes[168]$_DFFE_PP_         clkbuf_leaf_51__05061_
   lockup_33_0     33  u_output.merge_data[81]$_DFF_P_          clkbuf_leaf_9__05060_    u_input.head_data[93]$_DFFE_PP_          clkbuf_leaf_25_clk
   lockup_33_1     33  u_output.merge_data[85]$_DFF_P_          clkbuf_leaf_4__05060_    u_sequencer.lanes[135]$_DFFE_PP_         clkbuf_leaf_54__05061_
   lockup_33_2     33  u_output.merge_data[160]$_DFF_P_         clkbuf_leaf_13__05060_   u_sequencer.lanes[205]$_DFFE_PP_         clkbuf_leaf_51__05061_
   lockup_35_0     35  u_output.merge_data[114]$_DFF_P_         clkbuf_leaf_1__05060_    u_sequencer.ctrl_hit_index[2]$_DFF_P_    clkbuf_leaf_10__05061_
   lockup_37_0     37  u_output.merge_data[303]$_DFF_P_         clkbuf_leaf_10__05060_   u_input.head_data[396]$_DFFE_PP_         clkbuf_leaf_20_clk
   lockup_37_1     37  u_output.merge_data[394]$_DFF_P_         clkbuf_leaf_8__05060_    u_sequencer.lanes[352]$_DFFE_PP_         clkbuf_leaf_58__05061_
   lockup_37_2     37  u_output.merge_data[436]$_DFF_P_         clkbuf_leaf_14__05060_   u_sequencer.lanes[423]$_DFFE_PP_         clkbuf_leaf_52__05061_
   lockup_38_0     38  u_output.merge_data[322]$_DFF_P_         clkbuf_leaf_10__05060_   u_input.tail_data[330]$_DFFE_PP_         clkbuf_leaf_20_clk
   lockup_38_1     38  u_output.merge_data[400]$_DFF_P_         clkbuf_leaf_8__05060_    u_sequencer.lanes[361]$_DFFE_PP_         clkbuf_leaf_58__05061_
   lockup_38_2     38  u_output.merge_data[454]$_DFF_P_         clkbuf_leaf_14__05060_   u_sequencer.lanes[399]$_DFFE_PP_         clkbuf_leaf_49__05061_

Spares and dry mapping
----------------------

Every spare flip-flop is on an ungated leaf, in a ``clk`` chain, with its ties and prefix, and the self-test caught both planted faults (``make revision2-spares``). The 1.1 change maps onto the new north cluster (``make revision2-spare-dry-map``); the added NAND2 and NOR2 take 6 of its gates, and no AND or OR spare was given up for them:

.. code-block:: text

   class            needed  offered   direct  rebuilt    short     used     left
   -----------------------------------------------------------------------------
   flop                 53       60       53        0        0       53        7
   inverter            175      230      175        0        0      178       52
   buffer              159      160      159        0        0      159        1
   AND-OR 3-in           6       26        6        0        0       26        0
   AND-OR 4-in           0       26        0        0        0       21        5
   AND-OR 5-in          85       40       40       45        0       40        0
   AND-OR 6-in           1       24        1        0        0       24        0
   AND-OR 7-in           7       10        0        7        0       10        0
   AND-OR 8-in          10       10        7        3        0       10        0
   OR-AND 3-in           2       12        2        0        0       11        1
   OR-AND 4-in           0        9        0        0        0        8        1
   OR-AND 6-in          17       17       16        1        0       17        0
   OR-AND 7-in           0        8        0        0        0        8        0
   OR-AND 8-in           6        0        0        6        0        0        0
   AND                  30       24       17       13        0       24        0
   OR                   11       24        9        2        0       19        5
   NAND/NOR              6       20        6        0        0        6       14
   AOI/OAI               3        0        0        3        0        0        0
   XOR                   0       20        0        0        0        0       20
   others                0        0        0        0        0        0        0
   -----------------------------------------------------------------------------
   total               571      720      491       80        0      614      106

   the 1.1 change fits in the north cluster, with 106 spares left (7 flop, 52 inverter, 1 buffer, 5 AND-OR 4-in, 1 OR-AND 3-in, 1 OR-AND 4-in, 5 OR, 14 NAND/NOR, 20 XOR)


Repeaters
---------

The planned repeaters' trunk wire on the routed top (``make revision2-trunks``; its self-test fails release 1.2's top, with 33% of the trunk wire outside M5 to M7):

.. code-block:: text

   trunks: 2035 nets, 133708 um of wire
   layer         um   share
   M2            78    0.1%
   M3            50    0.0%
   M4           191    0.1%
   M5         65884   49.3%
   M6         12803    9.6%
   M7         54701   40.9%
   trunk layers: pass, 0.2% outside M5,M6,M7 (limit 10%)

Of the 2,059 planned repeaters, 1,939 serve the spine's buses and 72 the nets from slices to output ports, all BUFx4, and 48 the nets from data inputs to the slices, BUFx6f from the timing ECO on.

Crosstalk cures of release 1.4
------------------------------

The route stage's 2,684 cures on 2,292 nets by the driver of the net:

.. code-block:: text

   driver                       place    length    nets  buffers   med um  fanout  edge load  edge driver
   buffer behind port           neither  <100       478      598     75.8       2       85.8         79.5
   repeater                     neither  <100       446      456     81.5       2       65.5         51.0
   flop inverter                neither  <100       275      302     80.4       1       64.5         48.6
   buffer behind logic          neither  <100       159      223     69.5      22       73.9         65.9
   buffer behind port           neither  <50        176      221     44.5       1       64.1         61.0
   logic                        neither  <25        126      127      2.3       1       81.7         81.7
   repeater                     neither  >100        82       91    103.7       3       85.9         62.6

The edges are those of the global routes before the driver sizing. The
flops' short nets are gone; the LVT port buffers and the repeaters' last hops,
both held against repair and sizing, are now the largest classes. Of the
other repair buffers on trees over 100 um, 499 are the placement stage's
design repair and 648 setup repair's.

Missed and unchecked
--------------------

* Power at the workload, 18.64 mW (0.16 mW of it in the spares) against 17.46 mW. The planned repeaters
  (2,059 BUFx4 and BUFx6f on the spine's buses) switch with the lane data,
  and the sizing that sharpens edges makes drivers larger. No attempt at
  power was made beyond the SLVT share.
* Cures, 2,684 against 2,200, and other long-tree buffers, 1,147 against 500.
  Three mends of the cures' causes were laid out (driver sizing, the trunks'
  layer, repeaters on the port nets) and a fourth sized the repeaters and
  port buffers, which cost more than it saved.
* Row 2 takes an advance that release 1.2's tree does not allow it; its T2 to
  T3 paths are padded (166 hold cells on T2 to T3 in all).
* The group arrival report runs on the routed top and after the route
  stage's and the first ECO pass's repairs, not on the cts stage, whose wires
  are estimated.
* The crosstalk cures are kept, though sign-off analyses no crosstalk.
