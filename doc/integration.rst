Integration notes
=================

The filter is delivered as one hard macro ``tcf`` that contains eight copies of
the hardened slice ``tcf_slice``. This page describes release 1.5.1, the
1.2 GHz grade with the class counters corrected (`Changes since release
1.5`_). Release 1.3 changed release 1.2's top in metal alone, so that a read
of ``RESEND_MISS`` clears it (`Changes since release 1.2`_). Release 1.2 laid out the top again with the
function of release 1.1 (the count snapshot) and the slice of release 1.0, and
holds spare cells for metal-only changes (`Changes since release 1.1`_,
`Spare cells`_). It sits between the depth engine, which abuts
its north edge, and the packer, one channel south of it. The ports,
registers and reset behaviour are given in the interface specification; this
page covers what the SoC must provide.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func and bist
     - shift
     - notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - driven into the north edge; the macro's own tree reaches every slice
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``; only the APB slave and its half of the
       handshake run on it

``rst_n`` and ``apb_rst_n`` may be asserted and released at any time with
respect to either clock. Each must be held low for at least 50 ns with both
clocks running, which clears every pipeline stage and handshake. Either reset
may be applied alone.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the macro
   * - ``pix_*`` inputs and every other input on ``clk``
     - 425 ps from the mean clock arrival at the port registers
   * - ``flt_*`` and every other output on ``clk``
     - 380 ps
   * - ``apb_*``
     - 5 ns each way on ``apb_clk``
   * - scan ports in shift mode
     - 4 ns each way at 10 ns

Every data port is registered inside the macro, and every output comes from a
flip-flop. The inputs on ``clk``, and in shift mode every input, must stay
valid for 20 ps after the clock edge at the mean arrival, which the macro's
hold repair takes for granted. The APB inputs may change at the edge in func
mode.

Streams
-------

A sustained stream of one beat per cycle is accepted while ``flt_ready`` stays
high; the first beat after idle comes out 11 cycles after it is accepted.
``flt_ready`` may be held low for any time without loss. Within a frame the
depth engine must send every pixel once, column by column with ``row``
counting fastest, and may resend a beat up to eight accepted beats after its
original, but not once a ``sof`` has cut the original's frame short. A frame's class counts can be read over APB as soon as its last beat
has left the filter.

Software sequences
------------------

.. list-table::
   :header-rows: 1

   * - task
     - sequence
   * - change the match window
     - write ``WINDOW`` between frames
   * - read a frame's class counts
     - read ``FRAME_STATUS`` until it shows the frame, then read
       ``COUNT_NEW``, ``COUNT_TRANSIENT`` and ``COUNT_STABLE``; accept them
       when each one's [19:16] equals that ``FRAME_STATUS`` read's [19:16],
       else start again with ``FRAME_STATUS`` (interface, Class counts)
   * - tell release 1.1 from 1.0
     - ``ID`` reads 0x5443_4602 on 1.1 and 0x5443_4601 on 1.0; a 1.0 driver
       that reads the counts before ``FRAME_STATUS`` gets the previous
       snapshot on 1.1
   * - memory BIST
     - set ``CTRL.hold``, write ``CTRL.bist_start``, poll ``STATUS`` until
       ``bist_done``, read ``STATUS.bist_pass`` and ``BIST_FAIL``, clear
       ``CTRL.hold``; the next four complete frames rebuild the history

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In shift mode both are
1 and both clocks run at 10 ns. Scan inputs 0 to 31 feed the slices' chains
(four per slice), inputs 32 to 38 the top's chains on ``clk`` and input 39 its
chain on ``apb_clk``; the outputs mirror them. No chain holds more than 1,000
flip-flops. The chains of the slices and of the top are stitched in the layout,
so the RTL ties the top's scan outputs low.

Physical
--------

