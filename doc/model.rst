Protocol models
===============

The memory schedule of the filter is checked by two Murphi models in model/,
explored exhaustively with rumur. They contain the admission and forwarding
decisions of the sequencer, the operation table of 'Admission and the memory
schedule' in doc/plan.rst, the pending register, the forwarding window and the
memory banks of one slice. The eight slices receive the same control word and
run in lockstep, so one slice stands for all of them.

Models
------

``resend.m`` takes one decision slot per rule. A beat (original or resend, of
any frame, bank and address) can arrive between any two slots and waits at the
head of T0 while it is held. The control word travels through the broadcast
register and the slice input register to the read edge two slots later, and its
commands (read, forward select, write-back to memory, write-back to the pending
register, drain) act there on the slice and the banks. The sequencer keeps a
window, a delay line of decided slots and the shadow of the pending write, and the slice keeps the write-back line from S1 to S4, the window of
pre-update words and the pending register. A command that the receiving state
does not expect stops the run with an error, for example a drain of an empty
pending register or a write-back command with no beat in S4.

``pipeline.m`` takes one clock edge per rule and holds the same sequencer and
slice. It adds the input skid buffer T0 with its registered ``pix_ready``, the
registered ``adv`` computed from the state two edges earlier with the room check
of T3, the output merge T2 and the three-entry output skid buffer T3. The input
offers a beat or none at each edge and ``flt_ready`` is free at each edge, so
output stalls hold the stages from T1 to T2 for any number of cycles.

Words are represented by versions. Each admitted beat creates a new version of
the word of its pixel, in admission order, and the golden memory holds the newest
version of each pixel. The memory holds the version of the last write that
reached it. A beat that reads is expected to see the golden version at its
admission, and a resend that hits the window is expected to see the version
that its original expected. The echoes, supports and tag are left out, because
the new word is a function of the pre-update word and the beat, so a correct
pre-update word and a correct order of writes give a correct memory. Versions
are renumbered from 0 after every step, keeping their order per pixel, so that a
chain of resends does not make them grow and equal states compare equal. Fields
of empty entries are undefined.

Runs and sizes
--------------

``make model`` checks six runs. Each run is the model file with some constants
changed.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - banks x addresses
     - frames
     - window R
     - D
     - resends
   * - ``resend``
     - ``resend.m``
     - 1 x 2
     - 2
     - 4
     - 5
     - every pixel
   * - ``schedule``
     - ``resend.m``
     - 2 x 3
     - 1
     - 2
     - 5
     - every pixel
   * - ``pipeline``
     - ``pipeline.m``
     - 2 + 1
     - 1
     - 2
     - 5
     - one pixel of bank 0
   * - ``lanes4``
     - ``pipeline.m``
     - 2 + 1
     - 1
     - 2
     - 6, bubble after each beat
     - one pixel of bank 0
   * - ``resend-as-written``
     - ``resend.m``
     - as ``resend``
     -
     -
     -
     -
   * - ``pipeline-as-written``
     - ``pipeline.m``
     - as ``pipeline``
     -
     -
     -
     -

The design has four banks of 256 addresses and a window of 8. The reduced sizes
are chosen as follows.

- The window of the ``resend`` run is D - 1 = 4, the smallest window in which a
  resend can hit its original while the write-back of the original is in any
  of S1 to S4. An original five admitted beats back is W of the resend's slot.
- Two frames let a resend hit an older beat past a newer beat of the same
  pixel and another frame. Frame numbers only take part in comparisons for
  equality, so two values stand for all sixteen.
- A read held because W and P are both in its bank needs three addresses in one
  bank. With the corrected admission rule (see Findings), the rows in which P
  waits beside a write-back or for a read, and in which a write-back replaces P,
  also need three. With two addresses the read that would keep P waiting is of
  the other address, whose write-back is still in flight, so it is held.
- A drain beside a write-back, and a drain and refill on one edge, need two
  banks, and the refill needs two addresses in each.
- The ``pipeline`` runs use two pixels in bank 0 and one in bank 1, and resends
  of one pixel, to stay within the run-time limit. The rows of the table that
  need more addresses are reached in the ``schedule`` run, which makes the same
  decisions slot by slot.

