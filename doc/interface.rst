Temporal consistency filter: interface
======================================

This is what the filter shows at its ports and registers. The beat formats,
the classification and the memory schedule are in the specification
(doc/plan.rst). Times are in cycles of the clock named; "edge" is a rising edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pix_valid``
     - in
     - ``clk``
     - input beat valid
   * - ``pix_ready``
     - out
     - ``clk``
     - input beat accepted at this edge if ``pix_valid`` is high; registered
   * - ``pix_data[463:0]``
     - in
     - ``clk``
     - header and eight input lanes
   * - ``flt_valid``
     - out
     - ``clk``
     - output beat valid; registered
   * - ``flt_ready``
     - in
     - ``clk``
     - output beat taken at this edge if ``flt_valid`` is high
   * - ``flt_data[543:0]``
     - out
     - ``clk``
     - header and eight output lanes
   * - ``apb_clk``
     - in
     -
     - APB clock, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``apb_clk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``apb_clk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - ``apb_clk``
     - access ends in this cycle
   * - ``apb_pslverr``
     - out
     - ``apb_clk``
     - access ends with an error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - static
     - 0 in func and bist, 1 in shift
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in func and bist
   * - ``scan_in[39:0]``
     - in
     - ``clk``, bit 39 ``apb_clk``
     - scan chain inputs; bits 4k to 4k+3 are slice k's chains
   * - ``scan_out[39:0]``
     - out
     - ``clk``, bit 39 ``apb_clk``
     - scan chain outputs; low in the RTL, stitched by the flow

Pixel and filtered streams
--------------------------

Both streams use valid/ready: a beat moves at an edge where valid and ready are
both high. ``pix_valid`` must not wait for ``pix_ready``, and once raised it and
``pix_data`` must hold until the beat moves. The filter keeps the same rule on
``flt``: ``flt_valid`` does not wait for ``flt_ready``, and ``flt_valid`` and
``flt_data`` hold until the beat moves. While ``flt_valid`` is low, ``flt_data``
keeps the last beat that moved; it is undefined from a core reset until the
first beat moves.

``pix_ready`` is low while the core is in reset, while ``CTRL.hold`` is set and
while BIST runs. Otherwise it is high whenever the input skid buffer has room,
so a steady stream is accepted at one beat per cycle while ``flt_ready`` stays
high (one beat every second cycle at ``LANES`` below 8). ``flt_ready`` may be low for any number of cycles; the filter then stops
accepting within a few beats and loses nothing.

Every accepted beat gives one output beat, in order, 11 cycles later when the
filter is empty and ``flt_ready`` is high (12 at ``LANES`` below 8). The input
skid buffer registers ``pix_ready`` for its second entry, so at ``LANES`` = 8 a
stream that starts into an empty filter is accepted at edges 0, 1, 3, 4 and on:
its first two beats take 11 cycles and the later ones 10, and a frame sent back
to back after another takes 1,034 cycles from first input to last output. A
beat that waits in T0 behind a bank collision (plan, Admission and the memory
schedule) comes out one or two cycles later. One that reads an address that a
write still holds waits until that write has reached the memory, at most 6
cycles at ``LANES`` = 8 and 5 below while ``flt_ready`` stays high.

Registers
---------

The registers are in the ``clk`` domain and reached over APB. Accesses are
32 bits wide; reserved bits read 0 and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5443_4604
     - identification (0x5443_4601 in release 1.0, 0x5443_4602 in releases
       1.1 and 1.2, 0x5443_4603 in releases 1.3 to 1.5)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``hold``: ``pix_ready`` low; [1] ``bist_start``: writing 1
       requests BIST, reads 1 until BIST starts
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``idle``: T0 to T3 and the pending write empty; [1] ``bist_busy``;
       [2] ``bist_done``, [3] ``bist_pass``: set at the end of a BIST run,
       cleared when the next one starts
   * - 0x00C
     - ``WINDOW``
     - RW
     - 0x1410
     - [7:0] ``base`` in cm (reset 16); [15:8] ``slope`` in units of 2^-10
       (reset 20)
   * - 0x010
     - ``RESEND_MISS``
     - RO, read clears
     - 0
     - [15:0] resends whose original had left the window, saturating at
       0xFFFF, since the last read that returned it
   * - 0x014
     - ``FRAME_STATUS``
     - RO
     - 0
     - [3:0] frame of the latched counts; [4] latched counts valid;
       [19:16] update number of the latched counts. A read takes the
       count snapshot.
   * - 0x018
     - ``COUNT_NEW``
     - RO
     - 0
     - [14:0] echoes classed new, from the snapshot; [19:16] update number
       of the snapshot
   * - 0x01C
     - ``COUNT_TRANSIENT``
     - RO
     - 0
     - [14:0] echoes classed transient, from the snapshot; [19:16] update
       number of the snapshot
   * - 0x020
     - ``COUNT_STABLE``
     - RO
     - 0
     - [14:0] echoes classed stable, from the snapshot; [19:16] update number
       of the snapshot
   * - 0x024
     - ``BIST_FAIL``
     - RO
     - 0
     - bit 4k+b: macro of bank b in slice k failed the last BIST run

