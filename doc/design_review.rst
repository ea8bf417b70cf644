Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the hierarchy and the corners, the clock and power plans, and the design's own
hazards. Each fault found is listed with the fix that the specification
(doc/plan.rst) now carries and the test or run that covers it. Rows 13 to 16
come from a second reading of the plan. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the write-back four edges after the read and four banks by
       ``row[1:0]``, beat n reads the bank that beat n-4 writes, so every beat
       collides and the filter stalls every second cycle.
     - serious
     - The write-back reaches its memory five ``adv`` edges after the read
       (S5), so in a steady frame its bank is the read's minus one. The pending
       register drains and refills on one edge and is replaced by a later
       write-back to the same address.
     - ``workload`` (``frame_cycles`` at most 1,038); pipeline model
       (``make model``); ``resend`` and ``backpressure``
   * - 2
     - A collision stall that also stops the memories' clock can never drain
       the pending write, and the filter hangs.
     - serious
     - A collision never stops the pipeline. The beat waits in T0 and the
       slot becomes a bubble, whose edge writes the write-back or drains the
       pending write. Each memory has its own clock gate, enabled by its
       operation, BIST or reset. ``adv`` stays high while the pending write is
       full.
     - pipeline model (deadlock, lost write); ``backpressure`` (collisions
       with output stalls)
   * - 3
     - With T0 behind the ``adv`` gate the first beat after idle is never
       clocked in; a two-beat output skid buffer overflows because ``adv``
       acts two edges late.
     - serious
     - T0 and T3 run on the free-running clock with their own handshakes; T3
       is three beats deep and the room check counts the committed advances.
     - ``backpressure`` (random ``flt_ready``); ``workload`` (bursts after
       idle)
   * - 4
     - During reset ``adv`` is low, so gated flip-flops never see their
       synchronous reset; BIST with no traffic gets no memory clock.
     - serious
     - Root and memory gates are also enabled during core reset and BIST. A
       core reset discards the beats in flight and the pending write. BIST
       starts only after ``CTRL.hold`` and a drained pipeline.
     - ``reset_core`` (reset with the output stalled); ``bist``; four-state
       simulation after reset (``make bench-4state``)
   * - 5
     - A second compare pass made by freezing all stages doubles the latency at
       ``LANES`` below 8.
     - serious
     - The sequencer admits a beat every second slot, the pipeline advances
       every cycle and the lanes serve S2 and S2b in turn.
     - ``make bench-lanes4``
   * - 6
     - After ``apb_rst_n`` alone a toggle handshake falls out of step; after
       ``rst_n`` alone during a write ``apb_pready`` never rises.
     - serious
     - A four-phase handshake whose flip-flops on both sides are reset by
       either reset; ``rst_n`` synchronised into ``apb_clk`` ends accesses
       with ``apb_pslverr``; requests in flight at a reset are discarded; each
       reset lasts at least 50 ns.
     - ``reset_apb``, ``reset_core``, ``reset_both``
   * - 7
     - After a skipped frame a slot of frame f-5 still counts as support; a
       repeated frame supports itself.
     - moderate
     - The slot table keeps a frame number and valid bit per slot; only
       distances 1 to 4 are enabled.
     - ``frames``
   * - 8
     - A resend after the next frame's ``sof`` is compared with a different
       slot mask than its original.
     - moderate
     - Each window entry carries its original's mask.
     - ``resend`` (resends across ``sof``)
   * - 9
     - The class counters count an original and its resend, some in the
       wrong frame.
     - moderate
     - The counters keep the last eight output beats' counts, take the
       original's back on a resend, and count by the header's frame.
     - ``counters``
   * - 10
     - A resend flag for one pixel would rewrite the other seven lanes with
       empty echoes.
     - moderate
     - A resend repeats the whole beat; unchanged lanes give the same result.
     - ``resend`` (unchanged lanes)
   * - 11
     - Channel A's read bus crosses three macros, not two, and meets the M6
       straps over the macro column.
     - minor
     - M6 straps over the macro column take at most a third of its tracks.
     - floorplan check (``make check-floorplan``); global-route congestion
       map of the slice
   * - 12
     - A beat that lands in an empty T0 raises ``adv`` one edge later, so the
       latency is one cycle more than planned.
     - minor
     - The latency is counted with that cycle. The slice registers its inputs
       at the spine edge before the read, so the total is 11 cycles (12 at
       ``LANES`` below 8), within the 14 allowed.
     - ``workload`` (``latency_cycles``)
   * - 13
     - Frames 0 to 4, then every second frame: at frame 18 (header 2) slot 1
       still holds frame 1 and lies at distance 1 after the 4-bit wrap, so
       17-frame-old data give support.
     - serious
     - At every ``sof`` an entry whose distance is not 1 to 4 becomes invalid
       and stays so until a complete frame writes its slot.
     - ``frames`` (every second frame past the wrap)
   * - 14
     - A core reset in mid-frame, followed by the rest of that frame without
       ``sof``, leaves a slot marked complete that holds some pixels of an
       older frame.
     - serious
     - An entry becomes valid only after 1,024 original beats of its frame
       since ``sof`` with no reset between; a beat outside the frame in
       progress makes its slot invalid.
     - ``frames`` (reset in mid-frame)
   * - 15
     - The rule from support to class, the class codes and the use of the
       stored support count were not stated, so the model could only copy the
       RTL.
     - serious
     - The specification gives the class table (codes 0 to 3), the support
       count and the hold rule that uses the stored support.
     - every run compares each class with the reference model
   * - 16
     - A frame's counts were latched only eight beats into the next frame,
       so they were missing while the laser is dark.
     - moderate
     - Counts are latched when the frame's last beat leaves T2; a later
       resend of that frame corrects the latched counts.
     - ``counters`` (read after the last beat with no later beats)

