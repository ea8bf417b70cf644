Top from placement to GDS, and flat timing
==========================================

``make tcf-gds`` at commit c56bdee with the slice's views from its routed
database, then ``make tcf-signoff-timing`` and ``make tcf-signoff-layout``
(sign-off ``--only timing`` and ``--only layout``) and ``make flat-timing``.

.. list-table:: Stages (ps)
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - TNS
     - notes
   * - clock tree, after repair
     - +0.0
     - +10.0
     - 0
     - 265 clock buffers, about 3,900 hold buffers; insertion 358 to 434 ps
       at SS to the slices' sinks
   * - global route, after repair
     - +19.1
     - +10.0
     - 0
     - no overflow; detailed route with no violation
   * - final, extracted (func)
     - +23.2
     - +6.4
     - 0
     - no slew, capacitance or fanout violation
   * - sign-off timing
     - +30.2
     - +8.7
     - 0
     - shift setup +255; clock skew 18.4, port skew 8.5, latency 343,
       clock slew 23.2

The final top holds 27,509 of its own cells (13,566 of them repair buffers),
5,863 taps and 128,277 fill cells; the cell area is 3,670 um2. Sign-off's
``timing`` group passes every check. Its ``layout`` group passes placement,
grid, macros and routing; power and ir could not run, since the bench did not
build at that moment (a new package file was missing from the design's file
list), so the drop figure is still open. DRC and LVS on the merged GDS were
not run.

.. list-table:: Flat timing of both levels (ps)
   :header-rows: 1

   * - scene
     - setup
     - hold
     - skew across the hierarchy
   * - func and bist, SS
     - +8.8
     - +21.3
     - 29.7
   * - func and bist, FF
     - +213.7
     - +6.4
     - 30.3
   * - shift, SS
     - +244.6
     - +21.3
     - 29.7
   * - shift, FF
     - +576.5
     - +6.4
     - 30.3

The skew is measured at 22,014 clock pins, 32 of them memory clocks, against
the limit of 100 ps. Flat setup is 14 ps worse than the top alone (a
``pix_valid`` input path). With a skew limit of 1 ps or a slack limit of
50 ps the script stops with exit 2 and lists each miss.

Runs that decided something
---------------------------

Test controls timed at 943 ps
   The first tree missed setup by 66 ps on paths from ``test_mode`` and
   ``scan_en`` to clock-gate and scan-enable pins, timed at 943 ps only because
   the layout leaves the test controls free. Setup from those ports is dropped
   in the layout's func scene, since they are constant in func and bist and
   have 10 ns in shift; sign-off holds them by case analysis. Setup went from
   -66.5 to -11.8 ps.

Shift hold against func setup
   The rest of the misses came from hold buffers added for shift, where inputs
   arrive with no delay (``pix_valid`` to ``head_data[276]`` had about 75 ps
   of them). Repairing the modes in turn oscillated (+28 ps setup left shift
   hold at -8 ps, a second round -14.7 ps). Repairing func and shift in one
   run at both corners gave +0.0 / +10.0 after the tree, +19.1 / +10.0 after
   routing and +30.2 / +8.7 at sign-off.
