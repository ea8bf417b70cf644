Temporal consistency filter: test plan
======================================

This plan describes the bench of release 1.1, which is the bench of release 1.0
with the ECO's bench patch applied (`Count snapshot`_). The testbench
``tcf_tb`` holds one ``tcf`` as ``dut`` and reaches it through
its ports only. It drives ``clk`` at 943 ps and ``apb_clk`` at 10 ns, its first
rising edge at 3.3 ns, so that the phase between the two clocks drifts through
every value in the course of a run. A stimulus source sends frames of a scene
whose ranges mostly repeat from frame to frame, with drifting, noisy,
flickering, swapped, extreme and edge pixels, and puts noise on ``pix_data``
between beats. A second process sets ``flt_ready`` (always high, random with a
given share, runs of high and low, or low), and an APB master serves one
access at a time.

A reference model predicts the output beat of every accepted beat, the slot
table, the resend window and the stream registers (``RESEND_MISS``,
``FRAME_STATUS`` and the three counts). It treats every memory word as unknown
until the filter writes it, so a beat whose mask reaches an unknown slot is
reported by the model itself. The memory models of the macros carry a stuck-bit
hook, which the BIST runs use.

A run is chosen by ``+test=NAME`` and ``+seed=N`` (1 by default). Several
tests may be chained in one run, separated by commas. They then run in that
order in one simulation, with the settings returned to their defaults between
them, and ``reset_random`` must come first. Every failed check prints a line
that begins with ``BENCH FAIL``, with the time and the ``clk`` cycle. The run
stops after 20 failures (``+fail_limit=N`` sets another number) or at the
watchdog (400 us, or ``+watchdog_ns=T``), and
its last line is either ``BENCH PASS`` or ``BENCH FAIL: N errors``.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - port or register
     - check
   * - ``flt_data``
     - each output beat equals the model's, in the order of acceptance; a
       resend with unchanged lanes equals its original's output
   * - latency
     - 11 cycles from an empty filter, 11 in a stream without contention, 14 at
       most
   * - frame
     - at most 1,035 cycles from first input to last output in a full-rate
       stream
   * - ``flt_valid``, ``flt_data``
     - held until the beat moves; ``flt_data`` held while ``flt_valid`` is low
   * - ``pix_ready``
     - low while ``CTRL.hold`` is set or BIST runs; high with the filter empty;
       never low in a full-rate stream once it has started
   * - ``pix_ready``, ``flt_valid``
     - never unknown once the core reset has acted; low in the reset window of
       `Reset timing`_
   * - beat at a release
     - a beat offered when ``rst_n`` rises is taken by the fourth ``clk`` edge
   * - ``apb_pready``
     - high only in an access phase, after at least three access cycles
       unless a core reset meets the access; low in an APB reset from its
       fourth ``apb_clk`` edge
   * - ``apb_prdata``
     - 0 on a read that ends with ``apb_pslverr``, never unknown on one that
       does not
   * - stream registers
     - after every completed frame (in the runs that ask for it) and on
       request, ``FRAME_STATUS`` with its update number and ``RESEND_MISS``
       equal the model's value at some point of the access, and each count
       register equals the snapshot that the last ``FRAME_STATUS`` read took

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond those of every run
   * - ``workload``
     - one frame of random lanes, eight frames of the scene at full rate, then
       a frame in bursts after idle stretches
     - latency and frame length (``FIGURE frame_cycles`` and
       ``latency_cycles``); every class and the hysteresis reached
   * - ``resend``
     - seven frames with resends at distances 1 to 10, with unchanged and
       changed lanes, and second resends of one pixel
     - a hit at every distance from 1 to 8 and a miss; the counters corrected
   * - ``resend_held``
     - seven frames in which pixel 300 of every slice keeps its ranges for
       five frames and then moves twice by 120 cm (less than the window), and
       an unchanged resend of it four beats later in the last frame
     - the resend takes the oldest forwarded word that it can pick, with the
       newest slot established by a support of four, and is stable through
       the hysteresis like its original
   * - ``backpressure``, seeds 1 and 2
     - five frames with gaps, 5% resends, runs of resends into one bank, and
       ``flt_ready`` at 50%, 90%, 20% and in runs
     - the pending write filled, drained and superseded without loss;
       nothing lost under any stall
   * - ``frames``
     - frames repeated, skipped and wrapped past 16, half a frame, a core
       reset in mid-frame followed by the rest without ``sof``, and a stray
       original right behind an ``sof`` beat
     - the slot table's expiry and invalidation; resends across the reset
   * - ``counters``
     - six frames with resends in the last beats of a frame and after it
     - the latched counts, their correction by resends, and counts read after
       the last beat
   * - ``reset_core``
     - ``rst_n`` alone with the output stalled, and swept over 16 half
       ``apb_clk`` cycles of an access, with and without traffic
     - the access ends normally or with an error; registers at reset values;
       an access and a beat in the first cycle after the release
   * - ``reset_apb``
     - ``apb_rst_n`` alone swept over 18 and 14 half cycles of reads, writes
       to ``CTRL`` and ``WINDOW`` and ``RESEND_MISS`` clears
     - the master sees no end; ``WINDOW`` holds the old or the new value; the
       streams and counters go on; the first access is served without error
   * - ``reset_both``
     - both resets together over 14 half cycles of an access, then
       overlapping in either order
     - registers at reset values; the first access and beat after the release
   * - ``apb``
     - every register, read-only and reserved bits, unmapped and misaligned
       addresses, ``WINDOW`` changed between frames, ``RESEND_MISS`` cleared
       during misses, ``CTRL.hold`` with beats offered
     - the register map of the interface specification, section Registers
   * - ``bist``
     - BIST requested without and with ``CTRL.hold``, hold cleared during a
       run, a core reset in a run, a stuck bit in one macro and in all 32
     - ``STATUS`` and ``BIST_FAIL`` (``FIGURE bist_macros``); no history
       after BIST; the core reset aborts a run
   * - ``bist_columns``
     - 128 BIST runs, each with a stuck bit in the same column of all 32
       macros, one run for each column
     - ``BIST_FAIL`` has all 32 bits set after every run, so every compare
       bit of every macro flags a failure
   * - ``idle``
     - 6,000 idle cycles between two frames
     - no transfer while idle; ``STATUS.idle`` (``FIGURE idle_start_ns`` and
       ``idle_end_ns`` give the power window)
   * - ``reset_min``
     - each reset alone, both together and both 20 ns apart, every pulse
       exactly 50 ns, in traffic and over an access; an access inside a core
       reset; an access held through an APB reset; an APB reset in a
       full-rate stream
     - the reset cases below marked for this run
   * - ``reset_cycles``
     - one access per step with the reset asserted one ``clk`` period later at
       each of 90 steps: ``apb_rst_n`` over ``WINDOW`` writes without traffic,
       ``rst_n`` over reads and ``CTRL`` writes in traffic, and both together
       at every third step; every pulse exactly 50 ns
     - the outcome of the access at each step, the first access and beat
       after each release, and the registers
   * - ``reset_random``, seeds 1 to 3
     - a start from random flip-flops and memories; the power-on resets
       exactly 50 ns, both together (seed 3) or each alone while the other
       domain keeps its start state (seed 1 core first, seed 2 APB first);
       stray beats that reach every slot of the table; six frames with
       resends
     - ports, registers and the model's outputs after a reset from a random
       state