Pixels map to headers through the bank (``row[1:0]``) and the address
(``{column, row[2]}``). In the pipeline runs pixel 0 is column 0 row 0, pixel 1
is column 0 row 4 and pixel 2 is column 0 row 1.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - pre-update word
     - at the read-word register, the word read or forwarded equals the
       golden version, and a forwarded window entry belongs to the same pixel
   * - order of writes per address
     - a write that reaches memory is newer than the memory word, and a
       write-back that replaces the pending write is newer than it
   * - no lost or duplicated write
     - each write-back in S4 goes to memory or to the pending register, the
       pending register is not loaded over a write of another address, and
       once everything has drained the memory equals the golden memory
   * - one operation per bank and edge
     - the read, the write-back and the drain each claim their bank
   * - commands
     - a command without its beat or pending write is an error, and so is a
       slot for which the table has no row
   * - skid buffers
     - T0 and T3 do not overflow, T3 also when the output transfer of the same
       edge is not counted
   * - drain
     - a fixed number of slots (``resend.m``) or cycles with ``flt_ready`` high
       (``pipeline.m``) after the last input, T0 to T3, the pipeline and the
       pending register are empty
   * - coverage
     - each table row and each reason to hold a read that can occur at the
       size of the run is reached (rumur covers), and model/model.mk lists the covers
       that each run cannot reach

The drain check covers both liveness requirements. Each admitted beat has
written back and the pending write has drained within the bound, and the
bound is the smallest value that passes.

Results
-------

Each run uses four threads. Generating and compiling a verifier takes about
5 s. The whole ``make model`` takes about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
     - drain bound
   * - ``resend``
     - pass
     - 4,326,780
     - 7,865,044
     - 36 s
     - 13 slots
   * - ``schedule``
     - pass
     - about 3,575,000
     - 6,802,842
     - 51 s
     - 14 slots
   * - ``pipeline``
     - pass
     - 1,866,191
     - 8,771,670
     - 37 s
     - 23 cycles
   * - ``lanes4``
     - pass
     - 395,826
     - 1,977,780
     - 9 s
     - 26 cycles
   * - ``resend-as-written``
     - fails as expected
     - under 3,000
     -
     - below 1 s
     -
   * - ``pipeline-as-written``
     - fails as expected
     - under 3,000
     -
     - below 1 s
     -

The ``schedule`` count varies by a few tens between runs, because the symmetry
reduction of rumur is heuristic and the threads meet states in a different
order. The drain bounds of the pipeline runs are set by beats of one pixel that
queue in T0, which the corrected rule admits only after each earlier write-back
has landed.

At ``LANES`` below 8 the pending register holds a write for one slot at most. The slot after a write-back has gone to P is a bubble, and the slot
decided D slots before it was the bubble after an admitted beat, so that slot
has neither a read nor a write-back and P drains. A read is therefore not held by P,
and P does not meet a write-back of any address.

Findings
--------

