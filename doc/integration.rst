Integration notes
=================

The filter is delivered as one hard macro ``tcf`` that contains eight copies of
the hardened slice ``tcf_slice``. It sits between the depth engine, which abuts
its north edge, and the packer, one channel south of it. The ports,
registers and reset behaviour are given in the interface specification
(doc/interface.rst); this page covers what the SoC must provide.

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
flip-flop.

Streams
-------

A sustained stream of one beat per cycle is accepted while ``flt_ready`` stays
high; the first beat after idle comes out 11 cycles after it is accepted.
``flt_ready`` may be held low for any time without loss. Within a frame the
depth engine must send every pixel once, column by column with ``row``
counting fastest, and may resend a beat up to eight accepted beats after its
original. A frame's class counts can be read over APB as soon as its last beat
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
     - wait for ``FRAME_STATUS`` to show the frame, then read ``COUNT_NEW``,
       ``COUNT_TRANSIENT`` and ``COUNT_STABLE``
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

``make tcf_slice-gds tcf-gds`` builds, under build/, the GDS, routed DEF,
netlist and SPEF of both levels, and the slice's LEF abstract and Liberty
views (SS, TT, FF) from its routed database, each written in a run with that
corner alone. The top is built with those views. The SDC of each level is
constraints/tcf.sdc or constraints/tcf_slice.sdc, with the mode (func, shift,
bist) set by the variable ``MODE``.