Count snapshot
--------------

From release 1.1 the count registers show a snapshot that a ``FRAME_STATUS``
read takes, and ``FRAME_STATUS`` and every count register carry the update
number of the latched counts in bits 19 to 16 (interface, Class counts). The
model steps its update number at every latch and at every correction of the
latched counts. The APB master follows the snapshot. After a ``FRAME_STATUS``
read that ends without an error it holds the model states of the access that
show the value read, a read cut by the APB reset adds every state of its
access, and a core reset leaves the reset state. Every count read of every run
is judged against these states, first without the update number and then
whole, so that a wrong number is reported by itself.

The snapshot runs begin with a core reset and four frames whose last beat has
one echo in each slice: a fixed range in slices 0, 3 and 6 (stable), a range
that differs in five frames in a row in slices 1, 4 and 7 (new), and one of two
ranges in turn in slices 2 and 5 (transient). A resend of that beat with no
valid echo, or with its own lanes again, then corrects all three counts. Each
update is sent by itself, and the next read waits until its beat has left the
filter and 8 more cycles have passed. The model must show other counts and
another number after each update, so that every read shows which state it
took.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond those of every run
     - fails on release 1.0
   * - ``snapshot_latch``
     - a frame's last beat held back and sent before the ``FRAME_STATUS``
       read, between two of the four reads or after the last, one frame for
       each place; ``FRAME_STATUS`` read again at the end
     - the counts show the state that ``FRAME_STATUS`` saw, and the last
       ``FRAME_STATUS`` read shows the latch
     - every read on its update number, and the counts read after the latch
       in the three middle places on their value. The places before
       ``FRAME_STATUS`` and after ``COUNT_STABLE`` read the same counts on
       both releases and are controls.
   * - ``snapshot_resend``
     - as ``snapshot_latch`` with a resend of the latched frame's last beat,
       then 16 resends queued one ``clk`` period later at each step from the
       setup phase of a ``FRAME_STATUS`` read
     - as ``snapshot_latch``; across the read the counts show the state that
       the read shows, and the steps reach both sides of the edge that serves
       it
     - as ``snapshot_latch``; in the steps across the read only the update
       numbers and the check of both sides, because without a number every
       state of the access matches
   * - ``snapshot_readers``
     - a second ``FRAME_STATUS`` read between a driver's ``FRAME_STATUS`` and
       count reads, with an update before and after it; a read at 0x015 and a
       write to ``FRAME_STATUS`` between the reads, each after an update; the
       counts read before ``FRAME_STATUS``, once after an update and once
       without
     - the driver's counts show the second reader's snapshot, and their
       number differs from the driver's; neither the misaligned read, which
       ends with ``apb_pslverr``, nor the write takes a snapshot; counts read
       first show the set of the ``FRAME_STATUS`` read before them, whose
       number differs from the next ``FRAME_STATUS`` read when an update came
       between
     - every count read after an update, every update number, and both
       comparisons that expect different numbers. The error of the misaligned
       read, the write without error and the comparison without an update
       behave as in release 1.0.
   * - ``snapshot_resets``
     - ``ID``; counts read after four frames with no ``FRAME_STATUS`` read
       since the core reset; ``rst_n`` alone between ``FRAME_STATUS`` and the
       counts, with four frames after it; ``apb_rst_n`` alone 5 ns and eight
       ``clk`` periods into the access phase of a ``FRAME_STATUS`` read, with
       an update before and after the read
     - ``ID`` reads 0x5443_4602; the counts read 0 with number 0 when no
       ``FRAME_STATUS`` read came since the core reset, and after the core
       reset their number differs from the ``FRAME_STATUS`` read before it;
       after the APB reset the counts show the cut read's state, not the read
       before it nor the update after it, and the master sees no end of the
       cut read
     - ``ID``, every count read, every update number and the comparisons of
       numbers. The cut read behaves as in release 1.0.
   * - ``update_wrap``
     - a core reset, four frames and 14 corrections of the last beat, every
       third with the classes of the resend before it; in the next frame a
       correction of the latched frame, a resend of the frame being counted, a
       resend that misses, and the latch
     - the number is 0 after the core reset, steps at every latch and every
       correction, goes from 15 to 1, and steps at a correction that keeps
       the counts; the resend of the counted frame and the miss leave it
     - every update number and the step from 15 to 1. The counts read the
       same on both releases, because no update comes between
       ``FRAME_STATUS`` and the counts.
   * - ``snapshot_full``
     - a core reset and six frames with every echo valid at fixed ranges, one
       echo left out in frames 1 and 5 and the ranges moved in frame 5; the
       counts of each frame read after the next frame has latched
     - counts of 16,384 and 16,383 in each class, so that every bit of each
       snapshot is set in some read
     - every count read and every update number