The macro is 346.41 x 445.23 um. Pins are on M5 in a band centred on the north
and south edges (pixel input, APB, clock, reset and test on the north edge,
filtered output and scan outputs on the south edge). Signals use M1 to M7. The
supply grid ends in groups of five M9 straps (16 um wide in all) under the
bump grid: VDD columns every 50 um from x = 10.705 um, VSS columns 25 um east
of them, bump rows every 50 um from y = 20 um. The SoC's bumps must land on
them. M8 and M9 carry power only.

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/: the
slice's from its final stage, the top's from the final stage of the top
revision (build/tcf_revision/final), the slices' GDS merged into it. The folder
also takes the IR drop report of that layout, which ``ir-report`` writes on
it, and the target stops with a message when that report is missing.
``make handoff RELEASE=1.1`` writes release 1.1's views, from the ECO's final
stage (build/eco/count_snapshot/final), and ``make handoff RELEASE=1.0`` (or
``ECO=``) release 1.0's, from the released top's final stage and
build/checks/ir_report/. Each
step runs again only when the content of its inputs changes. The names of the
level (``tcf_slice`` or ``tcf``), corner (``ss``, ``tt``, ``ff``) and mode
(``func``, ``shift``, ``bist``) are part of each file name.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - file
     - use
     - how it is made
     - what rests on an estimate
   * - tcf_slice.gds
     - layout of the slice
     - ``tcf_slice-gds`` streams the final DEF with the kit's cell layouts
     - nothing
   * - tcf.gds
     - layout of the macro, eight slices included
     - ``eco-gds`` streams the ECO's final DEF and merges the slice's GDS into
       it (``tcf-gds`` for release 1.0)
     - nothing
   * - tcf_slice.lef
     - abstract of the slice, as the top places it
     - ``tcf_slice-abstract`` runs ``write_abstract_lef
       -bloat_occupied_layers`` on the routed slice
     - nothing, because every layer that the slice uses (M1 to M6) is
       blocked whole
   * - tcf_slice_ss.lib, tcf_slice_tt.lib, tcf_slice_ff.lib
     - timing of the slice at each corner
     - ``tcf_slice-timing-ss`` (and ``-tt``, ``-ff``) runs
       ``write_timing_model`` on the routed slice with wires extracted again,
       one corner a run, from the slice's SDC without its driving cells
     - The memories have a typical Liberty view only, which all three views
       use. The SS and FF views rest on it with the memories' derate of 0.90
       and 1.10, twice that of the cells.
   * - tcf.lef
     - abstract of the macro, as the SoC places it
     - ``tcf-abstract`` runs ``write_abstract_lef -bloat_occupied_layers`` on
       the routed top with the slice's abstract loaded
     - Every layer from M1 to M9 is blocked whole. The top's grid makes
       supply pins only where its straps meet the die edge, so the M9 straps
       under the bumps are added as VDD and VSS pins in this run alone. The
       final DEF does not show them as pins.
   * - tcf_ss.lib, tcf_tt.lib, tcf_ff.lib
     - timing of the macro at each corner
     - ``tcf-timing-ss`` (and ``-tt``, ``-ff``) runs ``write_timing_model``
       on the routed top as for the slice, with the slices' views of the same
       corner
     - The slices are timed from their own abstract and timing views rather
       than from their netlists, so the memories' estimate above holds here
       too. The model leaves out exceptions that end at internal pins, so
       ``rst_n`` and ``apb_rst_n`` carry ordinary setup and hold checks
       against both clocks, where the SDC bounds them with ``set_max_delay``
       and no hold check.
   * - tcf_slice.v, tcf.v
     - routed netlist, without supply pins, with the fill and tap cells and,
       at the top, the eight slices as instances of ``tcf_slice``
     - the final stage of each level runs ``write_verilog``
     - nothing
   * - tcf_slice_nominal.spef, tcf_nominal.spef
     - parasitics of each level's own wires
     - the final stage of each level runs ``extract_parasitics`` with the
       kit's rule set and ``write_spef``
     - The kit has one extraction rule set for ASAP7, with a single model and
       no minimum or maximum variant. The one SPEF of each level, called
       nominal here, is read at SS, TT and FF alike.
   * - tcf_slice_func.sdc, tcf_slice_shift.sdc, tcf_slice_bist.sdc,
       tcf_func.sdc, tcf_shift.sdc, tcf_bist.sdc
     - constraints of each level and mode, free of the mode switch and of
       the sign-off scripts
     - ``tcf_slice-sdc-func`` (and the other modes, and ``tcf-sdc-*``) reads
       the final netlist and SPEF at the three corners in OpenSTA, sets the
       mode, reads constraints/tcf_slice.sdc or constraints/tcf.sdc and runs
       ``write_sdc``
     - The port budgets count from a reference pin, the register nearest the
       mean clock arrival of this routed tree, so the files must be written
       again after any change to the tree. Bist has the constraints of func,
       and its file is the same.
   * - ir_report/
     - IR drop of the macro
     - copied from the report that ``ir-report`` writes on the ECO's layout
     - as the report states

