Count snapshot ECO (release 1.1)
================================

Release 1.1 is release 1.0 with one functional change made as an ECO on the
routed top: a read of ``FRAME_STATUS`` takes a snapshot of the three class
counts, which the count registers then return, and an update number in
``FRAME_STATUS`` and in the count registers tells software whether its four
reads belong to one update (interface, Class counts). The slice is not
touched. The frozen RTL, bench and layout scripts rebuild release 1.0's
database exactly (the final DEF of a fresh build equals the released one), and
make takes the ECO from that database through the stages of ``flow/eco/``.

Patch
-----

The RTL patch changes three files of the top (``tcf_counters``, ``tcf_apb`` and
``tcf``) and no port. Synthesized like the released top, the patched RTL has
13,864 cells and 4,499 registers, 173 and 53 more than release 1.0.

Resynthesis moves gates throughout the top, so a structural comparison of
the two netlists found 3,652 registers with a changed fan-in cone. The patch
is therefore found by value: ``scripts/eco_cones.py`` simulates the released
top's final netlist and the ECO's synthesized netlist from the same 131,072
random values at every register, clock gate, block pin and input port
(``scan_en`` and ``test_mode`` held at 0), and compares every endpoint. 125
endpoints differ: the D pins of 19 read-data registers (``held_rdata`` bits 0
to 14 and 16 to 19) and the D and clock pins of the 53 new flip-flops (the
snapshot of 45 count bits and 4 update bits, and the 4-bit update number). A
match by simulation proves nothing, so the patched netlist is proved equal to
the ECO's synthesized netlist by sign-off's equiv check below.