In the sign-off these runs are chained behind ``resend,resend_held``
(``snapshot_full``), ``frames`` (``snapshot_resend``), ``counters``
(``snapshot_latch``), ``reset_apb`` (``snapshot_resets``), ``apb``
(``snapshot_readers``) and ``idle`` (``update_wrap``), so the bench keeps
twelve runs. Each new test starts with a stream-register check, because the
check left running at the end of ``idle`` was otherwise cut off by the next
test's core reset.

Running the bench
-----------------

``make bench`` builds the bench and runs every entry of ``TB_RUNS`` (a test
name, with ``:SEED`` for another seed), ``TB_JOBS`` at a time, and passes a run
whose last line is ``BENCH PASS``. The tests named in ``TB_RANDOM_START``
start from the simulator's random initialization of every flip-flop and
memory, drawn from the run's seed; the others start from zeros.
``make bench-4state`` runs one test (``TB_4STATE_TEST``, ``apb`` by default) in
four states, from an unknown start. ``make bench-lanes4`` repeats the bench
with four compare lanes.

The sign-off's bench check runs the plusargs entries of the design file, at
most twelve. ``reset_random``, ``reset_both``, ``reset_min`` and
``reset_cycles`` therefore form one chained run there, from a random start with
seed 1. ``resend_held`` is chained behind ``resend``, and ``bist_columns``
behind ``bist`` with the watchdog at 800 us, because the 128 BIST runs take
about 330 us of simulated time. The twelve runs take about 7 s in all.

Reset timing
------------

The checks follow from the specification, section Clocks, resets and modes,
and the interface specification, section Resets. Each reset pin is synchronised
by two flip-flops into each domain, every flip-flop resets synchronously, and
``pix_ready``, ``flt_valid`` and ``apb_pready`` are registered. Edges are
counted from the first rising edge of the domain's clock that sees the pin's
new level.