A write to a read-only register is ignored and ends without an error. An
access to any other address, or with ``apb_paddr[1:0]`` not zero, ends with
``apb_pslverr`` and has no effect; a read then returns 0.

A read of ``RESEND_MISS`` that the ``clk`` side serves without an error
returns the count and clears it at the serving edge. A miss counted at that
edge starts the new count at 1, and a saturated count (0xFFFF) is returned and
cleared like any other. A read that ends with ``apb_pslverr`` (a misaligned
address, or a core reset in flight) clears nothing. Every miss is counted
exactly once, either in the value of a served read or in the count after it.
The serving edge is not visible at the ports, so the order of a read and a
miss is fixed only outside a window. The window is counted in ``clk`` edges
from the ``apb_clk`` edge that ends the read's first access cycle (the first
edge at which ``apb_psel`` and ``apb_penable`` are both high). Edge 0 is the
last ``clk`` edge at or before it, and edge 1 the first after it. A resend
that misses and is accepted at edge 1 or later stays in the count. With the
filter running at ``LANES`` = 8 (``flt_ready`` high, no ``CTRL.hold`` and no
BIST), one accepted two or more edges before edge 0 is in the read's value,
and one accepted at edge 0 or the edge before it may be in either. A
synchroniser that resolves one edge late lets edge 1 go either way too. At
``LANES`` below 8, and under backpressure, a miss can reach the counter any
time after its resend is accepted. Software sums the values that it reads.

Class counts
------------

The class counters latch a frame's counts when its last beat leaves T2, and a
resend that hits the window entry of one of that frame's counted beats
corrects them (plan, Class counters). Each latch and each such correction steps the
update number in ``FRAME_STATUS[19:16]``, also when the resend's classes equal
its original's and no count changes. The number is 0 after a core reset, goes
from 15 to 1 and never returns to 0 until the next core reset, so 0 always
comes with ``FRAME_STATUS[4]`` low.

A read of ``FRAME_STATUS`` that the ``clk`` side serves without an error copies
the three latched counts and the update number into a snapshot, at the same
``clk`` edge at which it reads ``FRAME_STATUS`` itself. The three count
registers return the snapshot, so a set of reads belongs to one update:

1. Read ``FRAME_STATUS``.
2. Read the count registers, in any order.
3. Accept the set when every count register's [19:16] equals the
   ``FRAME_STATUS[19:16]`` of step 1; otherwise start again at step 1.

A mismatch means that another read of ``FRAME_STATUS`` came between the steps
and an update came before it, or that a core reset came between them. The
number has 15 values in its cycle, so software must finish the three steps
within 15 updates; at the peak rate a frame brings at most nine updates (a
latch and eight corrections), so one frame period is always enough.

.. list-table::
   :header-rows: 1

   * - case
     - what the count registers return
   * - no ``FRAME_STATUS`` read since the core reset
     - 0, with update number 0
   * - after a core reset
     - 0, with update number 0; ``FRAME_STATUS`` reads 0 too
   * - after an APB reset alone
     - the snapshot as before the reset. A ``FRAME_STATUS`` read that the
       ``clk`` side had served when ``apb_rst_n`` arrived has taken its
       snapshot, although the master sees no end of that access
   * - the release 1.0 read order (counts, then ``FRAME_STATUS``)
     - the snapshot of the previous ``FRAME_STATUS`` read, whose number
       differs from the ``FRAME_STATUS`` read after it whenever an update came
       between the two ``FRAME_STATUS`` reads
   * - a read at 0x015, or a write to ``FRAME_STATUS``
     - unchanged: neither takes a snapshot (the read ends with
       ``apb_pslverr``, the write is ignored)

