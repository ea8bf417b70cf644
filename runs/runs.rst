Runs
====

One row per run that reached a stage worth recording. Slack is in ps at SS for
setup and at FF for hold, with 5% derates, 10% on the memories and 30 ps /
8 ps uncertainty; placement figures use ideal clocks. Each run's record is the
file named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice trial synthesis
     - 7155be9
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 6,799
     - trial_synthesis.rst
   * - top trial synthesis
     - 7155be9
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 2,141 (own cells)
     - trial_synthesis.rst
   * - slice placement
     - 7155be9
     - detailed placement
     - +68.5
     - 0
     - +15.4 (ideal)
     -
     -
     - 7,188 (54.3%)
     - slice_place.rst
   * - top placement
     - 7155be9
     - detailed placement
     - +6.0 (flow view), +41.1 (func)
     - 0
     - +24.6 (ideal)
     - 1 gcell edge (trial route)
     -
     - 113,223 (73.6%)
     - top_place.rst
   * - slice route
     - 100920d
     - GDS, sign-off timing, layout, decks
     - +62.8
     - 0
     - +9.6
     - 0
     - 0 (router), drc PASS
     - 7,407 (55.9%)
     - slice_route.rst
   * - top route
     - c56bdee
     - GDS, sign-off timing and layout
     - +30.2
     - 0
     - +8.7
     - 0
     - 0 (router); drc not run
     - 3,670 (own cells)
     - top_route.rst
   * - slice whole sign-off
     - 9589a40
     - SIGNOFF PASS
     - +62.8
     - 0
     - +9.6
     - 0
     - 0 (router), drc PASS
     - 1,719 (standard cells, 55.9% utilization)
     - signoff_tcf_slice.txt
   * - top whole sign-off, first
     - 8a65545
     - SIGNOFF FAIL (structure, crossings, ir)
     - +48.3
     - 0
     - +3.6
     - 0
     - 0 (router), drc PASS
     - 3,507 (own cells)
     - signoff_top.rst
   * - top whole sign-off, second
     - 4d9b9b3
     - SIGNOFF FAIL (ir, VSS 1.66%)
     - +34.7
     - 0
     - +8.5
     - 0
     - 0 (router), drc PASS
     - 3,503 (own cells)
     - signoff_top.rst
   * - top, M7 straps at 5.4 um (final stage)
     - 1fc7532
     - final (flow report)
     - +21.7
     -
     - +8.8
     - 0
     - 0 (router)
     - 3,501 (own cells)
     - top_ir.rst
   * - top, 20 ps shift input minimum (final stage)
     - 1a16f69
     - final (flow report)
     - +27.8
     -
     - +8.8
     - 0
     - 0 (router)
     - 3,424 (own cells)
     - top_repair.rst
   * - top sign-off without drc and the function checks
     - 1a16f69
     - SIGNOFF FAIL (ir: pending row to remove; levels and goals need the
       slice's run and the bench)
     - +39.9
     - 0
     - +8.9
     - 0
     - 0 (router)
     - 3,424 (own cells)
     - top_ir.rst
   * - top sign-off of bench, power, ir, levels
     - 1a16f69
     - ir VDD 1.17%, VSS 1.07%
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - make signoff, clean checkout: slice whole sign-off
     - 108b3e0
     - SIGNOFF PASS (29)
     - +62.8
     - 0
     - +9.6
     - 0
     - 0 (router), drc PASS
     - 1,719 (standard cells, 55.9% utilization)
     - make_signoff.rst
   * - make signoff, clean checkout: top whole sign-off
     - 108b3e0
     - SIGNOFF PASS (29)
     - +39.9
     - 0
     - +8.9
     - 0
     - 0 (router), drc PASS
     - 3,424 (own cells)
     - make_signoff.rst
   * - release run, slice
     - 4431344
     - SIGNOFF PASS (30), release
     - +62.8
     - 0
     - +9.6
     - 0
     - 0 (router), drc PASS
     - 1,719 (standard cells, 55.9% utilization)
     - release.rst
   * - release run, top
     - 4431344
     - SIGNOFF PASS (30), release
     - +39.9
     - 0
     - +8.9
     - 0
     - 0 (router), drc PASS
     - 3,424 (own cells)
     - release.rst
   * - ECO count snapshot, first whole sign-off (cones reusing released
       logic, release 1.0 bench)
     - 1b5ac7f
     - SIGNOFF FAIL (bench, coverage, mutants, gatesim, power, ir, levels,
       goals, record)
     - +39.9
     - 0
     - +8.9
     - 0
     - 0 (router), drc PASS
     -
     - eco_count_snapshot.rst
   * - make signoff, clean checkout: ECO whole sign-off
     - 7d076ba
     - SIGNOFF PASS (30)
     - +38.1
     - 0
     - +8.8
     - 0
     - 0 (router), drc PASS
     - 3,476 (own cells)
     - eco_count_snapshot.rst
   * - release run, ECO
     - 7d076ba
     - SIGNOFF PASS (31), release
     - +38.1
     - 0
     - +8.8
     - 0
     - 0 (router), drc PASS
     - 3,476 (own cells)
     - eco_count_snapshot.rst
   * - top revision, repeaters every 150 um, T3 boxed at the south end
     - before a0b0907
     - route (stopped)
     -
     -
     -
     - 6,571
     - 8,756 (router, third pass)
     -
     - top_revision.rst
   * - top revision, repeaters every 100 um
     - before a0b0907
     - final
     - +31.4
     - 0
     - +7.4
     - 425
     - 0 (router)
     - 3,763 (own cells with spares)
     - top_revision.rst
   * - make signoff, clean checkout: release 1.2, slice delay buffers
     - 54612fd
     - SIGNOFF FAIL (goals: cell area)
     - +55.1
     - 0
     - +8.8
     - 0
     - 0 (router), drc PASS
     - 3,890 (own cells with spares)
     - top_revision.rst
   * - make signoff, clean checkout: release 1.2, stopped at idle-power
     - b9353ec
     - SIGNOFF OPEN (28, goals pending)
     - +39.6
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - make_signoff.rst
   * - make signoff, clean checkout: release 1.2
     - 6ff47f2
     - SIGNOFF OPEN (28, goals pending); slice SIGNOFF PASS
     - +39.6
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - make_signoff.rst
   * - release run, top revision
     - 6ff47f2
     - SIGNOFF FAIL (29 passed; goals: cell area)
     - +39.6
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - top_revision.rst
   * - metal-only change, sign-off without the bench
     - 1b06db3
     - SIGNOFF FAIL (23 passed; frozen: M1, goals: no bench figures)
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - eco_miss_read_clear.rst
   * - make signoff, clean checkout: release 1.3, stopped by hand
     - 3a02af2
     - SIGNOFF OPEN (29, frozen M1 pending); slice SIGNOFF PASS
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - make_signoff.rst
   * - make signoff, clean checkout: release 1.3
     - b6c99d6
     - SIGNOFF OPEN (29, frozen M1 pending); slice SIGNOFF PASS
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - make_signoff.rst
   * - release run, metal-only change
     - b6c99d6
     - SIGNOFF FAIL (30 passed; frozen: M1)
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - eco_miss_read_clear.rst
   * - make signoff, clean checkout: release 1.3.1
     - bfa7526
     - SIGNOFF PASS (30; frozen 24 of 24); slice SIGNOFF PASS
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - make_signoff.rst, release_1_3_1.rst
   * - release run, release 1.3.1
     - bfa7526
     - SIGNOFF PASS (31, record 20 of 20)
     - +39.8
     - 0
     - +9.0
     - 0
     - 0 (router), drc PASS
     - 3,948 (own cells with spares)
     - release_1_3_1.rst
   * - second top revision, first layout (delay cells, latency plan, scan order)
     - before 6a65f3a
     - final
     - +21.5 (layout)
     - 0
     - +9.6 (layout)
     - 0
     - 0 (router)
     - 3,715 (own cells with spares)
     - top_revision2.rst
   * - second top revision, candidate before the timing ECO's port repeaters
     - 8348837
     - sign-off slack, clocks, electrical
     - +20.8
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 3,468 (own cells with spares)
     - top_revision2.rst
   * - make signoff, clean checkout: release 1.4
     - 8350361
     - SIGNOFF PASS (29, goals 6 of 6); slice SIGNOFF PASS
     - +35.7
     - 0
     - +10.3
     - 0
     - 0 (router), drc PASS
     - 3,471 (own cells with spares)
     - make_signoff.rst, top_revision2.rst
   * - release run, release 1.4
     - 8350361
     - SIGNOFF PASS (30, record 20 of 20)
     - +35.7
     - 0
     - +10.3
     - 0
     - 0 (router), drc PASS
     - 3,471 (own cells with spares)
     - make_signoff.rst, top_revision2.rst
   * - speed grade trial at 833 ps (slice, top)
     - 811a5fb
     - layout's extraction at SS (func)
     - +1.7 (slice), -64.0 (top)
     - 
     - +10.1, +10.2
     - 0
     - 0 (router)
     - 
     - speed_grade.rst
   * - speed grade, attempt 14 (the final layout), sign-off ``slack``
     - cec33fa
     - sign-off (slack)
     - +18.0 (top)
     - 0
     - +11.4
     - 0
     - 0 (router)
     - 
     - speed_grade.rst
   * - make signoff, clean checkout: release 1.5
     - 9e404b5
     - slice SIGNOFF PASS (29, goals 3 of 3); top SIGNOFF FAIL (27 passed; equiv, rtl on the slices' scan inputs, held in sign-off's comparison from fb644c1)
     - +40.1 (slice), +18.0 (top)
     - 0
     - +9.1 (slice), +11.4 (top)
     - 0
     - 0 (router), drc PASS
     - 1,712.9 (slice), 3,760.3 (top, own cells with spares)
     - make_signoff.rst, speed_grade.rst
   * - make signoff, clean checkout: release 1.5, the slices' scan inputs held in sign-off's comparison
     - fb644c1
     - slice SIGNOFF PASS (29, goals 3 of 3); top SIGNOFF PASS (29, goals 5 of 5); release run SIGNOFF PASS (30, record 20 of 20)
     - +40.1 (slice), +18.0 (top)
     - 0
     - +9.1 (slice), +11.4 (top)
     - 0
     - 0 (router), drc PASS
     - 1,712.9 (slice), 3,760.3 (top, own cells with spares)
     - make_signoff.rst, speed_grade.rst
   * - speed grade, attempts 16 to 18 (not taken)
     - fb644c1 with each attempt's files
     - layout's extraction at SS (func)
     - -1.95, +14.8, +0.6 (top)
     -
     - 
     - 0
     - 0 (router)
     - 
     - speed_grade.rst
   * - make signoff RELEASE=1.4, clean checkout, beside the grade's make files
     - 9b06948
     - slice SIGNOFF PASS (29); second revision SIGNOFF PASS (29); every own check passed
     - +62.8 (slice), +35.7 (top)
     - 0
     - +9.6 (slice), +10.3 (top)
     - 0
     - 0 (router), drc PASS
     - 
     - make_signoff.rst
   * - make signoff, clean checkout: release 1.5.1, the class counter correction as an ECO on the grade's routed top; own checks from the trunk layers' self-test on by hand after a0b4134
     - 0dcc630, a0b4134
     - slice SIGNOFF PASS (29, goals 3 of 3); top SIGNOFF PASS (29, goals 5 of 5); make signoff FAIL at the trunk layers' self-test, which passed by hand after the fix; release run not made
     - +40.1 (slice), +17.5 (top)
     - 0
     - +9.1 (slice), +9.8 (top)
     - 0
     - 0 (router), drc PASS
     - 1,712.9 (slice), 3,786.3 (top, own cells with spares)
     - make_signoff.rst, speed_grade.rst
   * - class counter correction, attempts 19 to 24
     - 84e395b with each attempt's files
     - layout's extraction at SS (func)
     - -26.7, -25.2, -18.8, +7.1, +17.4, +17.9 (top)
     - 
     - +12.1, +12.2, +11.5, +12.3, +12.4, +11.7 (top)
     - 0
     - 0 (router)
     - 
     - speed_grade.rst
   * - make signoff, clean checkout, to its end: release 1.5.1; then the release run of the top on its build
     - 3359aab
     - slice SIGNOFF PASS (29, goals 3 of 3); top SIGNOFF PASS (29, goals 5 of 5); every own check passed but the group arrival (open as listed); release run SIGNOFF PASS (30, record 26 of 26)
     - +40.1 (slice), +17.5 (top)
     - 0
     - +9.1 (slice), +9.8 (top)
     - 0
     - 0 (router), drc PASS
     - 1,712.9 (slice), 3,786.3 (top, own cells with spares)
     - make_signoff.rst