.. list-table::
   :header-rows: 1

   * - event
     - rule
   * - ``rst_n`` falls
     - the synchronised reset rises at ``clk`` edge 2 and acts at edge 3;
       ``pix_ready`` and ``flt_valid`` are low from edge 4. A transfer at
       edge 3 or earlier belongs to the traffic before the reset and is
       discarded with it.
   * - ``rst_n`` rises
     - ``pix_ready`` and ``flt_valid`` stay low through ``clk`` edge 2; a beat
       offered from the release is taken at edge 3 or 4
   * - ``rst_n`` on the APB side
     - an access in flight ends within six ``apb_clk`` cycles of the
       assertion: two to reach that side, up to two for a setup phase to
       become an access phase, one for the registered answer and one to see
       it. An access that begins inside the reset ends with ``apb_pslverr``
       after at most two access cycles and has no effect.
   * - ``rst_n`` rises, APB side
     - an access may end with ``apb_pslverr`` only if its access phase is
       first seen within three ``apb_clk`` cycles of the release; one first
       seen at the fourth edge is served
   * - ``apb_rst_n`` falls
     - ``apb_pready`` is low from ``apb_clk`` edge 4 until the release, also
       with an access held through the reset. The master is reset with the
       interface and sees no end of its access.
   * - ``apb_rst_n`` rises
     - an access that begins in the first cycle ends without an error
   * - write cut by ``apb_rst_n``
     - discarded if its access phase was never seen, kept if the access had
       ended; if it is kept for one assertion time, it is kept for every later
       one
   * - minimum length
     - each pulse is exactly 50 ns between fall and rise, both at least 40 ps
       from a rising edge of either clock, so it covers five ``apb_clk`` edges
       and 53 ``clk`` edges whatever its phase

