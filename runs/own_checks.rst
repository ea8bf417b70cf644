Own checks on the final netlists
================================

The checks that sign-off does not make, run on the routed databases of both
levels at commit 4d9b9b3 (the layout of the top's second whole sign-off run).
Each has a self-test that makes it fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - limit
     - self-test
   * - scan shift through every chain
     - ``make scan-test``
     - slice 4 x 548 flip-flops; top 32 slice chains, 626 + 6 x 625 on
       ``clk``, 70 on ``apb_clk``; every chain shifted as traced
     - every chain
     - one slice chain cut at flop 275 fails ("no length fits")
   * - no control output unknown after reset
     - ``make bench-4state``
     - BENCH PASS
     -
     - (the bench fails on an unknown ``pix_ready``, ``flt_valid``,
       ``apb_pready`` or ``apb_pslverr``)
   * - SLVT share of cells, final netlists
     - ``make vt-share``
     - top 10.36%, slice 0.75%, total 2.78% (eight slices and the top)
     - 35%
     - a limit of 0% fails
   * - memory BIST on the final netlists of both levels
     - ``make bist-netlist``
     - 32 of 32 macros pass; the planted faults are reported
     - all 32
     - a slice netlist with one macro data pin tied low reports
       ``BIST_FAIL`` 0x11111111
   * - idle standard-cell power against full load
     - ``make idle-power``
     - 7.04 mW idle against 79.88 mW, 8.8%
     - 15%
     - the full-load activity in place of the idle one gives 100%
   * - IR drop at 1.25 x peak, both levels added
     - ``make ir-total``
     - VDD 2.30%, VSS 2.46%; the first top grid gave 3.69% and 3.88%
     - 3%
     - a limit of 0.1% fails; a report without the figure fails
   * - flat timing and skew across the hierarchy
     - ``make flat-timing``
     - setup +18.8 ps (bist, SS), hold +8.8 ps (FF), skew 36.8 ps, on the
       layout of 4d9b9b3 (+8.8, +6.4 and 30.3 ps on the first top grid)
     - 0 ps, 100 ps
     - a skew limit of 1 ps or a slack limit of 50 ps fails

Power is computed flat at TT from the simulator's activity on the whole chip
(top netlist with all eight slices as their netlist), with the extracted
parasitics of both levels; every pin is annotated. The idle window is the one
that the bench's ``idle`` run prints.

The IR figure of the first top grid was 0.320% + 2.632% for VDD and 0.311% +
2.791% for VSS, times 1.25. On the changed grid the top's whole sign-off run
reads 1.52% and 1.66%, which gives (0.320 + 1.52) x 1.25 = 2.30% for VDD and
(0.311 + 1.656) x 1.25 = 2.46% for VSS. A ``--only ir`` run on the changed
grid had first read 0.71% and 0.59%: that run counted only the top's own
cells (17.5 mW of the 204 mW), because the slices' power comes from their own
level's run, so only the whole run's figure stands.