The timing views of both levels are written in func, with the test
controls held at 0. Each Liberty view is written in a run with that corner
alone, because with several corners loaded the fast view would take the slow
clock-to-output and hide hold misses. The SDC read for a timing view has no
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. Arcs of the macro count from its ``clk`` and
``apb_clk`` pins, so they include the macro's own clock tree and the slices'
trees behind it.

The slice's LEF and Liberty views, without their generator line, are also
committed in views/ and held equal to a fresh build by sign-off's rebuilt
check. The top is built with those views.

Spare cells
-----------

The top holds two clusters of spare cells for changes in metal alone, in the
spine between the slice columns: north from 20 to 100 um below the core's
north edge (among the input, APB, BIST, sequencer and counters) and south from
20 to 100 um above its south edge (among the output cluster). Each cluster has
the same 777 cells on every fourth row, about 3 um apart, and every one is
fixed and dont-touch in the routed database.

.. list-table::
   :header-rows: 1

   * - cells a cluster
     - count
     - connection
   * - SDFHx1 scan flip-flops
     - 60
     - D on a tie cell, SE on ``scan_en``, CLK on an ungated ``clk`` leaf,
       SI and QN in a ``clk`` chain
   * - inverters (INVx1, x2, x3)
     - 230
     - inputs on a tie cell, output open
   * - AND-OR (AO21, AO22, AO32)
     - 92
     - as above
   * - five- to eight-input AO and OA (AO33, AO222, AO322, AO332, OA33,
       OA222, OA331)
     - 69
     - as above
   * - two- to four-input AND, OR, OA (AND2 to AND4, OR2 to OR4, OA21, OA22)
     - 69
     - as above
   * - buffers (BUFx2, BUFx4, BUFx6f)
     - 160
     - as above
   * - TIELOx1 driving the spares
     - 85
     - each ties the inputs of the next 8 spares
   * - free TIEHIx1 and TIELOx1
     - 12
     - output open