Reset cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - checked
     - runs
   * - ``rst_n`` alone
     - ports in and after the reset, every register at its reset value, model
       outputs after the reset
     - ``reset_core``, ``reset_min``, ``reset_cycles``, ``frames``, ``bist``
   * - ``apb_rst_n`` alone
     - the core, its registers and the streams untouched; the APB port quiet
     - ``reset_apb``, ``reset_min``, ``reset_cycles``
   * - ``rst_n`` in mid-traffic, pixel stream flowing
     - beats in flight discarded, nothing else lost; traffic with random and
       stalled ``flt_ready``
     - ``reset_core``, ``reset_min``, ``reset_cycles``
   * - ``rst_n`` with an APB transfer in flight
     - the access ends normally or with ``apb_pslverr`` within six
       ``apb_clk`` cycles; a ``CTRL.hold`` write has no effect after the reset
     - ``reset_core``, ``reset_min``, ``reset_cycles``
   * - ``apb_rst_n`` in mid-traffic, pixel stream flowing
     - a full-rate stream keeps one beat per cycle and 11 cycles of latency;
       ``WINDOW`` and the counters keep their values
     - ``reset_min`` (full rate), ``reset_apb`` (random ``flt_ready``)
   * - ``apb_rst_n`` with an APB transfer in flight
     - the master sees no end; a write takes effect or not as in
       `Reset timing`_; an access held through the reset gets no answer
     - ``reset_apb``, ``reset_min``, ``reset_cycles``
   * - beat in the first ``clk`` cycle after ``rst_n``
     - taken at the third or fourth ``clk`` edge after the release
     - every run with a core reset; offered on purpose in ``reset_min``,
       ``reset_cycles`` and ``reset_random``
   * - APB transfer in the first ``apb_clk`` cycle after ``apb_rst_n``
     - setup phase starts at the release; served without error and with the
       kept register value
     - ``reset_apb``, ``reset_min``, ``reset_cycles``, ``reset_random``
   * - APB transfer in the first cycle after ``rst_n``
     - an error only within three ``apb_clk`` cycles; an access first seen at
       the fourth edge is served
     - ``reset_core``, ``reset_min``, ``reset_cycles``
   * - access inside ``rst_n``
     - ends at once with ``apb_pslverr`` and has no effect
     - ``reset_min``
   * - each reset at exactly 50 ns
     - as for the reset alone
     - ``reset_min``, ``reset_cycles``, ``reset_random``
   * - both together at exactly 50 ns
     - the first access and beat after the release, registers at reset values
     - ``reset_min``, ``reset_cycles``, ``reset_random`` (seed 3)
   * - both overlapping, each exactly 50 ns
     - as for both together
     - ``reset_min`` (20 ns apart, either order); ``reset_both`` (longer)
   * - random start, both resets together
     - ports quiet from the fourth edge of each reset; registers at reset
       values; stray beats that reach every slot find no history; six frames
       against the model
     - ``reset_random`` (seed 3)
   * - random start, each reset alone
     - as above, with the other domain in its start state until its own reset
     - ``reset_random`` (seeds 1 and 2; seed 1 in the sign-off's chained run)
   * - random start, unknown values
     - no control output unknown after the first reset
     - ``make bench-4state`` with ``TB_4STATE_TEST=reset_random``
   * - reset in each ``apb_clk`` cycle of a transfer
     - 90 steps of one ``clk`` period cover 8.5 ``apb_clk`` cycles from the
       setup phase to the return of the acknowledge; also half-cycle steps
       with longer pulses
     - ``reset_cycles`` (both resets alone and together); ``reset_core``,
       ``reset_apb``, ``reset_both``
   * - reset in each ``clk`` cycle of the request and acknowledge
       synchronisers
     - one step per ``clk`` period across the request's two stages, the
       acknowledge and its return, for ``rst_n`` and ``apb_rst_n``
     - ``reset_cycles``

Limits and known misses
-----------------------

No reset case fails.

The simulator resolves every synchroniser at the first edge that sees its
input, so the extra period of uncertainty of a real synchroniser is not
modelled. The steps of ``reset_cycles`` move the assertion by one ``clk``
period, so each resolution edge is reached, but never both outcomes of one
edge.

A random start reaches a state fault only in the draws that set that state,
and the random cycles before a power-on reset acts can clear it. A slot table
taken out of the reset, for example, was found in 9 of 30 draws of
``reset_random`` and never from a zero start.

``flt_data`` is undefined from a core reset until the first beat moves and is
not checked there.

The bench cannot see the edge at which the ``clk`` side serves a read.
``snapshot_resend`` moves a resend across it in steps of one ``clk`` period
(10 steps land before it and 6 after), and ``snapshot_resets`` takes from the
handshake's timing that the read cut by the APB reset had been served; the
counts read after it show that read's state, which confirms it. The update
number repeats every 15 updates, so a set read over more than 15 updates can
match by chance; no run reads so slowly.

Checks seen to fail
-------------------

The bench of release 1.1 was built against the release 1.0 RTL, and each
snapshot run was run alone with ``+fail_limit=500``. Every check that the
table of `Count snapshot`_ marks as failing on release 1.0 failed there, and
the controls passed.

.. list-table::
   :header-rows: 1

   * - run
     - failed checks on release 1.0
     - for example
   * - ``snapshot_latch``
     - 25
     - ``latch between FRAME_STATUS and COUNT_NEW: register 0x018 read 0x515,
       expected 0x504e6``
   * - ``snapshot_resend``
     - 90
     - the update numbers of the steps across the read, and the check of both
       sides
   * - ``snapshot_readers``
     - 20
     - ``misaligned read: register 0x018 read 0x533, expected 0x60536``
   * - ``snapshot_resets``
     - 19
     - ``register 0x000 read 0x54434601, expected 0x54434602``; ``no
       FRAME_STATUS read since the core reset: register 0x018 read 0x536,
       expected 0x0``
   * - ``update_wrap``
     - 68
     - ``the update number did not go from 15 to 1``
   * - ``snapshot_full``
     - 24
     - the counts read after the next frame's latch

The reset checks of release 1.0 below were each run once on a variant of one
RTL file or of the bench, built outside the tree, and failed there.


.. list-table::
   :header-rows: 1

   * - check
     - variant
     - run
   * - ``pix_ready`` low from ``clk`` edge 4 of ``rst_n``; beat taken by
       edge 4 after the release
     - the input stage reset one cycle late
     - ``reset_min``
   * - ``pix_ready`` and ``flt_valid`` low through edge 2 after the release
     - the bench's window widened to edge 4
     - ``reset_min``
   * - ``apb_pready`` low in the APB reset
     - the APB side and its handshake without ``apb_rst_n``
     - ``reset_min``
   * - access served at the fourth ``apb_clk`` edge after ``rst_n``
     - the core reset held two more ``apb_clk`` cycles on the APB side
     - ``reset_min``
   * - access in flight or inside ``rst_n`` ends at once
     - no error answer during a core reset
     - ``reset_min``
   * - registers and ``WINDOW`` kept through ``apb_rst_n``
     - the register file also reset by ``apb_rst_n``
     - ``reset_min``, ``reset_cycles``
   * - a write whose access phase was never seen is discarded
     - the request raised in the setup phase
     - ``reset_cycles``
   * - outcome of a cut write does not go back
     - the bench's expected outcome of the first step reversed
     - ``reset_cycles``
   * - the stream untouched by ``apb_rst_n``
     - ``pix_ready`` held low by the APB reset
     - ``reset_min``
   * - a core reset clears the request of the handshake
     - the APB side's request not reset by ``rst_n``
     - ``reset_min``, ``reset_cycles``
   * - no history after a reset from a random start
     - the slot table not reset
     - ``reset_random``

Top revision
------------

Release 1.2 changes the top's layout alone, so the bench and its runs are
release 1.1's, run on the revision's final netlists by ``gatesim`` in its
sign-off and by the own checks (``make revision-CHECK``). The layout's own
checks of the revision are these:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail
   * - ``make check-floorplan-revision``
     - on the placed and the routed top: each slice's lane and merge bits,
       found by the RTL package's widths and names, inside the box beside
       that slice's pins; the counters and the shared T2 bits in their end
       boxes; every spare in its cluster and each cluster's mix; repeaters in
       the gap between the slice columns and clear of every slice; the signal
       layers and the pin layer. It reports the repeaters' wire by layer.
     - its self-test moves one lane flip-flop of slice 2 into slice 1's row
       and one south spare out of its cluster, and passes only when exactly
       those two faults are reported
   * - ``make revision-spares``
     - every spare by cluster and master; each spare flip-flop's leaf and
       clock path up to ``clk`` with no clock gate, SE on ``scan_en``, D on
       a tie, SI driven and QN used; every spare dont-touch
     - its self-test moves one spare flip-flop's CLK onto the output of
       ``u_output.u_t2_gate`` and clears another spare's dont-touch, and
       passes only when exactly those two faults are reported
   * - ``make revision-scan-test``
     - the shift run through all 40 chains of the revision's netlists, the
       120 spare flip-flops included
     - the slice's cut-chain self-test (``scan-test-selftest``)
   * - ``make revision-groups``
     - the top repair groups (no limit, a record)
     -
   * - ``make revision-top-power``
     - the top's own standard-cell power at the workload and in the idle
       window, with the spares apart (no limit, a record)
     -

The floorplan check and its self-test also run in CI on the placed top.

Metal-only change
-----------------

Release 1.3 changes ``RESEND_MISS`` and ``ID`` (interface specification,
Registers). The bench change is a patch on the locked bench and the count
snapshot's bench patch. It changes only the expectations that the
specification moves: every read of ``RESEND_MISS``, those of the existing
stream and snapshot checks included, moves the model's clear point to the
read's serving edge, and a write to it is expected to be ignored. A read whose
miss lies in the order-free window (``MISS_WINDOW``; interface specification,
Registers) is not predicted exactly; the sum
check holds instead: the returned values plus the misses lost at 0xFFFF equal
the model's misses since the core reset, less what one read cut by an APB
reset may drop. That bound is the model's count four ``clk`` edges after the
bench sees the cut, since the ``clk`` side can still serve the read up to the
third edge after ``apb_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``miss_steady``
     - 800 misses, one every other beat with random gaps, under back-to-back
       reads (at least 25): each read against the states of its access, the
       window and the sum
   * - ``miss_phase``
     - one miss a read, moved one ``clk`` cycle a step from 9 before to 18
       after ``apb_penable`` rises, alone and inside a stream, six passes: the
       exact value outside the window, value plus the next read equal to 1,
       and both outcomes seen inside the window
   * - ``miss_write``
     - three writes to 0x010 end without an error and leave the count; the
       next read returns it and the one after it returns 0
   * - ``miss_error``
     - reads and writes at 0x011, 0x012, 0x013, 0x410, 0x810, 0xC10 and 0x028
       end with ``apb_pslverr``; the count is returned whole afterwards
   * - ``miss_resets``
     - a core reset swept over a read (an error with data 0, or the count
       returned), then 0 after the release and 2 after two misses; an APB
       reset swept over a read one ``clk`` period a step (the count kept,
       dropped or returned, in that order), and one cut during misses, each
       followed by the sum check
   * - ``id``
     - ``ID`` reads 0x5443_4603
   * - ``miss_full``
     - 65,540 misses: the read returns 0xFFFF, the next read 0, five misses
       counted as lost, then three more and the sum check

The runs join the design file's existing entries, since sign-off takes at
most twelve. Each fails on release 1.2's RTL, and a scratch copy of the APB
block with five faults of its own (no ``mapped`` term in the read clear, the
miss at the serving edge lost or counted twice, a saturated count not
cleared, a write that also clears) fails the runs named for each. The
sign-off mutants on the change's RTL caught 29 of 30 and 18 of 20. None fell
in the changed lines. The three survivors (31, 99 and 104: ``fetch_valid``
of slice 1, ``writing_back[3]`` and a bank's ``write[0]`` stuck at 1, in the
slice's RTL) are those of release 1.2's sign-off.

The change's own checks on its layout:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail
   * - ``make change-read-clear-netlist``
     - ``id``, ``miss_write``, ``miss_error``, ``miss_steady``,
       ``miss_phase`` and ``miss_resets`` on the final netlists of both
       levels
     - the same runs on release 1.2's final netlists fail (``ID`` reads
       0x5443_4602, a write clears)
   * - ``make change-equiv``
     - the final top proved equal to the patched RTL, the slices compared at
       their pins, ``scan_en`` and ``test_mode`` at 0
     - its self-test proves release 1.2's final top against the same RTL and
       passes only when that is not equal
   * - ``make change-masks``
     - the masks that differ from release 1.2's GDS, by an XOR of every layer,
       are V1, M2, V2 and M3 at most
     - its self-test adds one M4 rectangle to a copy of the change's GDS and
       passes only when M4 is reported
   * - ``make change-spares``
     - each taken spare from the north cluster, with no input on a tie net
       and no cell on its nets farther than 100 um, at most 30 taken; what
       each cluster has left
     - its self-test moves one taken spare into the south cluster and puts
       another's input back on a tie net, and passes only when both fail
   * - ``make change-CHECK``
     - scan test (chains unchanged), four-state run, VT share, BIST on the
       final netlists, idle power, top power, IR total and report, flat
       timing
     - as for release 1.0

The change's M1 is judged twice. Sign-off's frozen check holds M1 among the
frozen layers, and counts a VIA12 as an M1 item; its exception list names the
twelve nets that it prints for the change's via landings (eleven gain a VIA12
at a pin that the change connects, one tie net loses the VIA12 at a spare
input that left it), all on the patch stage's list of touched nets, with no
wildcard. Every other frozen item and layer is judged with no exception. The
M1 mask itself is judged by ``make change-masks``: the XOR of the M1 layer of
release 1.2's GDS and the change's must be empty, so an M1 wire or a via
enclosure that reached past a pin would fail it.