Reads that pass a write-back in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first admission rule held a read only when it met W or P. A beat that reads a
pixel whose earlier write-back is still in S1 to S4 is admitted, reads the
memory word from before that write-back, and its own write-back, built on the
old word, reaches memory last. The echoes of the earlier beat are lost. Both models
find this at once with the rule as written (runs ``resend-as-written`` and
``pipeline-as-written``, assertion "pre-update word differs from the golden
word").

The specification assumes that only a resend can repeat a pixel within a few
beats. That does not hold for an ``sof`` that cuts a frame short after fewer
than five beats, for a stray original of another frame (both handled by the slot
table), for a repeated original without the ``resend`` bit, and for a resend
whose original has left the window while a beat of another frame for the same
pixel is in flight.

Replay from reset, after a BIST run so that the history words are zero, with
``flt_ready`` high. Any valid echoes can be used.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - beat 1 accepted: header 0x1800 (frame 1, ``sof``, column 0, row 0)
   * - 1
     - beat 2 accepted: header 0x2800 (frame 2, ``sof``, column 0, row 0)
   * - 4
     - beat 1 reads bank 0 address 0
   * - 5
     - beat 2 reads bank 0 address 0 and gets the zero word
   * - 9
     - the write-back of beat 1 reaches memory
   * - 10
     - the write-back of beat 2 overwrites it

The specification requires beat 2 to be compared with the word written by beat
1, and the word at bank 0 address 0 of each slice to hold the echoes of beat 1
in slot 1 (bits 59:30) and those of beat 2 in slot 2 (bits 89:60) at the end. As written, slot 1
is zero. Beat 2 can follow beat 1 after 0 to 3 idle cycles with the same result.
At four idle cycles or more the W rule holds it or the write has landed. Beat 2
can also be a resend that misses, with header 0x0400 (frame 0, ``resend``,
column 0, row 0), which reads the same old word and counts in ``RESEND_MISS``.

At the ports the loss shows one frame later. If a stray original of frame g
for the pixel of a beat of frame f follows that beat within four beats, and
frame f completes, entry f[1:0] of the slot table becomes valid while the word
of the pixel still holds frame f-4 in that slot. The beat of the next frame for
that pixel then counts its support against frame f-4.

The smallest change is to the admission rule: a beat that reads is also held
while its bank and address match the write-back of any of the D - 1 slots
decided after W's slot. The sequencer already keeps the bank and address of the
last D slots for W, so the change adds D - 1 comparators (4 at ``LANES`` = 8)
and nothing in the slices. A pixel repeated within D slots then waits in T0
for the earlier write, which the interface already describes for a read of an
address that a write-back holds. Normal frames do not repeat a pixel within D
slots and see no bubble. With this rule the window size no longer has to
cover the write-back latency. As written, a same-frame resend of a beat in
flight is only safe because R = 8 is at least D - 1.

The four passing runs use the changed rule (``HOLD_IN_FLIGHT`` true). The two
failing runs set it false and are expected to fail with the assertion above.
The specification now states the changed rule ('Admission and the memory
schedule' in doc/plan.rst) and the sequencer implements it. The ``frames`` run
of the testbench replays the case with a stray original of pixel 0 right
behind a frame's ``sof`` beat and checks the next frame's support at the
ports; that case also showed that the sequencer counted the stray beat
towards the frame in progress, which is now fixed. A
run of the rule as written in which no read meets a write-back in flight is
also a run of the changed rule, so the passing runs show that the rest of the
schedule as written is correct at these sizes.

Interpretations
~~~~~~~~~~~~~~~

The models take these readings where doc/plan.rst leaves room.

- "The pending write is full" in the condition for ``adv`` means the shadow in
  the sequencer. The drain check shows that a drain decided in a bubble slot still
  reaches its read edge before ``adv`` falls.
- The pending register in the slice has no valid bit. A pending write that W
  supersedes is dropped by clearing the shadow, and the copy in the slice stays
  where it is because no drain command is sent for it. The control word has
  no command for a drop.
- "W's bank and P's bank are both R's bank with different addresses" means that
  W and P hold different addresses. If they hold the same one, W replaces P.
- A resend that hits has no read and is not held, also while write-backs of
  its pixel are in flight. Its write-back follows them in the delay line,
  and the first two rows of the table keep the order when one of them waits in
  P.
- T3 moves only at ``adv`` edges, from T2. Its room is counted without the
  output transfer of the same edge. ``pix_ready`` is registered from the
  occupancy of T0 after the edge.

Left out
--------

- The slot table, the masks and the classification. They decide the contents
  of the new word but not which word is read or when it is written, and the
  version of a word stands for its contents.
- The other seven slices, which receive the same control word, and the compare
  lanes, of which only the bubble and the D of ``LANES`` below 8 matter here.
- The class counters, APB, BIST and resets, which take no part in the memory
  schedule. The clock gates are modelled by ``adv`` as the enable of every stage
  from T1 to T2 and of the memories.
- The 11-cycle latency and the rate of one beat per cycle. Both would need a
  count per beat in the state and are left to the testbench.

Running
-------

``make model`` runs outside CI. It installs rumur from the Debian packages when
it is missing (version 2025.02.02 was used), writes the model of each run into
build/model/ with its constants set and the covers it cannot reach removed,
compiles the verifier with ``-O2 -mcx16`` and runs it with ``MODEL_THREADS``
threads (4) pinned to ``MODEL_CPUS`` (0-3). A run that has no result within
``MODEL_TIMEOUT`` (300 s) fails. A run whose outcome is not the expected one
leaves its output in build/model/RUN.log.run, and the logs of the others,
traces included, are in build/model/RUN.log. In a trace, the parameters of
"arrive" and "beat" give the header of each beat.