APB accesses
------------

An access follows APB: a setup cycle with ``apb_psel``, then access cycles with
``apb_penable`` until ``apb_pready``. Every access is carried into the ``clk``
domain by a four-phase handshake, so ``apb_pready`` rises a few ``apb_clk``
cycles after the access phase begins (at least three). The register is read or
written in the ``clk`` domain, once, when the request arrives there.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a resend and its original, within eight accepted beats
     - the resend is compared with the original's pre-update word and mask;
       both give output beats, in order; the memory ends with the resend's word;
       the class counters hold the resend's classes in place of the original's,
       in the counts that hold the original's: the running counts, or the
       latched counts once the original's frame has latched, also after a
       ``sof`` with the same frame number; where the original was not counted,
       the class counters leave the resend out
   * - a resend whose original is more than eight accepted beats back
     - compared with the stored word and a mask computed afresh;
       ``RESEND_MISS`` counts it; the class counters leave it out
   * - a resend within eight accepted beats of a resend of the same pixel that
       missed
     - it hits that resend's window entry: compared with that entry's word and
       mask, and not counted by ``RESEND_MISS``; the class counters leave it
       out, as they left out the first
   * - a write-back and a read in one bank at one edge
     - the write-back waits in the pending register; the read sees the word
       as it was before that write-back, which belongs to another pixel
   * - a write-back and the pending write of the same address
     - the write-back replaces the pending write, which is never written
   * - a read of an address that a write-back in flight or the pending
       write holds
     - the beat waits in T0 until the write has reached the memory
   * - the pending write and a read or write-back of its bank
     - the pending write waits; it drains at the first edge when its bank is
       free
   * - an APB write to ``WINDOW`` while beats are in flight
     - beats that enter the slices after the new value has reached them use
       it; which beats those are is not specified
   * - a read of ``FRAME_STATUS`` and the latching of a frame, or a resend that
       corrects the latched counts, at the same ``clk`` edge
     - the read returns the frame, valid bit and update number from before
       that edge, and the snapshot takes the counts from before it, so the
       set is consistent; the next read of ``FRAME_STATUS`` sees the update
   * - a read of a count register and a latch or a correction
     - the snapshot is read; the update shows at the next ``FRAME_STATUS``
       read
   * - two readers' ``FRAME_STATUS`` reads and count reads interleaved
     - each ``FRAME_STATUS`` read replaces the snapshot; a reader whose count
       reads follow another reader's ``FRAME_STATUS`` read sees that read's
       update number
   * - a read of ``RESEND_MISS`` and a resend miss at the serving edge
     - the read returns the count from before that edge and the new count is
       1; at the ports this is the window of `Registers`_, within which the
       order is free
   * - a write to ``RESEND_MISS`` and a resend miss
     - the write is ignored; the miss is counted
   * - an APB reset during a read of ``RESEND_MISS``
     - if the ``clk`` side served the read before the reset reached it, the
       count from before the serving edge is lost and the count goes on from
       there; otherwise the count is kept. Which of the two happened is not
       visible at the ports
   * - a core reset during a read of ``RESEND_MISS``
     - the read ends with ``apb_pslverr`` and data 0, or returns the count if
       it was served before the reset; the reset clears the count
   * - a write of 1 to ``CTRL.bist_start`` while BIST runs
     - ignored
   * - BIST requested while beats are offered or in flight
     - BIST waits until ``CTRL.hold`` is set and ``STATUS.idle`` reads 1;
       ``pix_ready`` stays low while it runs
   * - ``CTRL.hold`` cleared while BIST runs
     - BIST goes on; ``pix_ready`` rises after it ends

Resets
------

Each reset must be held low for at least 50 ns with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - every ``clk`` flip-flop takes its reset value; beats in T0 to T3 and the
       pending write are discarded; the slot table becomes invalid, so the
       next four complete frames rebuild the history; BIST stops and its
       results clear; ``pix_ready`` and ``flt_valid`` are low until the reset
       has ended and passed the synchronisers. APB accesses end at once with
       ``apb_pslverr`` (read data 0, no effect) from the time the reset reaches
       the ``apb_clk`` side until it has ended there
   * - ``apb_rst_n``
     - the APB interface and both sides of the handshake are reset;
       ``apb_pready`` is low from the third ``apb_clk`` edge after
       ``apb_rst_n`` falls until the reset has ended; the core, its
       registers and the streams are not affected
   * - both
     - both effects