Not run with the new tests: the four-lane build, which the locked
``make bench`` list cannot take, and any metastability case. The phase sweep
gives the same table for seeds 1 to 4. A saturated read during traffic, or
with a miss at its serving edge, is not tried.

Second top revision
-------------------

Release 1.4 has release 1.3's function, so the bench is release 1.3's (the
frozen bench with both bench patches), run on the RTL by sign-off ``bench``
and on the revision's final netlists by ``gatesim`` and by the own checks
(``make revision2-CHECK``). The change's own runs on the final netlist are
``make revision2-read-clear-netlist``. The layout's own checks are these:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail
   * - ``make revision2-group-arrival``
     - at SS and at FF, each in a run of its own, on the routed top with the
       slices' trees from their views: each register group within 10 ps of
       its planned arrival and with a spread of at most 30 ps, and a spread
       of at most 100 ps across the hierarchy; both means and the port
       registers' distance from sign-off's mean are printed
     - its self-test plans G_merge_0 40 ps late, drops G_out from the plan
       and names a missing parasitics file, and passes only when each of the
       three fails as expected
   * - ``make revision2-group-arrival-steps``
     - the same report on the route stage's database and on the first ECO
       pass's, with the extraction that follows each
     - as above
   * - ``make revision2-row-hold``, ``revision2-row-hold-cts``
     - hold at FF by row for S4 to T2, T2 to T3 and T2 to the counters, and
       of the inputs (a record)
     -
   * - ``make revision2-scan-test``
     - the shift run through all 40 chains of the final netlists; the tracer
       passes a lockup latch from D to Q without counting it, and fails a
       latch that is not clocked from its launching flop's net or that does
       not follow a flop
     - the slice's cut-chain self-test; a latch moved onto another leaf and
       a latch swapped for another cell, each made to fail once on a copy of
       the netlist
   * - ``make revision2-equiv``
     - the final top, chains reordered and lockup latches in, against the
       patched RTL, the slices compared at their pins, ``scan_en`` and
       ``test_mode`` at 0
     - ``make revision2-equiv-selftest`` runs the same job on release 1.2's
       top, which must differ
   * - ``make revision2-trunks``
     - at most 10% of the planned repeaters' trunk wire outside M5 to M7
     - its self-test runs it on release 1.2's top (33% outside) and must fail
   * - ``make revision2-spares``, ``revision2-spare-dry-map``
     - release 1.2's spare checks (leaves, chains, ties, prefix) and the 1.1
       change mapped onto the new north cluster
     - the spare check's self-test, as for release 1.2
   * - ``make revision2-groups``, ``revision2-top-power``
     - the repair groups and the top's own power (records)
     -

