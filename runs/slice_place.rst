Slice placement at 943 ps
=========================

``make tcf_slice-place`` at commit 7155be9: synthesis, floorplan, grid, scan
swap, global placement (timing-driven), scan stitching and detailed
placement, about 15 s in all.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS
   * - global placement
     - +65.7
     - 0
   * - scan stitching
     - +56.4
     - 0
   * - detailed placement
     - +68.5
     - 0

The core is 140.99 x 93.96 um at 54.3% utilization and aspect 1.50 (the
floorplan check). The four chains hold 548 flip-flops each, all on ``clk``.
The worst endpoints are the window's partial products in S1
(``u_window.low_part[16]`` at +68.5 ps, ``high_part[17]`` at +70.2 ps), a
chain of full adders from ``s0_lane`` through the 14 x 4-bit product. The
memory read into the forwarding window has +382 ps, the BIST compare +178 ps
and ``adv`` into the root gates +577 ps.

The early sign-off run on the placed DEF passes lock, placement (taps), sdc
(29 items), constrained (26) and exceptions (3). The flow gate after global
placement passes in all three modes, and its self-test catches each of the
ten planted faults. The equivalence proof of the placed netlist against the
RTL passes, with the scan inputs held at 0 and the scan outputs left out.

.. image:: tcf_slice_place.png