A spare gate is named ``spare_north_NNNN`` or ``spare_south_NNNN``, a tie
``spare_CLUSTER_tie_NNN`` and a free tie ``spare_CLUSTER_free_tie_NN``, so an
ECO script finds them by the prefix ``spare_``. The master gives the function.
Every spare flip-flop sits on a leaf buffer that reaches ``clk`` through
buffers alone, 10 or 11 levels deep, with no clock gate above it
(``make revision-spares`` lists the leaf and the path of each). A change that
needs a gated clock must take a leaf of that gate's tree. The spare flip-flops
sit in the chains on ``scan_in[33]`` to ``scan_in[37]`` (8, 38, 20, 50 and 4
of them), which hold 650 flip-flops each (649 on ``scan_in[38]``). A spare
flip-flop that an ECO takes keeps its place in the chain, so the chains keep
their lengths. The whole 1.1 change, with the repair buffers that its layout
needed, maps onto the north cluster alone, 93 of its cells by small rebuilds
(the top revision's run record); it leaves 57 spares of that cluster.

Changes since release 1.5
-------------------------

Release 1.5.1 corrects the class counters (interface specification, Changes
since release 1.5): a resend's correction goes to the counts that hold its
original's classes, also after a ``sof`` that repeats its frame's number, and
a resend that hits the entry of a resend that missed is left out, as that one
was. ``ID`` reads 0x5443_4604. The correction is an ECO on release 1.5's routed
top, so the slice, its views and GDS, the pins, the clock tree, the scan
chains through the slices and every cell outside the class counters' cones
are release 1.5's. The top's GDS, LEF, Liberty, netlist, SPEF and SDC are new
files; one of the top's own scan chains is 19 flip-flops longer, so a pattern
set must be regenerated from release 1.5.1's netlist.

Sign-off's power and drop and the hand-off's drop report now take the
requirement's peak: every slice at one pixel per cycle with both echoes valid
and random ranges, over the full-rate window of the bench's peak run.

Changes since release 1.4 (the 1.2 GHz grade, release 1.5)
-----------------------------------------------------------

Release 1.5 is a faster grade of release 1.4's filter: ``clk`` runs at 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C in func and bist, and at 10 ns in shift;
``apb_clk`` stays at 10 ns. The function is release 1.3's (``ID`` reads
0x5443_4603), and every port behaves cycle for cycle as before: latency 11
cycles from an empty filter, a full-rate frame of 1,035 cycles. The port
budgets stay in ps (inputs 425 ps with a 20 ps minimum, outputs 380 ps, APB 5
ns), so a die of this grade also meets the 1.06 GHz grade with 110 ps more
setup and the same hold. Release 1.4 stays the 1.06 GHz grade.

The die, the pins, the slice places and outline, the grid and the memories
are release 1.4's. Both levels are laid out anew, so every view is new: the
GDS of both levels, the slice's LEF (outline and pins unchanged) and its SS, TT
and FF Liberty at 833 ps, the top's LEF and Liberty, the netlists, SPEF, and
the SDC of each level and mode with ``clk`` at 833 ps. The hand-off's IR
report takes each memory at 3.40 mW at 1.25 times the peak workload (2.72 mW
at the simulated peak): the same energy an access at the faster clock.

The slice's SDC of this grade carries the budgets in force (inputs 260 ps,
``adv`` 20 ps, outputs 500 ps against the slice's mean register arrival),
which a first derivation gave; the routed top delivers the control and window
words and the BIST inputs up to 520 ps and ``adv`` by 119 ps, and needs
``bist_fail`` 575 ps before the next edge (specification, Speed grade at 1.2
GHz, Budgets). The slice's Liberty views model its pins from the routed slice,
so the top's timing and the flat timing of both levels read the real arcs and
pass; a top of the SoC's own that places the slice must time it by those
views, not by the budgets, which stay open.

The scan chains through the slices (0 to 31) are registered at their ports:
each takes a scan flip-flop of its own beside ``scan_in[N]`` and another
beside ``scan_out[N]`` (``scan_port_in_N``, ``scan_port_out_N``), clocked
from ``clk`` ahead of every clock gate. Each such chain is two flops longer
(550 against 548); the two flops' outputs invert, so its polarity is
unchanged. A pattern set must be regenerated from release 1.5's netlist. The SoC may
drive ``scan_in`` and take ``scan_out`` within the pixel budgets in func and
bist; the top's own chains 32 to 39 keep their lengths.

Changes since release 1.3.1
---------------------------

Release 1.4 lays the top out anew with release 1.3's function: ``ID`` reads
0x5443_4603, and the ports, pins, die, slice places and the slice and its
views are unchanged. Every top cell, wire and mask may differ from release
1.3's, so the top's GDS, LEF, Liberty, netlist, SPEF and SDC are new files.