The latency plan is built by the tree and removed with it, so no constraint
of sign-off carries it; the group arrival report is what holds the plan. The
lockup latches are allowed under sign-off's ``structure`` check by their
prefix (``lockup_*``), and sign-off's ``slack`` times them in shift.

Speed grade at 1.2 GHz
----------------------

Release 1.5 has release 1.3's function, so its bench is release 1.3's with
one patch of the grade's (``eco/speed_grade/bench.patch``), run at 833 ps
through the bench's ``period_ns``: the APB reset sweep of a ``RESEND_MISS``
read spans the same 62 ns of the read at every period, where it took 66
steps of ``clk``, which at 833 ps end before the read does. At 943 ps the
sweep is unchanged. The failing run at 833 ps with the old sweep is a listed
miss of the grade's run record. Every own check of release 1.4 runs on the
grade's layout in the grade's folder (``make grade-revision2-CHECK``), at 833
ps and with the memories at 3.40 mW.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - seen to fail
   * - sign-off ``bench`` of ``tcf_1200`` and of ``tcf_slice_1200``
     - every run passes at 833 ps, with latency 11 and frame 1,035 cycles
       (review rows 38 and 39), the read-clear runs with them (row 42)
     - the APB reset sweep as release 1.3 wrote it, at 833 ps
   * - sign-off ``sdc``, ``slack`` and ``clocks`` of both levels
     - the grade's limits: 425 and 380 ps budgets in ps, setup and hold at
       least +15 and +8 ps as goals, the port registers within 41.6 ps (rows
       40 and 42)
     - the trial's top at -64 ps, and attempts 1 to 9 of the run record
   * - ``make grade-revision2-scan-test``
     - the shift run through all 40 chains, the 32 chains through the slices
       550 flops long with their scan port registers (row 41)
     - the tracer's self-tests, as for release 1.4
   * - ``make grade-speed-equiv``
     - the grade's final top against release 1.3's RTL, with the slices'
       scan inputs taken from the scan ports in a copy of the netlist
     - ``make grade-speed-equiv-selftest``: the same job on a copy with one
       lane input bit of a slice tied low must differ
   * - ``make grade-revision2-flat-timing``
     - both levels flat: setup and hold at least +10 and +8 ps, skew at most
       100 ps
     - the scan port registers' input hold read +6.3 ps flat with release
       1.4's 5 ps gap for input hold
   * - ``make grade-revision2-group-arrival``
     - each group within 10 ps of its plan at SS and FF
     - G_merge_0 at -30.5 ps at SS against -20 ps: open in the grade's
       pending list
   * - ``make grade-reports``
     - the path classes of both levels, the SLVT cells by path class, the
       slice's budgets from the routed top and its latency plan groups
       (records)
     -