The patch copies the new netlist's cones of those endpoints back to their
starts, and reads 167 nets of the released top, all of them register, block
or port outputs.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - flip-flops (scan flip-flops after the netlist stage)
     - 53
   * - inverters
     - 175
   * - AO32 (the read multiplexer and the snapshot's hold)
     - 74
   * - other gates (AO221 11, AO332 10, OA222 9, OA33 8, AND3 8, AO331 7,
       AND4 7, AO21 6, NAND2 6, OA332 6, OR2 6, AND2 13 and 13 more)
     - 110
   * - patch
     - 412

A first version let the cones stop at any released net with the same values,
which needed only 230 gates. It put new loads on the counters' adder chain:
the final stage's worst func setup at SS fell from +27.8 ps (release 1.0) to
+18.1 ps on ``u_counters.latched[0][14]``, after 126 setup and 28 hold
buffers. Cones copied from their starts load only register outputs, and give
+25.7 ps after 132 setup and 25 hold buffers.

The layout tool's own command for a new netlist was also tried. It takes the
synthesized netlist, which has no scan, as the design to reach, and would
have turned all 4,446 scan flip-flops back into plain ones and removed 5,740
cells (tools/README.rst has its lines).

Stages
------

.. image:: eco_count_snapshot_cells.png

The picture (``make eco-map``) shows the spine's rows from x = 140 to 180 um
and y = 320 to 400 um: released cells in grey, the ECO's in red, the removed
ones in blue.


.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - result
   * - netlist
     - creates the 412 cells on the released database, moves the 125
       endpoints to their new cones, removes the released gates that then
       drive nothing, makes the new flip-flops scan flip-flops
     - 104 cells removed: 85 gates of the old read multiplexer and 19 buffers
   * - place
     - gives every new cell the mean place of its pins; connects each new
       flip-flop to the nearest clock leaf that reaches ``clk`` through
       buffers and inverters alone, four at most on a leaf; takes each
       one's scan enable from the nearest scan flip-flop; stitches the 53 in
       snake order into a ``clk`` chain, ahead of the released flop nearest
       to them; legalizes the new cells with every released cell locked
     - 113 ungated leaves found; 14 loaded (13 with four new sinks, one with
       one); the new flops join the chain ahead of
       ``u_mbist.fail[21]``; 93 cells moved over 12 rows from their estimate,
       7.9 um at most, because the spine's rows are full
   * - route
     - destroys the wires of the 723 nets whose pins changed, repairs the
       whole top at the slow and the fast corner in func and shift with every
       released cell held, legalizes the new buffers with the rest locked,
       routes the changed nets globally and in detail, fills
     - repair added 132 setup buffers, 2 design buffers and 25 hold buffers;
       the detailed route ended with 0 violations
   * - final
     - the top's own final stage: extraction, netlist and SPEF
     - worst func setup at SS +25.7 ps, hold at FF +8.8 ps (release 1.0:
       +27.8 and +8.8 ps in the same report)

Clock leaves
------------

The new flip-flops take only ungated ``clk`` leaves, because the leaves nearest
the counter and APB registers belong to the sequencer's gated subtree, and
join only a ``clk`` chain, because the nearest scan flip-flop is on
``apb_clk`` in chain 39. ``make eco-leaf-hold`` times hold at FF, flat across both levels in func and
shift, into and out of the released sinks of each loaded leaf, on the released
top and on the ECO's:

.. code-block:: text

   leaf                    sinks    new    release 1.0 (ps)    release 1.1 (ps)
                                           into     out        into     out
   clknet_leaf_42_clk         25      4    11.95    10.82      11.04    10.55
   clknet_leaf_43_clk         26      4    10.87    11.95      10.55    11.72
   clknet_leaf_41_clk         27      4    10.82    12.07      11.39    11.04
   clknet_leaf_35_clk         26      4    11.59    11.76      12.19    10.59
   clknet_leaf_44_clk         27      4    10.56    10.56      12.07    11.63
   clknet_leaf_39_clk         30      4    11.70    10.81      10.59    10.43
   clknet_leaf_32_clk         28      4    13.58    11.93      12.44    11.23
   clknet_leaf_36_clk         29      4    10.81    11.20      11.28     8.87
   clknet_leaf_45_clk         28      4    12.65    11.51      11.63    12.07
   clknet_leaf_30_clk         27      4    12.81    12.73      11.23    14.68
   clknet_leaf_46_clk         21      4    11.75    12.82      13.18    13.50
   clknet_leaf_40_clk         28      4    11.17    10.95      10.43    10.16
   clknet_leaf_34_clk         28      4    11.78    10.77       9.79    12.94
   clknet_leaf_37_clk         27      1    10.11    12.22       8.87    12.78

The worst, +8.87 ps, is one path from a sink of leaf 36 into a sink of leaf
37, both of which the ECO loads. It stays above the top's worst hold of
release 1.0 (+8.79 ps flat), but 1.2 ps under the 10 ps margin that the
released repair left on these leaves, because the route stage's hold repair
judges the margin on estimated wires.

What failed on the way
----------------------

* The structural comparison of the two synthesized netlists (above) named
  3,652 changed registers, because resynthesis moves gates everywhere; the
  comparison by value replaced it.
* The layout tool's own netlist update would have removed scan (above).
* The first frozen check failed on the 104 removed cells (``placement``) and
  the 53 added flip-flops (``clock_tree``). ``make eco-frozen`` now writes them
  as the exceptions of signoff/tcf_count_snapshot_frozen.toml from the
  netlist stage's lists. Fill cells that the route stage removed and placed
  again are not counted by the check.
* A whole sign-off run of the first version (cones reusing released logic),
  with the release 1.0 bench, passed every layout, timing and logic check
  (setup +39.9 ps, hold +8.9 ps, DRC on 315 sampled windows, LVS, equiv,
  rtl, frozen) and failed bench, gatesim, mutants, power and ir, whose bench
  reads ``ID`` and the new fields, as expected. Levels and record failed
  because no slice run had judged that build's GDS and runs/signoff.csv had no
  row for the ECO.
* Repair on the global routes in place of the placement estimate gave 269
  design buffers and 179 hold buffers and +20.2 ps; the route stage keeps the
  placement estimate (132 setup and 25 hold buffers, +25.7 ps).

Could it have been made in metal alone
--------------------------------------

No. Release 1.0 has no spare cells, and the change needs 53 flip-flops and 359
gates, most of them in the spine's APB and counter rows (x 145 to 175 um, y
330 to 390 um), where the rows are full, and 159 repair buffers on top. A base layout meant to
take changes of this size in metal alone would need, in each of the spine's
two clusters (APB and sequencer at the north end, counters at the south):

* about 60 spare scan flip-flops, already on ungated ``clk`` leaves of the
  tree and in a scan chain, so that the tree's loads and the chains do not
  change when they are used (the tree builder stops on a dont-touch flop, so
  they are left free and kept by their connection);
* about 400 spare gates in the mix that this patch used: half inverters, a
  fifth AO32 or similar AND-OR cells, the rest two- to four-input AND, OR and
  AO/OA cells, with tie cells for their unused inputs;
* about 50 spare buffers for repair, since a metal-only change cannot be
  repaired with new cells.

In ASAP7 that is about 60 x 0.36 um2 for the flip-flops and 450 x 0.08 um2 for
the gates and buffers, some 60 um2 a cluster, 3.5% of the top's 3,424 um2 of
cells for both. The next base release should spread such groups over the
spine's north and south clusters, before the tree is built.

Sign-off
--------