An APB access in flight when ``rst_n`` arrives either ends normally before the
reset reaches the ``apb_clk`` side, or ends with ``apb_pslverr``; in both cases
every register holds its reset value after the reset. A write in flight when
``apb_rst_n`` arrives takes effect if the ``clk`` side had already taken it,
and is discarded otherwise; the master is reset with the interface and sees no
end of that access. After ``apb_rst_n`` ends, an access that begins in the
first cycle waits with ``apb_pready`` low until the release has passed the
synchronisers and is then served normally. After ``rst_n`` ends, accesses end
with ``apb_pslverr`` until the release has passed the synchronisers into
``apb_clk`` (at most three ``apb_clk`` cycles), and are served normally from
then on. A beat offered in the first cycle after ``rst_n`` ends is accepted as
soon as ``pix_ready`` rises.

Slice ports
-----------

The slice is hardened and placed eight times. Every input but ``adv`` and every
output is registered at the slice edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst``
     - in
     - core reset, active high, synchronous
   * - ``adv``
     - in
     - pipeline advance, enables the root clock gates
   * - ``ctrl_valid``
     - in
     - the slot holds a beat
   * - ``ctrl_read``
     - in
     - the beat reads its bank
   * - ``ctrl_bank[1:0]``, ``ctrl_addr[7:0]``
     - in
     - the beat's bank and address
   * - ``ctrl_forward[7:0]``
     - in
     - one-hot window entry for a resend hit, else 0
   * - ``ctrl_slot[1:0]``, ``ctrl_mask[3:0]``
     - in
     - slot written by the beat and slots enabled for support
   * - ``ctrl_wb_write``, ``ctrl_wb_pend``, ``ctrl_drain``
     - in
     - at this slot's read edge: write-back to memory, write-back to the
       pending register, pending write to memory
   * - ``lane_in[55:0]``
     - in
     - the slice's input lane
   * - ``win_base[7:0]``, ``win_slope[7:0]``
     - in
     - ``WINDOW`` fields
   * - ``lane_out[65:0]``
     - out
     - output lane from S4
   * - ``bist_en``
     - in
     - BIST running: macros driven by the BIST inputs
   * - ``bist_write``, ``bist_read``, ``bist_addr[7:0]``, ``bist_data``
     - in
     - BIST operation on all four macros; ``bist_data`` is the word pattern
       written and expected
   * - ``bist_clear``
     - in
     - clears the fail bits
   * - ``bist_fail[3:0]``
     - out
     - sticky fail bit of each macro
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the slice's scan chains

Changes since release 1.5
-------------------------

Release 1.5.1 corrects the class counters: a resend's correction goes to the
counts that hold its original's classes, and to none where they were never
counted (`Requests that meet`_). Before, the frame number alone chose the
counts, so a resend after a ``sof`` that repeated its frame's number corrected
the new frame's running counts, and a second resend of a missed pixel took
back the first one's classes, which were never counted. ``ID`` reads
0x5443_4604. Ports, streams and the other registers are unchanged.

Changes since release 1.2
-------------------------

Release 1.3 changes ``RESEND_MISS`` from a register that a write clears to one
that a read clears, and ``ID`` reads 0x5443_4603. A driver that reads the
count and then writes to clear it keeps the count that it read, but misses
nothing: the write is ignored, and the read has already cleared it. Ports,
streams and the other registers are unchanged.

Changes since release 1.0
-------------------------

Release 1.1 adds the count snapshot and the update number (`Class counts`_):
the count registers return the snapshot that the last ``FRAME_STATUS`` read
took, ``FRAME_STATUS[19:16]`` and the count registers' [19:16] carry the update
number, and ``ID`` reads 0x5443_4602. A driver written for 1.0 that reads the
counts before ``FRAME_STATUS`` gets the previous snapshot on 1.1, and must read
``FRAME_STATUS`` first. Ports, streams and the other registers are unchanged.