Class counter correction (release 1.5.1)
----------------------------------------

Release 1.5.1's bench is release 1.5's with one more patch
(``eco/speed_grade_repair/bench.patch``). The reference model's class counters
take a hit resend's correction to the counts that hold the hit entry, by the
entry's epoch, and to none where that entry was never counted or its counts
were dropped (plan, Class counters); ``ID`` reads 0x5443_4604. The random
stimulus still keeps to resends whose entry is held by the counts of their
frame number, so every earlier run sends the beats it sent before. The new
count tests compare the latched counts, read over APB, with the classes of the
valid echoes of the frame's own output beats as the bench sees them on
``flt_data``, a hit resend's in place of its original's, and check the update
number.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - seen to fail
   * - ``count_repeat``
     - frame 5 in full, then frame 5 again from its ``sof``, with a resend of
       the first frame's last beat two (and four) accepted beats after its
       original: the first frame's latched counts take the correction and
       the update number steps to 2, and the second frame latches its own
       echoes with update 3; with random echoes, with every echo of the
       original valid and none of the ``sof`` beat's, with two more originals
       before the resend, and with a pause that lets ``FRAME_STATUS`` read
       0x0001_0015 first
     - release 1.5's RTL: update 1 after the resend and the correction in
       the second frame's counts (57 failures in the four variants)
   * - ``count_missed``
     - a resend 21 beats after its original (a miss), and a second resend of
       the same pixel four beats after the first: one miss in
       ``RESEND_MISS``, the second a hit on the first one's entry, and the
       frame's counts those of its originals alone
     - release 1.5's RTL: the second resend's classes less the first's in
       the latched counts
   * - ``peak``
     - frames 0 to 7 back to back with every lane's both echoes valid and
       random ranges; over frames 4 to 7 (4,084 cycles at 833 ps) a beat is
       accepted and one given in every cycle; the window's ends are printed
       as ``peak_start_ns`` and ``peak_end_ns``
     - 
   * - ``make grade-revision2-peak-load``
     - the peak run on the final netlists prints a window of at least 2,000
       cycles with as many beats in and out as cycles and both echoes valid
       in every lane
     - ``peak-load-selftest``: the same log with one beat in; the workload
       run's log, which has no such window
   * - ``make open-failures-selftest``
     - a failed own check listed in signoff/pending stays open only when it
       fails exactly as its row says, at no worse a figure
     - a farther offset, another group, a second failure, a failure at FF,
       a missing report, an empty log, a row without figures

Sign-off's power and drop, the hand-off's drop report, the IR checks and the
idle check's full load take the peak run's window (``[power]`` of both
sign-off configurations, ``POWER_LOAD=peak`` in the grade's folder); the grade
target for standard-cell power at the workload is still measured on the
workload run. CI runs the delivered release's top configuration
(``signoff/tcf_1200.toml``) with lock, design, bench, mutants and coverage, and
the slice's with lock and design.