The top's registers are clocked by plan: the T2 merge bits of rows 0 to 2
(slices 0 to 2 and 4 to 6) arrive about 20 ps before the rest at SS and 8 to
14 ps before at FF, and every register on a port path stays at the mean. The
hand-off's timing views and SDC carry the built tree, not a latency.

The scan chains keep their ports, and chains 32 to 38 keep their lengths (650
and 649), but their members and order are new: each chain starts and ends on
a control flip-flop near its pins and is ordered by clock leaf. Thirteen
lockup latches (DLLx1, named ``lockup_CHAIN_N``) stand where a chain leaves an
advanced merge group; each passes its bit half a shift cycle later and is not
counted in the chain's length. A pattern set for release 1.3's chains must be
regenerated from release 1.4's netlist. The slices' chains are unchanged.

The spare clusters hold ten each of NAND2x1, NOR2x1, XOR2x1 and XNOR2x1 more
than release 1.2's, at the same places.

Changes since release 1.2
-------------------------

Release 1.3 changes release 1.2's top in four masks, V1, M2, V2 and M3. Every
cell, its place and size, the fill, the clock tree, the pins and every other
layer are release 1.2's, and the slice and its views are release 1.0's. The
function changes in one register: a read of ``RESEND_MISS`` that ends without
an error returns the count and clears it, and a write to it is ignored with no
error. ``ID`` reads 0x5443_4603. The scan chains are unchanged.

A driver must clear the count by reading it, and must add the returned values
up. A driver written for 1.2 that reads the count and then writes to clear it
keeps working, but its write now clears nothing, and its read has already
cleared the count. Software tells the releases apart by ``ID``. A read that an
APB reset cuts short after the ``clk`` side has served it loses its count
(interface specification, Requests that meet).

The masks V1, M2, V2 and M3 change; M1 is unchanged. Sign-off's frozen check
holds M1 and counts each VIA12 as an M1 item, so its exception list names the
twelve nets of the change's via landings, each on a pin that the change
connects or leaves; the via's M1 enclosure lies inside the cell's own M1 pin.
The M1 mask is judged by an XOR of the M1 layer of the two GDS files
(``make change-masks``), which finds no difference.

Four spares of the north cluster take the change: two INVx1, one AO32x1 and
one OR2x2, at most 45 um from the cells that they meet. The north cluster
keeps 773 spares and the south cluster all 777 (``make change-spares`` lists
them).

Changes since release 1.1
-------------------------

Release 1.2 lays out the top again. Its function, ports, pins, budgets, modes,
register map and ``ID`` are release 1.1's, and the slice and its views are
release 1.0's. The top's registers that meet the slices stand beside the
slices' pins in each row, the spine's buses have planned repeaters, and the
two spare clusters are new. The top's chains on ``scan_in[32]`` to
``scan_in[38]`` are stitched again, the spare flip-flops included: those on
``scan_in[32]`` to ``scan_in[37]`` hold 650 flip-flops each and give their
input's pattern true at the output, the one on ``scan_in[38]`` holds 649 and
gives it inverted. In release 1.1 each of these seven chains gave it
inverted.

Changes since release 1.0
-------------------------

Release 1.1 changes the top alone, by the ECO ``count_snapshot``. A read of
``FRAME_STATUS`` takes a snapshot of the three class counts, which the count
registers then return, and ``FRAME_STATUS`` and the count registers carry an
update number, so that software can read one update's counts in four
accesses. ``ID`` reads 0x5443_4602. Ports, pins, budgets and modes are
unchanged, the hand-off holds the same files, and the slice and its views are
those of release 1.0. The ECO adds 53 flip-flops to the chain on
``scan_in[32]``, which now holds 679 flip-flops (626 in release 1.0) and,
because every scan flip-flop passes its bit on inverted, now gives its input's
pattern inverted at ``scan_out[32]``.
