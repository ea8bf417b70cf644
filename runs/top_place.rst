Top placement at 943 ps
=======================

``make tcf_slice-views tcf-place`` at commit 7155be9, with the slice's views
taken from its placed database (ideal clocks, no routing). Synthesis,
floorplan, grid, scan swap, global placement, scan stitching and detailed
placement take about 30 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells after synthesis
     - 13,691 (4,446 flip-flops)
   * - cells after placement
     - 18,867 (port and repair buffers included)
   * - setup WNS at SS, flow view
     - +6.0 ps (``scan_en`` to the scan-enable pins, which sign-off does not
       time in func)
   * - setup WNS at SS, committed SDC
     - +41.1 ps in func and bist, +238.1 ps in shift
   * - hold WNS, ideal clocks
     - +24.6 ps (+4.6 ps in shift)
   * - utilization of the core, slices included
     - 73.6%

Before scan was added at the top the worst path was ``flt_ready`` into the
data enables of the output skid buffer (+74 ps): ``pop`` selects the data of
three 544-bit entries through a four-level buffer tree after the 425 ps input
budget. It still meets, and an output buffer that writes entries in place and
drives ``flt_data`` from a registered read pointer would take ``flt_ready``
off those enables if the margin shrinks after the clock tree.

The seven top chains on ``clk`` hold 626 and 6 x 625 flip-flops, the chain on
``apb_clk`` 70. ``scan_en`` gets a 450-buffer tree of 14 levels over 4,455
sinks with no slew, capacitance or fanout violation. Placing the counters and
the other clusters in fences cost 35 to 179 ps and was dropped.

The early sign-off run on the placed DEF passes lock, placement (18,867 cells),
sdc (30), constrained (26) and exceptions (3).

.. image:: tcf_place.png