``make signoff`` on a clean checkout of 7d076ba with an empty build ran the
slice, the released top and then the ECO (runs/make_signoff.rst). The ECO's
whole run, with ``--record``, ended in SIGNOFF PASS with 30 checks passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 105 s
           note: placement: frozen.except allows 104 changes
           note: clock_tree: frozen.except allows 53 changes
   PASS  equiv        6 of 6 items passed, 136 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tcf_count_snapshot: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS: setup +38.1 ps, hold +8.8 ps, skew +26.0 ps, ir 1.172%, power 203.5 mW

Frozen kept ports, pins, pin order, outline, placement and the clock tree;
every exception matched a change. Its figures, against the goals that the
configuration derives from the patch of 412 cells:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - cells_added
     - 568 (412 of the patch, 132 setup, 2 design and 25 hold buffers, less 3
       that repair took out again)
     - at most 618, the patch and half as many again for repair
   * - cells_removed
     - 104
     - at most 274, the cells of the released cones of the 19 changed
       registers
   * - cells_resized, cells_moved
     - 0, 0
     - none: released cells are held
   * - nets_rerouted
     - 1,144
     - at most 1,648, four nets for each patch cell

The exceptions of the top's SDC are unchanged, but they now cover 930
endpoint checks against 636: the qualified crossing of the held APB request
fields into ``clk`` also reaches the 49 snapshot flip-flops, in the six
scenes, because ``take_snapshot`` reads the held address and direction. Those
fields hold from the request until the acknowledge, and the snapshot loads
only at the ``take`` edge, so the exception's reason holds for them; the
crossings check passed with the crossing listed as qualified.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off setup / hold, top
     - +39.9 / +8.9 ps
     - +38.1 / +8.8 ps
   * - sign-off clock skew, top
     - 23.9 ps
     - 26.0 ps
   * - flat setup / hold / skew
     - +22.06 / +8.79 / 38.1 ps
     - +23.60 / +8.80 / 38.1 ps
   * - top's own cells, synthesis / layout
     - 13,691 / 24,842
     - 13,864 / 25,306
   * - top's cell area
     - 3,424.4 um2
     - 3,475.8 um2
   * - SLVT share, top / all
     - 13.57% / 3.37%
     - 13.82% / 3.46%
   * - idle standard-cell power
     - 9.0% (7.15 of 79.61 mW)
     - 9.1% (7.26 of 79.75 mW)
   * - drop at the stated load, VDD / VSS
     - 1.582% / 1.422%
     - 1.582% / 1.422%
   * - sign-off drops x 1.25, VDD / VSS
     - 1.864% / 1.724%
     - 1.864% / 1.724%
   * - scan chains of the top on clk
     - 626, 6 x 625
     - 679 (chain 32, now inverting), 6 x 625
   * - BIST on the final netlists
     - 32 of 32
     - 32 of 32

Sign-off setup fell by 1.8 ps and hold by 0.1 ps. The worst setup path is of
the same kind in both releases, ``flt_ready`` into the output skid buffer,
which the ECO does not touch: in release 1.0 it ends at
``u_output.entry_data[1][272]`` (+39.9 ps), in 1.1 at
``u_output.entry_data[1][474]`` (+38.1 ps), and the reference register of the
port budgets, the one nearest the mean clock arrival, is 0.7 ps later with the
new sinks. Flat setup moved the other way, from +22.06 ps at
``u_output.entry_data[1][510]`` to +23.60 ps at ``entry_data[1][474]``. No
cell of these paths changed, so their slack moves only with the wires that
the router moved (1,144 nets rerouted) and with the arrival of the loaded
leaves. Skew among the top's own registers grew from 23.9 to 26.0 ps with the
53 new sinks. Idle standard-cell power grew by 0.12 mW, 0.07 mW of it in
sequential cells and 0.04 mW in the clock tree. The drop is unchanged to the
third digit, because the slices draw most of the current.

Release run
-----------

``signoff run signoff/tcf_count_snapshot.toml --release`` on the same build,
with the recorded figures in runs/signoff.csv, ended in SIGNOFF PASS with 31
checks passed, the record among them (20 of 20 figures within 2%):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tcf_count_snapshot: 31 passed; not applicable: antenna, rebuilt, faults

On the same build, ``make handoff ECO=`` wrote release 1.0's 21 files into a
folder of their own. The top's netlist, LEF and Liberty are byte for byte
those of release 1.0's hand-off, and its GDS has the same layout, while the
hand-off of release 1.1 differs from 1.0's in the top alone.

Not run
-------

The bench runs at eight compare lanes; ``make bench-lanes4`` runs the frozen
bench of release 1.0, not the ECO's. The ECO's DRC, like the released top's,
ran on 315 of the 1,575 windows, and LVS traced the GDS to the cells' pins.