Count snapshot (release 1.1)
----------------------------

The change of release 1.1 was reviewed in the same way, against the released
specification, RTL and layout, before it was made. Its runs are those of the
ECO's bench (interface, Class counts) and of its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The clock leaf nearest the counter and APB registers belongs to the
       sequencer's gated subtree, so snapshot flip-flops placed on it keep the
       previous frame's counts once the pipeline has drained and ``adv`` is
       low. The nearest scan flip-flop is on ``apb_clk`` in chain 39.
     - serious
     - The new flip-flops take only leaves that reach ``clk`` through
       buffers and inverters with no clock gate, and join a chain whose flop
       is clocked from ``clk``.
     - the ECO's equiv, rtl and crossings checks; its gatesim on the final
       netlist; ``scan-test`` through every chain on the ECO's layout
   * - 18
     - Loading a released leaf makes all its old sinks later, about 8 ps at FF
       for 45 pins on one BUFx10, against the 10 ps hold margin of paths
       whose nets the ECO does not touch.
     - serious
     - At most four new flip-flops on each of 14 ungated leaves, and timing
       repair of the whole top after the patch, not only of the touched nets.
     - the ECO's whole sign-off (slack); ``flat-timing`` on the ECO's
       layout; ``make eco-leaf-hold``, hold by leaf against release 1.0
   * - 19
     - A second reader's ``FRAME_STATUS`` read between a driver's reads
       replaces the snapshot, and a core reset between them gives counts of 0,
       in both cases without a sign to the driver.
     - serious
     - An update number, stepped at every latch and correction, is returned
       by ``FRAME_STATUS`` and, from the snapshot, by every count register. It
       is 0 only from a core reset to the first latch, so a reset between the
       reads never gives matching numbers.
     - ``snapshot_readers`` (second reader); ``snapshot_resets`` (core reset
       between the reads); ``update_wrap`` (15 to 1)
   * - 20
     - A driver written for 1.0 reads the counts before ``FRAME_STATUS`` and,
       on 1.1, gets the previous read's snapshot with nothing to tell it that
       it runs on another release.
     - moderate
     - ``ID`` becomes 0x5443_4602, and the interface gives the read order and
       the outcome of the 1.0 order.
     - ``snapshot_resets`` (``ID``); ``snapshot_readers`` (counts first)
   * - 21
     - A latch before the ``FRAME_STATUS`` read or after the last count read
       gives the same values on 1.0 and 1.1, so such runs cannot fail on 1.0;
       and a read at 0x015 could take a snapshot if the copy decoded the word
       address alone.
     - moderate
     - Those two positions stay as controls. The snapshot is taken only by a
       read that the ``clk`` side serves as mapped, which a misaligned
       address is not. Runs for a read at 0x015, a write to ``FRAME_STATUS``,
       ``rst_n`` alone between the reads and ``apb_rst_n`` alone after the
       ``clk`` side served a ``FRAME_STATUS`` read.
     - ``snapshot_latch`` and ``snapshot_resend`` (every position);
       ``snapshot_readers``; ``snapshot_resets``; every new check but the
       controls fails on the release 1.0 RTL (the ECO's run record)


Top revision (release 1.2)
--------------------------

The plan of the top revision was reviewed in the same way, against the
specification, the top's run records, layout scripts, constraints and RTL
widths, before the work started. Its runs are those of the revision's layout
and sign-off configuration (specification, Top revision).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The first targets (20,000 cells, 3,200 um2) assumed that moving the
       boundary registers removes the long wires. The move shortens no wire,
       and the repair record puts 4,579 buffers on long wires against 1,675
       crosstalk cures, 975 fanout, 1,069 timing and 826 port buffers, so
       even with every long-wire buffer gone the top holds 20,727 cells.
     - serious
     - The targets follow the groups that the move acts on: long-wire buffers
       of both repairs at most 2,300 with the planned repeaters counted, at
       most 22,500 cells without the spares, and cell area with the spares no
       more than release 1.1's. The crosstalk repair stays on.
     - ``make release-groups`` and ``make revision-groups`` (the top repair
       groups on both routed tops, in the revision's run record)
   * - 23
     - A spare flip-flop with its inputs tied breaks its chain, and a
       dont-touch flip-flop is skipped by the tree builder, so it never reaches
       an ungated leaf.
     - serious
     - D tied, SE on ``scan_en``, SI and QN stitched into a ``clk`` chain and
       CLK on ``clk``; inserted before stitching, free through the tree and
       dont-touch from the cts stage on. Only spare gates and buffers have
       tied inputs and open outputs.
     - ``scan-test`` with the spare flops in the chains; sign-off structure
       and equiv; ``make revision-spares`` (each spare flop's leaf and clock
       path, with its self-test)
   * - 24
     - Sized from the 1.1 patch's cell classes with two- to four-input gates
       only, the spares cannot take that patch: 51 of its other gates have
       five to eight inputs, and it needed 159 repair buffers against 50.
     - serious
     - Two clusters (north and south), each with 60 flip-flops, 460 gates of
       which about 15% are five- to eight-input AO and OA cells, 160 buffers
       and tie cells.
     - ``make revision-spares`` (spare map); ``make revision-spare-dry-map``
       (the 1.1 patch mapped onto the north cluster)
   * - 25
     - The plan gave 58 lane bits and 68 merge bits a slice, and no place to
       the shared T2 bits, against 56 and 66 in the RTL.
     - moderate
     - The row groups are found by ``LANE_IN_BITS`` and ``LANE_OUT_BITS`` of
       the RTL package and by tracing each slice pin to its flip-flop; the
       shared T2 bits stay at the south end.
     - ``make check-floorplan-revision`` and its self-test, which moves one
       lane flip-flop of slice 2 into another row
   * - 26
     - Repeaters left free are removed or rebuffered by the three repair
       stages, and the route stage's repair adds buffers beside them.
     - minor
     - The repeaters are placed by a stage of their own, and they and the
       nets between them are dont-touch. They are counted in the long-wire
       target.
     - ``make revision-groups`` (planned repeaters by group on the routed
       top against the repeater stage's plan)
   * - 27
     - Spare flip-flops on running leaves draw clock power: the 1.1 change's
       53 flip-flops added 0.12 mW of idle power, so 120 spare flip-flops add
       about 0.3 mW.
     - minor
     - The power target reads "no higher with the spares", and the spares'
       share is shown apart.
     - ``make revision-top-power`` (the top's own power at the workload and
       in the idle window, with the spares' instance powers summed apart)

Metal-only change (release 1.3)
--------------------------------

The plan of the metal-only change was reviewed in the same way, against the
specification, release 1.2's layout and its run records, before the work
started. Its runs are those of the change's layout, bench and sign-off
configuration (specification, Metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The plan froze M1 and the supply layers and then "every other layer
       that the change leaves unchanged", which is known only after the
       route. A reconnection from the north cluster to logic 80 um away
       climbs to M4 and M5 beside the planned repeaters; V3 to M5 then drop
       out of the list, the frozen check passes, and the change costs eight
       masks where four would do.
     - serious
     - The layers that the change may use are fixed before the route: V1, M2,
       V2 and M3. Every other layer is in the frozen table from the start, and
       the number of changed masks (at most four) is a target.
     - sign-off ``frozen`` with the fixed list; ``make change-masks`` (an XOR
       of every layer of the two GDS files) and its self-test, which adds one
       M4 shape
   * - 29
     - "No worse than release 1.2 by more than 1 ps" accepts a flat hold of
       +7.89 ps, under the +8 ps that the top is held to, and release 1.2's
       flat setup (+10.48 ps) already misses its own +15 ps.
     - moderate
     - Flat hold at least +8 ps, flat setup at least +10 ps and skew at most
       50 ps on the change's layout; the +15 ps stays listed as missed by the
       base.
     - ``make change-flat-timing``
   * - 30
     - The plan put the class counters at the south end, while release 1.2
       placed them at the north end and ``miss_count`` lives in the APB
       register block. A bit 0 gate taken from the wrong cluster puts two
       unbuffered legs of about 380 um, driven by x1 cells, into a 943 ps
       path, and moving the sinks of a buffered net to a new driver drops the
       repair buffers that carried it.
     - serious
     - ``miss_count``, the read decode and the read-data register are found
       by query in release 1.2's database before the spares are chosen, the
       spares come from the nearest cluster, and a buffered net whose source
       changes keeps its tree behind its moved root.
     - ``make change-spares`` (each taken spare's distance to the cells on its
       nets) and its self-test; sign-off ``slack`` and ``electrical`` on the
       change's layout
   * - 31
     - "A miss at that edge makes the new count 1" ties the outcome to an
       internal ``clk`` edge that moves by a cycle with the synchroniser
       phase, so a bench that predicts the exact value fails one of the RTL
       and netlist runs, and one that tolerates it without a sum check cannot
       catch a lost miss. An APB reset during a read has the same problem.
     - serious
     - The interface states that every miss is counted exactly once, in the
       value of the served read or in the count after it, with the order free
       within a stated window. The bench checks that the returned values plus
       the final count equal the misses that it caused, allowing for the one
       read that an APB reset drops after the ``clk`` side served it.
     - the change's bench runs on the RTL (sign-off ``bench``) and on the
       final netlists (``make change-read-clear-netlist``, sign-off
       ``gatesim``); doc/testplan.rst, Metal-only change

Second top revision (release 1.4)
---------------------------------

The second revision's plan was reviewed against the requirements, the plan,
release 1.1's and 1.2's run records, the revision's layout scripts and
settings, the constraints, sign-off's timing rules, the RTL widths and the
kit's latch and cell views. Its rows are the items 28 to 33 of that review,
numbered on from the table above as 32 to 37.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - A later T0 clock for input setup lowers input hold slack one for one,
       and the inputs were short of hold already (601 buffers in release
       1.2). Sign-off's mean covers the top's own registers, the flat one 79%
       slice flip-flops, so an input padded against sign-off's mean can read
       under +8 ps in the flat timing.
     - serious
     - G_in and G_out take no offset. The input setup that the flat timing
       misses is found on the input nets (``pix_valid`` drives 930 enables),
       and the gap between the means is kept in hand on the data inputs in
       the layout's repairs, in the timing ECO's hold margin too.
     - ``make revision2-group-arrival`` (each group and both means at SS and
       FF) and its self-test; ``make revision2-flat-timing`` (flat hold at
       least +8 ps, on the inputs too)
   * - 33
     - Advancing G_merge by the S4 to T2 deficit moves hold onto T2 to T3,
       where the gated T2 leaves meet T3's free-running ones, and onto row 0's
       bits into the counters; a later G_out adds to it.
     - serious
     - G_out takes no offset, row 3 and the shared T2 bits take none and are
       padded on S4 to T2, and each other row's advance is held to its
       shortest T2 to T3 and T2 to counter hold path on the trial tree (the
       plan's latency plan, which shows row 2's margin on both trees).
     - ``make revision2-row-hold`` and ``revision2-row-hold-cts`` (hold at FF
       by row on the trial tree and on the routed top, in the revision's run
       record)
   * - 34
     - The DLL latch is open while its clock is low. Clocked from the later
       capture leaf it is still open when the earlier launch edge comes, and
       the new bit races through in shift at FF. Chains ordered from later to
       earlier groups start on late registers and end on G_merge, whose
       advance breaks ``scan_out`` hold and the port registers' 47 ps bound.
     - serious
     - Each latch is clocked from the launching flop's leaf and stands beside
       it; every chain starts and ends on a G_ctl flop near its ports.
     - ``scan-test`` on the reordered netlist (the tracer checks each latch's
       clock net against its launching flop's); sign-off ``slack`` and
       ``clocks`` in shift; the latch list in the revision's run record
   * - 35
     - Swapping about 40 AND and OR spares for NAND2, NOR2, XOR2 and XNOR2
       leaves the 1.1 change without room, since its mapping used every AND,
       OR, AND-OR and OR-AND spare, and a NAND or NOR stands in for an AND or
       OR only with an inverter.
     - serious
     - The new gates are added to release 1.2's mix.
     - ``make revision2-spare-dry-map``; ``make revision2-spares``
   * - 36
     - Release 1.2's 28,258 cells hold about 18,000 that no sub-target
       touches, and caps of 1,800 hold cells, 2,200 cures and 1,000 long-tree
       buffers, with cures on long trees counted twice, allow more than the
       22,500 ceiling before the offset cells and latches.
     - serious
     - Caps of 1,500 hold cells, 2,200 cures counted once, 500 other long-tree
       buffers and 250 offset cells and latches, whose sum with the rest at
       release 1.2's counts fits the ceiling (the plan's cell and area
       budget).
     - ``make revision2-groups`` (every repair cell in one class on the routed
       top); the revision's run record, which splits the route stage's cures
       from the other long-tree buffers
   * - 37
     - Lesser points: skew across the hierarchy with the offsets in, the
       tree's bound within a group, offsets built by clock cells and not by
       hold cells, arrivals reported after each repair step, no chain ending
       on a synchronizer's first stage, spare flip-flops keeping their chains,
       and margin under the cure's limit on M5 stages.
     - minor
     - Taken into the plan: the tree builds the offsets below the T2 gate and
       the bounds stay; the report runs on the routed top, which follows every
       repair step; the stitch and order keep ends off first stages and the
       spares in their chains; the repeaters behind data inputs are BUFx6f.
     - ``make revision2-group-arrival`` and ``make revision2-flat-timing``
       (skew at most 100 ps); ``make revision2-spares``; ``scan-test``

Speed grade at 1.2 GHz (release 1.5)
-------------------------------------

The speed grade's plan and its draft limits were reviewed against the
requirements, the plan, the locked limits, the constraints, the sequencer,
output, input, slice, window and forward RTL, the locked bench's latency and
frame checks, the interface's stream and reset sections and release 1.4's run
records. Its rows are the items 34 to 38 of that review, numbered on from the
table above as 38 to 42.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - A pipeline register on the spine or in T0 and T3 breaks the bench's
       latency of 11 cycles from an empty filter and its frame of at most
       1,035 cycles at eight lanes (12 and 1,036 with one register; 15 and
       1,039 with one in each named place).
     - serious
     - The grade keeps release 1.3's cycle behaviour at every port: no
       pipeline register is added, and the grade changes only the layout, the
       synthesis margin and the clock plan. The scan port registers sit on the
       scan paths alone, which func and bist do not use.
     - the bench at 833 ps on the RTL (sign-off ``bench``, figures
       ``bench_latency_cycles`` 11 and ``bench_frame_cycles`` 1,035) and on
       the final netlists (sign-off ``gatesim``, ``make
       grade-revision2-read-clear-netlist``)
   * - 39
     - A free-running register between T2 and the three-entry T3 buffer holds
       a fourth beat at full rate, so ``adv`` drops; a four-entry T3 wraps the
       2-bit count and loses a beat under backpressure.
     - serious
     - Covered by row 38: no register is added before T3.
     - the bench's full-rate and backpressure runs at 833 ps (sign-off
       ``bench``)
   * - 40
     - Port budgets scaled with the period (376 and 336 ps) relax the
       requirements' 425 and 380 ps, which the depth engine and the packer
       set; the die would leave 49 ps too little inside for an input and 44
       ps for an output.
     - serious
     - The grade's limits keep 425 ps (minimum 20 ps) and 380 ps in func and
       bist; only the period changes (the grade's constraints of the top).
     - sign-off ``sdc`` and ``slack`` on the grade's top against its locked
       limits
   * - 41
     - The ``*`` port entry binds ``scan_in`` and ``scan_out``, whose nets run
       over planned repeaters across the die to and from the slices; at 833
       ps with the same budgets such a path fails by about 74 ps, and sizing
       or SLVT spent on it counts against the grade's SLVT and power.
     - serious
     - Each of the 32 chains through the slices is registered at both of its
       scan ports by a scan flip-flop of its own chain, clocked ahead of every
       clock gate (the plan's scan port registers), so the long scan nets run
       from register to register over a whole period.
     - sign-off ``slack`` in func and bist (the scan ports leave the worst
       paths); ``scan-test`` through every chain with its new length;
       sign-off's ``equiv`` and ``rtl`` with the slices' scan inputs held at
       0 beside ``scan_en`` and ``test_mode``, and the grade's own
       equivalence proof (``make grade-speed-equiv``)
   * - 42
     - The cross-check against the 1.06 GHz limits fails by construction with
       scaled budgets. Lesser points: the port-register bound is 41.6 ps; the
       order-free window of a ``RESEND_MISS`` read is given in ``clk`` edges
       after ``apb_penable``, and the ratio of the two clocks changes.
     - minor
     - With the budgets in ps no separate run is needed: every budget is the
       same, so the grade also meets the 1.06 GHz grade with 110 ps more
       setup. The grade's clocks check holds the port registers to 41.6 ps.
       The window stays in ``clk`` edges (the interface's Registers section);
       the read-clear runs at 833 ps decide it.
     - sign-off ``clocks``; the read-clear runs of the bench at 833 ps
       (sign-off ``bench``): the APB reset sweep of a ``RESEND_MISS`` read
       failed at 833 ps with its 66 steps of ``clk``, a listed miss of the
       grade's run record, and spans the same 62 ns at every period in the
       grade's bench
