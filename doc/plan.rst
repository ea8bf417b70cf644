Temporal consistency filter: specification
==========================================

The temporal consistency filter (TCF) sits between the depth engine and the
packer of a 128x64-pixel flash lidar. For every echo of every pixel it looks up
the same pixel's echoes of the last four frames, counts the frames that support
the new range, flags the echo as new, transient or stable background, and
passes the flagged beat on. The design is one hardened slice, ``tcf_slice``,
placed eight times (``u_slice0`` to ``u_slice7``) under the top level ``tcf``,
which distributes the input, schedules the memories, merges the output and
holds the registers and the memory BIST controller.

The process is ASAP7. The core clock ``clk`` runs at 943 ps (1.06 GHz) at the
SS corner (0.63 V, 100 C). The port-level behaviour, the register map and the
outcome of every request that can meet another are given in the interface
specification (doc/interface.rst). This document gives the function, the
pipeline, the memory schedule and the physical plan.

Data flow
---------

The depth engine sends one beat per cycle: eight pixels of one sensor column,
one for each slice. Slice k owns sensor rows 8k to 8k+7, so a beat's ``row``
field (0 to 7) selects the row inside every slice at once. Within a frame, beats
come column by column with ``row`` counting fastest, every pixel once, 1,024
beats a frame.

.. list-table:: Beat header (``pix_data[15:0]`` and ``flt_data[15:0]``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``row``
     - row within each slice's eight rows
   * - 9:3
     - ``column``
     - sensor column, 0 to 127
   * - 10
     - ``resend``
     - the beat repeats an earlier beat of the same frame, column and row
   * - 11
     - ``sof``
     - first beat of a frame; set exactly on column 0, row 0
   * - 15:12
     - ``frame``
     - frame number, modulo 16

Lane k of the input beat is ``pix_data[16+56k +: 56]``. It holds two echoes;
echo e is ``lane[28e +: 28]``.

.. list-table:: Echo (28 bits)
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - ``amplitude``
   * - 26:13
     - ``range``, in cm
   * - 27
     - ``valid``

Lane k of the output beat is ``flt_data[16+66k +: 66]``.

.. list-table:: Output lane (66 bits)
   :header-rows: 1

   * - bits
     - field
   * - 55:0
     - the input lane, unchanged
   * - 58:56
     - ``support`` of echo 0
   * - 60:59
     - ``class`` of echo 0
   * - 63:61
     - ``support`` of echo 1
   * - 65:64
     - ``class`` of echo 1

Every accepted beat gives exactly one output beat, in the order of acceptance,
with the input header unchanged. A resend gives an output beat of its own, which
the packer uses in place of the original's.

History word
------------

Each pixel has one 128-bit history word. It holds four frame slots; the slot of
frame f is ``f[1:0]``.

.. list-table:: History word
   :header-rows: 1

   * - bits
     - field
   * - 30s+14 : 30s
     - slot s (s = 0 to 3), echo 0: ``{valid, range[13:0]}``
   * - 30s+29 : 30s+15
     - slot s, echo 1: ``{valid, range[13:0]}``
   * - 122:120
     - stored support of echo 0 of the newest slot
   * - 125:123
     - stored support of echo 1 of the newest slot
   * - 127:126
     - ``tag``: the slot written last

The memories are never cleared. Whether a slot holds usable data is decided by
the sequencer's slot table (below), not by the word.

A slice keeps its 1,024 words in four ``fakeram_256x128`` macros, one bank for
each value of ``row[1:0]``. The address inside the bank is
``{column[6:0], row[2]}``. Banks are numbered by ``row[1:0]`` and macro b of a
slice is bank b.

Classification
--------------

For a beat of frame f, the sequencer supplies a four-bit slot mask (next
section). The slice compares each valid new echo with the eight stored echoes
of the pre-update word.

The match window of a new echo of range r is

   w(r) = base + ((r x slope) >> 10)

with ``base`` and ``slope`` the 8-bit fields of the ``WINDOW`` register, so the
window is at most 4,334 cm and fits 13 bits. Stored echo (s, k) matches new echo
e when ``mask[s]`` is set, the stored echo is valid, and
``|r_e - r_stored| <= w(r_e)``. A beat takes ``base`` and ``slope`` as they
are when it enters the slice (S0).

The support of a valid new echo is the number of slots s in which echo 0 or
echo 1 matches, from 0 to 4. A stored echo that matches a later-frame echo is
counted once per slot, never once per stored echo.

The stored support count gives the classification hysteresis: a new echo is
``held`` when it matches an echo k of the newest slot (slot ``tag``, if its mask
bit is set) whose stored support is 3 or more. A stable background that drops
out in one or two frames therefore stays stable as long as it is seen in the
frame just before.

.. list-table:: Class of an echo
   :header-rows: 1

   * - condition
     - class
     - code
     - ``support`` output
   * - echo not valid
     - none
     - 0
     - 0
   * - support 3 or 4, or held
     - stable background
     - 3
     - support
   * - support 0
     - new
     - 1
     - 0
   * - support 1 or 2, not held
     - transient
     - 2
     - support

The rows are applied from the top; the first that applies gives the class.

The written-back word is the pre-update word with slot ``f[1:0]`` replaced by
the beat's two echoes (``{valid, range}`` as received, also for an invalid
echo), the stored support fields replaced by the two support outputs (0 for an
invalid echo), and ``tag`` set to ``f[1:0]``. The other three slots are kept.

Frame slots and masks
---------------------

The sequencer keeps a slot table with one entry per slot: a frame number
(4 bits) and a valid bit. The entry of slot s is valid only while slot s holds
one complete frame, every pixel of which was written since the last core reset
and the last BIST run. The distance of slot s for frame f is
``d = (f - number[s]) mod 16``.

The mask of a beat of frame f has bit s set when entry s is valid and d is 1 to
4. During frame f the slot ``f[1:0]`` still holds frame f-4 for every pixel not
yet written in frame f, so all four slots take part in steady operation and the
support reaches 4.

The table is updated only by original beats (``resend`` = 0), at the cycle they
are accepted by the sequencer:

.. list-table:: Slot table updates
   :header-rows: 1

   * - event
     - update
   * - core reset, start of BIST
     - every entry invalid; no frame in progress
   * - original beat with ``sof`` of frame f
     - if a frame is still in progress, its slot is made invalid; every entry
       whose distance for f is not 1 to 4 is made invalid; frame f is in
       progress with a beat count of 1
   * - original beat of the frame in progress, not ``sof``
     - the beat count is incremented
   * - original beat that is not of the frame in progress (no ``sof``)
     - the entry of slot ``f[1:0]`` is made invalid, since its write-back
       changes that slot of one pixel
   * - original beat of the frame in progress at column 127, row 7
     - if the beat count, this beat included, is 1,024, entry ``f[1:0]``
       becomes ``{f, valid}``, else it becomes invalid; no frame is in
       progress afterwards

The mask of a beat is evaluated after that beat's own update, except the
completion at the last beat, which counts from the next beat on, so that the
last pixel of a frame sees its own slot's older frame like every other pixel.
A resend does not update the table. The expiry at each
``sof`` keeps an entry from coming back into range when the 4-bit frame number
wraps: a skipped frame makes the distance 5 or more at the next ``sof``, and
the entry stays invalid until its slot is written again by a complete frame. A
gap of 16 frames or more with no ``sof`` at all cannot be seen in a 4-bit frame
number and is outside this specification.

A repeated frame makes its own slot invalid at its ``sof`` (distance 0), so a
frame never supports itself. A core reset in mid-frame leaves the rest of that
frame stray, so its slot stays invalid until a later complete frame writes it.

Pipeline
--------

The pipeline from T1 to T2, the slices included, advances on one enable,
``adv``. ``adv`` is registered in the sequencer from registered state, so it
acts two edges after the state that it was computed from. The input stage T0
and the output stage T3 run on the free-running clock with their own
handshakes.

.. list-table:: Stages (``LANES`` = 8)
   :header-rows: 1

   * - stage
     - level
     - register at the end of the stage
   * - T0
     - top
     - input skid buffer, two beats deep; ``pix_ready`` is registered
   * - T1
     - top
     - broadcast register: the control word and the eight lanes
   * - S0
     - slice
     - slice input register at the spine edge; it drives the read address and
       the memory operations, which take place at the edge that ends S0 (the
       read edge)
   * - S1
     - slice
     - read-word register, after the pair mux, bank mux and forwarding mux;
       the two windows
   * - S2
     - slice
     - match bits of the compare lanes
   * - S3
     - slice
     - support, class and the new word (output register)
   * - S4
     - slice
     - write-back register and output lane, driven to the spine
   * - S5
     - slice
     - the write-back reaches its memory, or the pending register, at the
       edge that ends S4: five ``adv`` edges after the read
   * - T2
     - top
     - output merge with the header from the sequencer's delay line; class
       counters
   * - T3
     - top
     - output skid buffer, three beats deep; ``flt_valid`` is registered

A beat accepted at edge 0 is in T0 after it; ``adv`` rises at edge 1, the
broadcast register takes the beat at edge 2, the slice input register at edge
3, the read is at edge 4, the write-back register is loaded at edge 8, T2 at
edge 9 and T3 at edge 10, and the beat is transferred at ``flt`` at edge 11.
The port-to-port latency without contention is therefore 11 cycles, 12 at
``LANES`` below 8, against the limit of 14. In a sustained stream the filter
accepts and delivers one beat per cycle, so one frame takes 1,024 + 11 = 1,035
cycles from its first input transfer to its last output transfer inclusive
(limit 1,038).

``adv`` is set for the next edge but one while a beat is in T0, in the
broadcast register, in a slice stage or in T2, or while the pending write is
full, and the output skid buffer has room for every beat that the advances
already committed can bring. The room check counts the beats that T3 holds,
one more if the registered ``adv`` moves a valid T2 beat into it, and one for
the advance being decided, against three entries. With ``flt_ready`` high this
sustains one beat per cycle.

With ``adv`` low every stage from T1 to T2, every memory and the pending write
hold their contents. The root clock gates of the slices and the gates of the
top's pipeline registers take ``adv`` as their enable, so an idle or stalled
filter stops those clocks. The gates are also enabled while the core is in
reset and while BIST runs, so that the synchronous reset and the BIST reach
every flip-flop and every macro.

Admission and the memory schedule
---------------------------------

The sequencer decides the control of each beat from its header alone, in T1,
and broadcasts a registered control word to all slices, which run in lockstep
as datapaths. Each ``adv`` edge is one decision slot. In a slot the sequencer
either admits the beat at the head of T0 or sends a bubble (a slot with
``valid`` = 0). At ``LANES`` below 8 the slot after an admitted beat is always a
bubble.

A slot's read edge has up to three memory operations:

- R: the read of the admitted beat, unless it is a resend that hits the window
  (it then needs no read).
- W: the write-back of the slot decided D slots earlier (D = 5 at ``LANES`` = 8,
  6 below), if that slot held a beat.
- P: the pending write, if full.

Each bank takes one operation per edge. The sequencer holds a shadow of the
pending write (valid, bank and address) in decision order, two slots ahead of
the slices, and sets the control word's operation bits as follows.

.. list-table:: Operations at a read edge
   :header-rows: 1

   * - case
     - operations
   * - W and P hold the same address, W's bank is not R's
     - W is written; P is dropped, since W supersedes it
   * - W and P hold the same address, W's bank is R's
     - W replaces P
   * - W's bank is not R's (or no R)
     - W is written; P drains if its bank is neither R's nor W's
   * - W's bank is R's, P empty
     - W goes to P
   * - W's bank is R's, P full with another bank
     - P drains and W goes to P, on the same edge
   * - no W
     - P drains if its bank is not R's

A beat is not admitted in a slot (the slot becomes a bubble and the beat waits
in T0) when its read R would meet an address held by P or by any write-back
still in flight (the last D slots, W included), or when W's bank and P's bank
are both R's bank with different addresses. The bubble's edge then
writes W or drains P, so the beat is admitted in one of the next slots. In a
steady frame the write-back's bank is the read's minus one and P stays empty.

Forwarding and resends
----------------------

The sequencer keeps a window of the last R = 8 admitted beats, each with its
frame, column, row and slot mask. A resend is matched against the window by
frame, column and row, newest entry first.

- Hit at distance d (1 to 8 admitted beats back): the beat is compared with
  the pre-update word of its original (the word that the original read), and
  its mask is the original's. The control word carries a one-hot forwarding
  select for window entry d-1 and no read. Its write-back overwrites the
  original's.
- Miss: the beat reads the stored word, its mask is computed afresh, and the
  ``RESEND_MISS`` status counter is incremented (saturating).

Each slice keeps the pre-update words of the last eight admitted beats in a
shift register that moves by one word for every admitted beat at its S1 edge.
Entry 0 is the read-word register. Bubbles do not shift it, so the distance
counts beats, not cycles, and the slice's entries stay aligned with the
sequencer's window. A resend also enters the window, with its original's word
and mask, so that a second resend of the same pixel sees the same history.

The only same-address hazard is a resend, since a pixel's next original read
comes 1,024 beats later. A write-back that is still pending when its pixel is
read again is caught by the admission rule above.

Compare lanes
-------------

``LANES`` (4 to 8, default 8) is the number of compare lanes in a slice. Lane i
compares stored echo i (slot i/2, echo i mod 2) with both new echoes. At
``LANES`` = 8 all sixteen comparisons take place in S2. At ``LANES`` below 8 the
sequencer admits a beat every second slot; lanes 0 to ``LANES``-1 compare stored
echoes 0 to ``LANES``-1 in S2 and stored echoes ``LANES`` to 7 in an extra stage
S2b, in the next cycle, which the bubble leaves free. The latency grows by one
cycle and D by one.

``LANES`` is set to 8: see the trial synthesis in `Size`_.

Class counters
--------------

The counters count, per frame, the valid echoes of each class (new, transient,
stable). A beat is counted when it leaves T2.

- An original beat with ``sof`` starts the running counts of its frame at zero
  before it is counted.
- An original beat of the running frame is counted there. The last beat of
  the frame (column 127, row 7) latches the running counts with the frame
  number; the running counts then stop until the next ``sof``.
- A resend that hit the window takes back the counts of the entry that it hit
  and adds its own, in the counts that hold that entry: the running counts
  while the entry's frame runs, or the latched counts from that frame's latch
  to the next latch. A resend whose entry was never counted, or whose counts a
  ``sof`` or a later latch has since dropped, is not counted.
- A beat of any other frame, and a resend that missed the window, is not
  counted.

The counters therefore keep the class counts of the last eight output beats,
aligned with the sequencer's window, and for each the counts that hold it (none,
running or latched), which a ``sof`` and a latch age. A frame's counts can be
read as soon as its last beat has left T2, and a later resend of one of its
beats corrects them, also after a ``sof`` that repeats the frame's number.

Each latch and each correction of the latched counts steps a 4-bit update
number, which counts 1 to 15 and then 1 again, and is 0 only from a core reset
to the first latch. The APB block keeps a snapshot of the three latched counts
and the update number, taken by every read of ``FRAME_STATUS`` that ends
without an error, and the count registers return it (release 1.1; interface,
Class counts).

Memory BIST
-----------

``tcf_mbist`` runs March C- on all 32 macros in parallel, with all-zero and
all-one words: up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up r0, one operation per cycle, 2,560 cycles. Each slice's ``tcf_bank`` muxes
the BIST address, data and write enable onto its macros and compares every read
word with the expected one; a mismatch sets a sticky fail bit for that macro.

BIST is requested by writing 1 to ``CTRL.bist_start``. It starts once
``CTRL.hold`` is set (so ``pix_ready`` is low) and ``STATUS.idle`` reads 1. It
clears the fail bits and the slot table when it starts, since it overwrites
every history word, and keeps the resend window, the class counters and
``RESEND_MISS``. At the end the 32 fail bits are copied to
``BIST_FAIL`` and ``STATUS.bist_done`` and ``STATUS.bist_pass`` are set. A core
reset aborts a run.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 943 ps in func and bist, 10 ns in shift
     - core: top and slices
   * - ``apb_clk``
     - 10 ns in every mode
     - APB interface, asynchronous to ``clk``

``rst_n`` and ``apb_rst_n`` are asynchronous at the pins and are each
synchronised into their own domain by two flip-flops; every flip-flop of the
design then uses a synchronous reset. ``rst_n`` is also synchronised into
``apb_clk`` and ``apb_rst_n`` into ``clk``. The flip-flops of the APB handshake,
on both sides, are reset by either reset.

A reset must be held for at least 50 ns (five ``apb_clk`` periods, 53 ``clk``
periods) with both clocks running. This covers the two-stage synchronisers of
the other domain, one period of uncertainty at each, and clears every pipeline
stage, handshake and request in flight. What each reset does at the ports is
given in the interface specification.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - func
     - ``clk`` 943 ps, ``apb_clk`` 10 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - both at 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - bist
     - ``clk`` 943 ps, ``apb_clk`` 10 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST running

Full scan uses muxed scan flip-flops with synchronous resets. Scan chains never
cross clock domains. Each slice has four chains on ``clk`` with ports on its
spine edge. The top has 40 scan inputs and outputs: bits 4k to 4k+3 are the
chains of slice k, bits 32 to 38 the top's own chains on ``clk`` and bit 39 its
chain on ``apb_clk``. No chain holds more than 1,000 flip-flops. Clock gates
take ``scan_en`` or ``test_mode`` on their test enable.

Units
-----

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``tcf_input``
     - T0 skid buffer and ``pix_ready``
   * - ``tcf_sequencer``
     - slot table, window match, admission and memory schedule, ``adv``,
       broadcast register, header delay line
   * - ``tcf_output``
     - T2 merge and T3 skid buffer
   * - ``tcf_counters``
     - class counters and their resend window
   * - ``tcf_apb``
     - APB slave, four-phase handshake into ``clk``, register file
   * - ``tcf_mbist``
     - March C- controller
   * - ``tcf_reset``
     - reset synchronisers of both domains

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - function
   * - ``tcf_bank``
     - one macro pair, its BIST mux and comparator, instantiated twice
   * - ``tcf_forward``
     - window of pre-update words and the forwarding mux
   * - ``tcf_window``
     - the two match windows
   * - ``tcf_compare``
     - ``LANES`` compare lanes
   * - ``tcf_classify``
     - support, class and the new word
   * - ``tcf_writeback``
     - write-back register, pending register and the bank operations

The wrappers ``tcf_sram`` (one ``fakeram_256x128``), ``tcf_clock_gate``
(``ICGx1_ASAP7_75t_R``) and ``tcf_sync`` (two-flip-flop synchroniser) hold every
macro, clock gate and synchroniser of the design.

Size
----

``LANES`` sets the size of the compare stage only. The trial synthesis of the
slice at ``LANES`` = 8, the largest legal value, gives 9,226 cells (2,192
flip-flops), about a third of the 26,000 first estimated: the history lives in
the macros, and the datapath around them is narrow. At ``LANES`` = 4 the extra
stage S2b costs more flip-flops than the four lanes save (10,449 against
11,254 generic cells in a plain logic synthesis), and the peak rate halves.
``LANES`` is therefore 8, and the planned size of the slice is corrected to
9,200 cells. The top's own logic gives 13,691 cells (4,446 flip-flops) against
15,000 planned. Both counts are recorded in runs/trial_synthesis.rst.

Floorplan
---------

Slice
~~~~~

The outline follows from the trial synthesis: 5,618 um2 of macros (four
``fakeram_256x128`` of 16.72 x 84.0 um), 1,479 um2 of cells and 32 um2 of taps
give 7,129 um2, and 54% utilization gives a core of 13,200 um2. At 3:2 and
snapped to the site grid the core is 140.994 x 93.96 um inside a die of
143.154 x 96.12 um (1.08 um margin), smaller than the plan's first estimate
of 155 x 104 um.

The macros stand upright along the slice's outer (west) edge as two pairs.
From the outer edge: macro 0 (MY) flush with the core edge, channel A
(10 um), macros 1 (R0) and 2 (MY) back to back, channel B (10 um), macro 3
(R0). Each pair's pins face its channel, which holds the pair's input drivers,
hold buffers, pair mux and BIST comparator. Macro b is bank b. The datapath
(about 52 um wide after 2 um keep-outs) lies between macro 3 and the spine
edge, with the forwarding window and the compare lanes in its middle.

Every slice port is on the east (spine) edge on M4. ``clk`` is at the centre
of the edge and ``adv`` 0.5 um above it. The inputs (scan, test, lane,
window, reset and control word) lie north of the centre and the outputs
(BIST, fail bits, output lane, scan) south of it, following the spine, whose
input cluster is at its north end and output cluster at its south end.

The slice routes signals on M1 to M6. Its grid has M1/M2 rails, M5 straps in
pairs (0.12 um wide, 5.4 um pitch) that also reach the macros' M4 pins, and
M6 straps in pairs (0.288 um wide, 5.4 um pitch), which are the slice's supply
pins. Over the macro column the M6 straps take 176 of the 1,312 tracks (13%),
well inside the third left free for the read buses, write word and addresses
that cross the column.

Top
~~~

The eight slices stand in two columns of four beside a 36 um spine: slices 0
to 3 in the west column (R0) from north to south, slices 4 to 7 in the east
column (MY), each with its ports facing the spine. Channels are 12 um between
each column and the spine and 11.88 um between rows, with 12.96 um at the
south edge and 12.15 um at the north edge. The row pitch is 108.0 um, the
multiple of 2.16 um (the slice's row pair) nearest to the slice height plus
12 um, so every slice keeps its row parity and its M4 pins on track. The east
column's x is moved by 0.102 um onto the 0.108 um site grid. The die is
therefore 346.41 x 445.23 um.

All top pins are on M5 at a 0.144 um pitch, in a band centred on the spine:
the pixel input, APB, clock, reset, test controls and scan inputs on the north
edge, the filtered output and scan outputs on the south edge. Lanes are
ordered by where they leave the spine towards their slice.

The spine holds the input cluster, APB, BIST controller and sequencer at its
north end and the output cluster at its south end; the counters settle in its
middle. Top signals route on M1 to M7 and may cross the slices on M7. Each
``adv`` flip-flop is placed beside its slice's ``adv`` pin and fixed.

The top's grid adds M7 straps over the whole die, 0.544 um wide, one of each
net every 5.4 um (the pitch of the slices' M6 supply pins), joined to those
pins with a via cut pitch of 0.078 um, and M8 and M9 meshes. M8 and M9 are thin and no wider than 2 um by the rules, so each M8
strap position (20 um pitch) is a pair of 1.6 um straps and each bump column
on M9 a group of five 1.6 um straps 4 um apart, about the width of a bump
pad. The M9 groups lie under the bump grid: VDD columns every 50 um and VSS
columns 25 um from them, with the bump rows every 50 um. With a single 1.6 um
strap per column the top alone dropped 2.8% on VSS, and the groups brought it
to 1.5% on VDD and 1.7% on VSS with M7 at 10.8 um. The M7 pitch and offset
(Power) bring it to 1.17% and 1.07%, against the top's share of 1.6%.

Clocking
--------

``clk`` enters at the north edge and its tree runs down the spine. Each slice
has its own tree from its clock pin, with its root clock gates side by side at
the pin so that every sink sees the same gate depth, and the memories on the
register tree. The top's tree is to feed each slice pin early by that slice's
insertion delay, so that the skew across the hierarchy stays within 100 ps.
``apb_clk`` has its own small tree at the north end of the spine.

Power
-----

The static drop limit of 3% per rail at 1.25 times the peak workload is 2.4%
at the peak workload that sign-off simulates, with each macro at 2.4 mW. The
slice takes 0.8% and the top 1.6%, since their drops add.

The static analysis joins a slice's current to its pins on the slice's centre
line, and with M7 at 10.8 um two thirds of the top's drop lay in the 4.8 um of
M6 pin between that line and the nearest M7 straps. The M7 offset therefore
puts a strap of each net within 1.8 um of the centre line of both columns.

Top revision
------------

Release 1.2 lays the top out again from the netlist of the count snapshot
ECO, so its function is release 1.1's, with the slice of release 1.0. The die,
pins, slice places and orientations, grid, clocks and constraints are those of
the released top (Floorplan, Top). The revision moves the registers that meet
the slices into the slices' rows, plans repeaters on the spine's buses and adds
two clusters of spare cells for metal-only changes.

Floorplan by data flow
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.1
     - revision
   * - T1 lane bits of slice k (``LANE_IN_BITS`` = 56)
     - north end of the spine
     - box beside slice k's ``lane_in`` pins, in its row
   * - T2 merge bits of slice k (``LANE_OUT_BITS`` = 66)
     - south half
     - box beside slice k's ``lane_out`` pins, in its row
   * - T2 shared bits (header, ``merge_valid``, ``merge_hit``, hit index)
     - south half
     - box at the south end of the spine
   * - class counters
     - middle of the spine
     - box at the north end of the spine
   * - T1 control word, T0, T3, ``adv`` flip-flops
     - north end, north end, south end, beside each ``adv`` pin
     - unchanged

Each row box is 10 um wide, starts 2 um out from the slice's spine edge (its
keep-out) and spans the pins of its bus with 2 um to spare, so it lies in the
12 um channel. The registers are found from the slice: each ``lane_in`` pin is
traced back through inverters and buffers to its flip-flop, and each
``lane_out`` pin forward to the flip-flop that it loads, and the traced names
must be the lane and merge bits that the RTL package's widths give for that
slice. A lane bit's group also holds the gate that alone drives its D pin and
the inverter between its QN and the pin (168 cells a slice). The end boxes are
80 um tall and span the spine between the row boxes. Every box is a region
that holds its members and leaves room for other cells.

The control word stays at the north end as one tree down the spine. Each bit
has eight loads, two in each row, which a trunk with a tap at each row serves
(Repeater plan). A copy per row would add about 135 flip-flops that the RTL
does not have.

The move shortens no wire. It moves the long wires out of the slice-boundary
paths, which have about 500 ps on the top's side, into T0 to T1 and T2 to T3,
which are paths inside the top with a whole cycle.

Repeater plan
~~~~~~~~~~~~~

The spine's buses run north and south on its vertical layers, M5 and M7. A
repeater drives one stage of wire, and its edge at the far end must stay under
about 70 ps at SS: the layout tool's crosstalk repair cures nets between the
slices whose edges are slower than about 7.5% of the period. The stages below
start from a 40 ps edge, take the kit's Liberty tables at SS and the
platform's wire values (M5 19.3 ohm and 0.172 fF per um, M7 12.5 ohm and
0.147 fF per um), and are written by ``scripts/repeater_spacing.py``:

.. list-table:: far-end edge / stage delay (ps) and delay per um
   :header-rows: 1

   * - repeater
     - layer
     - 60 um
     - 100 um
     - 120 um
     - 150 um
   * - BUFx4
     - M5
     - 42 / 53, 0.89
     - 72 / 76, 0.76
     - 89 / 89, 0.74
     - 121 / 110, 0.73
   * - BUFx4
     - M7
     - 37 / 48, 0.80
     - 57 / 65, 0.65
     - 69 / 74, 0.62
     - 88 / 89, 0.59
   * - BUFx6f
     - M7
     - 26 / 32, 0.53
     - 43 / 45, 0.45
     - 54 / 52, 0.43
     - 72 / 63, 0.42

The repeaters are BUFx4 every 100 um: their edge is 57 ps on M7 and 72 ps on
M5, at the cure's limit on the slower layer, their delay per um is within 4%
(M5) and 10% (M7) of BUFx4's longest stage in the table, and BUFx4 is the
smallest cell that holds that edge. A row of the spine is
108 um, so the farthest row (about 330 um) takes four stages. The repeater
stage plans a trunk for every signal net with at most 12 loads, apart from
clocks, test controls, ties and ports: the loads are grouped by slice row, a
trunk runs from the driver each way, each row's loads hang on a tap at their
centre, and a row within 60 um of the last stage takes none. The first
repeater of each hop stands at its start, so no small driver sees a long
wire. Repeaters stand in the spine between the row boxes, are dont-touch, and
so are the nets between them, so that later repair neither removes nor
duplicates them. They are counted with the long-wire buffers.

The router chooses the layers. On the routed top the trunks run 36% on M5, 27%
on M7 and 29% on M3. Holding them to M6 and M7 by the layout tool's own layer
rule left 2,525 overflows at global route against 492, so the layers are
reported by the floorplan check and not held.

Spare cells
~~~~~~~~~~~

Two clusters of spare cells stand in the spine between the row boxes, from
20 to 100 um inside the north and the south end of the core: the north one
among the input, APB, BIST, sequencer and counters, where the 1.1 change
landed, and the south one among the output cluster. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - masters (LVT)
   * - scan flip-flops
     - 60
     - SDFHx1
   * - inverters
     - 230
     - INVx1 150, INVx2 60, INVx3 20
   * - AND-OR
     - 92
     - AO32x1 40, AO21x1 26, AO22x1 26
   * - five- to eight-input AO and OA
     - 69
     - AO33x2 12, AO222x2 12, AO322x2 10, AO332x1 10, OA33x2 8, OA222x2 9,
       OA331x1 8
   * - two- to four-input AND, OR and OA
     - 69
     - AND2x2 10, AND3x1 8, AND4x1 6, OR2x2 10, OR3x1 8, OR4x1 6, OA21x2 12,
       OA22x2 9
   * - buffers
     - 160
     - BUFx2 100, BUFx4 40, BUFx6f 20
   * - tie cells
     - 97
     - TIELOx1 85 (each drives the inputs of the next 8 spares), free
       TIEHIx1 6 and TIELOx1 6

The cells are mixed evenly and placed on every fourth row, about 3 um apart,
and fixed. A spare gate or buffer has its inputs on a tie cell and its output
open, and is dont-touch. A spare flip-flop has D on a tie cell, SE on
``scan_en``, CLK on the ``clk`` port's net, and SI and QN in the ``clk``
chains that the stitch builds by place. It stays free through the clock tree,
so that the tree builder puts it on an ungated leaf, and is dont-touch from the
end of the cts stage. Every spare is named ``spare_north_NNNN`` or
``spare_south_NNNN`` (ties ``spare_CLUSTER_tie_NNN`` and
``spare_CLUSTER_free_tie_NN``). The spares are not counted against the
synthesized cell ceiling and are reported apart.

Clock and timing closure
~~~~~~~~~~~~~~~~~~~~~~~~

The T2 merge bits stand within a few um of the ``lane_out`` pins, so a slice's
outputs reach them a few ps after the slice's own clock. Behind the balanced
tree, hold from S4 to T2 misses by up to 14 ps at FF before repair, and hold
repair pads those paths. A buffer on each slice's clock pin would move that
hold to T1 to S0, which has over 30 ps to spare, but it makes the slices
about 27 ps later at SS than the top's flip-flops, which breaks the 50 ps of
flat skew that the revision keeps, so the slices take their clock as the tree
gives it.

The routed top takes a timing ECO in two passes on extracted wires. The first
mends setup to 35 ps and hold to 8.5 ps with both corners loaded. Sign-off
times one corner at a time, and the port budgets count from the register
nearest the mean arrival at that corner, so the second pass mends hold again
with the fast corner alone. Only the new and resized cells move, and their
nets are routed again.

Metal-only change
-----------------

Release 1.3 changes the register interface of release 1.2 in metal alone, as
the chip would take it once its base masks are made. It starts from release
1.2's routed top as make rebuilds it, and the slice and its views are
release 1.0's.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.2
     - release 1.3
   * - ``RESEND_MISS`` (0x010)
     - a write clears it; a clear wins over a miss at the same edge
     - a read that the ``clk`` side serves without an error returns the count
       and clears it at that edge, and a miss at that edge makes the new count
       1; a write is ignored, as at any other read-only register
   * - ``ID`` (0x000)
     - 0x5443_4602
     - 0x5443_4603

With a clearing write, the misses that arrive between software's read and its
write are lost. The read now returns and clears in one step over the
handshake. The interface specification (Registers, Requests that meet) gives
the rule that the ports show.

Patch
~~~~~

The patched RTL changes the clear term of ``miss_count`` from the write decode
to the read decode (``take``, ``mapped``, not ``held_write``, word 4), the value
of bit 0 on a clear to ``resend_miss``, and bit 0 of the read value at word 0
to 1. In release 1.2's database the APB register block lies at x 145 to
150 um, y 375 to 402 um, and the north spare cluster 5 to 40 um east of it
(x 155 to 191 um, y 345 to 420 um), so the spares come from the north cluster.
The layout script (``flow/change/patch.tcl``) finds each cell from the
registers by query and only reconnects pins:

.. list-table::
   :header-rows: 1

   * - function
     - release 1.2's cells
     - spare taken
     - connections
   * - clear on a read
     - the AND-OR of the clear term (``held_write`` and ``take`` and
       ``mapped`` and word 4, or core reset)
     - INVx1
     - input on ``held_write``'s inverter, output to the clear term's
       ``held_write`` input
   * - bit 0 on a clear
     - the AND-OR of bit 0's next state
     - AO32x1
     - (clear or reset) and not reset and ``resend_miss``, or the old next
       state on both B inputs; output to ``miss_count[0]``'s D
   * - ``ID`` bit 0
     - the OR4 of bit 0's read value and the word 0 read decode
     - INVx1 and OR2x2
     - the inverter restores the word 0 read decode from its inverted net,
       and the OR2 joins it to one input of the OR4

Each net whose pins change loses its wires and is routed again, so the script
takes only nets that are wired on M1 to M3. That is why ``held_write`` comes
through a spare inverter (its flip-flop's own net climbs to M5), why the word
0 decode is taken from its inverted net (the true one reaches M4), and why a
spare whose tie net reaches M4 or above is passed over, which puts the OR2 at
35 um. Both B inputs of the AO32 take the old next state, since a free tie
cell with no connection counts as added once it drives a net. No net that
repair buffered changes its source: the clear term keeps its gate, so its
inverter and the buffer behind it still carry it to the sixteen bits.

Route
~~~~~

The changed nets are routed on M2 and M3 alone in a scratch session of the
patched database, in which every other net is made special with its shapes as
special wires, so that the router neither moves nor reroutes them. The
changed nets' wiring is then written into the patched database itself; a
database read back from DEF extracts each via as a resistor of its own and
gives other timing with nothing changed. The change routes with no violation
and needs no hold buffer. Sign-off's frozen table lists every layer but V1,
M2, V2 and M3 from the start. The frozen check counts the vias on a layer as
that layer's items, so a VIA12 is an item of M1, and connecting an M1 pin needs
one. Its exception list names the twelve nets that it prints for these via
landings: eleven gain a VIA12 at a pin that the change connects (the four spare
outputs that were open, and pins whose access point moved), and one tie net
loses the VIA12 at a spare input that left it. Each is on the patch stage's
list of touched nets. The via's M1 enclosure (0.018 by 0.022 um) lies inside
the cell's own M1 pin, so no M1 shape is drawn: the changed masks are counted
by an XOR of every layer of the two GDS files (``make change-masks``), which
stays the check of the M1 wires.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - cells added, removed, resized, moved (sign-off frozen)
     - 0
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - unchanged
   * - changed masks
     - at most four (V1, M2, V2, M3)
   * - spare cells taken
     - at most 30
   * - nets routed again
     - at most 200
   * - sign-off setup and hold at the top
     - at least +30 and +8 ps
   * - flat setup, hold and skew
     - at least +10 and +8 ps, at most 50 ps
   * - the top's own standard-cell power at the workload (TT)
     - within 0.1 mW of release 1.2's 19.90 mW

Release 1.2's own missed targets (cell area, cells, long-wire buffers, power,
SLVT share, flat setup of +15 ps) stay as the base's, since a metal-only
change does not touch them.

Second top revision
-------------------

Release 1.4 lays the top out again from the metal-only change's RTL (1.0's RTL
with the count snapshot and read-clear patches applied to a copy, ``ID``
0x5443_4603), synthesized as the released top was. The slice and its views,
the die, the pins, the slice places, the grid, the clocks, the constraints and
every limit are release 1.2's, and so are the floorplan by data flow, the
repeater plan and the places of the spare clusters. The revision mends the
causes of release 1.2's missed targets: the route stage's crosstalk cures,
hold repair, trunks on M3 and a tree that clocked every register alike. Its
stages and settings are in ``flow/revision2/``.

Register groups and latency plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flip-flops fall in groups, each with a planned clock arrival
against the slices' own flip-flops, the reference 0. The groups are found in
the database: a lane bit by tracing a slice's ``lane_in`` pin back through
repeaters to its flip-flop, a merge bit by tracing a ``lane_out`` pin forward
(``flow/revision2/groups.tcl``). Row r holds slices r and r + 4, row 0 at the
north end.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - flip-flops
     - planned arrival, SS / FF (ps)
   * - G_in
     - T0 skid buffer, ``pix_ready``
     - 931
     - 0 / 0
   * - G_lane
     - T1 lane bits
     - 448
     - 0 / 0
   * - G_merge_0 to G_merge_2
     - T2 merge bits of rows 0 to 2
     - 132 each
     - -20 / -14
   * - G_merge_3
     - T2 merge bits of row 3 and the shared T2 bits
     - 153
     - 0 / 0
   * - G_out
     - T3 skid buffer (``flt_valid`` is its first entry's valid bit)
     - 1,635
     - 0 / 0
   * - G_ctl
     - sequencer, control word, ``adv``, counters, APB core side, BIST,
       reset synchronizers, spare flip-flops
     - 1,056 (70 of them on ``apb_clk``)
     - 0 / 0

The offsets come from the trial trees: release 1.2's tree with no advance,
and this revision's cts stage with the plan, both on estimated wires before
hold repair, at FF (``make revision2-row-hold-cts``):

.. list-table:: worst hold slack at FF by row before repair (ps)
   :header-rows: 1

   * - row
     - S4 to T2, no advance
     - T2 to T3, no advance
     - T2 to counters, no advance
     - S4 to T2, planned
     - T2 to T3, planned
     - T2 to counters, planned
   * - 0
     - 12.0
     - 131.5
     - 86.9
     - 15.5
     - 131.7
     - 84.6
   * - 1
     - 11.8
     - 76.0
     - 136.1
     - 14.4
     - 67.5
     - 110.1
   * - 2
     - 10.7
     - 18.5
     - 166.7
     - 14.7
     - 17.3
     - 163.2
   * - 3
     - 10.1
     - 16.2
     - 158.5
     - -1.4
     - 11.7
     - 155.6

S4 to T2 misses the route stage's 10 ps hold margin on every row, and on
extracted wires by up to 14 ps. An advance a of a row moves its S4 to T2 slack
up by a and its T2 to T3 and T2 to counter slack down by a, so a row may take
no more than its shortest outgoing path less the margin allows: on release
1.2's tree 121 ps for row 0, 66 ps for row 1, 8.5 ps for row 2 and 6.2 ps for
row 3. Row 3 and the shared bits stand beside T3 and take none; S4 to T2 is
padded there. Rows 0 to 2 take 14 ps at FF, the S4 to T2 deficit. That is
5.5 ps more than release 1.2's tree allows row 2, but on this revision's own
trial tree row 2's T2 to T3 still reads +17.3 ps with the advance, over the
margin. An advance of 7 ps at FF for row 2, laid out together with a lower
edge limit for the cures, ended with 977 hold cells against 849 (the
revision's run record). The offset is built at SS, where the tree builder
works, as 20 ps, which the tree's cells scale to about 14 ps at FF on
estimated wires; on the routed top the merge groups read 8 to 11 ps early at
FF, within the report's 10 ps of the plan.

The tree builds the plan with its own clock cells: each G_merge_0 to G_merge_2
flip-flop's clock pin gets the planned latency before the tree is built, and
the tree builder realizes it as skew below the T2 clock gate, which serves all
four merge groups, and then removes it (``tools/top_pnr.mk``). Its skew bound
of 30 ps and its 60 ps limit on clock-pin slew hold within each group.
Sign-off's constraints keep propagated clocks and gain no latency.

Two means matter. Sign-off's, from which the port budgets count, is over the
top's own 4,549 registers on ``clk``; the flat one is over both levels, 22,085
registers, 79% of them slice flip-flops, which are counted at their slice's
clock pin plus the insertion delay of the slice's view. The gap between them
is kept in hand in the layout on the pixel and filtered-stream inputs
(``pix_valid``, ``pix_data``, ``flt_ready``): their setup is repaired 10 ps
beyond sign-off's budget, and in the timing ECO their hold 5 ps beyond it, so
that flat setup and hold meet +15 and +8 ps on the input nets themselves. The
group arrival report (``make revision2-group-arrival``) measured the gaps on
the routed top at 3.4 ps at SS and 0.9 ps at FF. Skew across the hierarchy,
offsets included, stays under the requirements' 100 ps.

The report gives each group's least, greatest and mean arrival and both means
at SS and FF, each corner in a run of its own, and fails a group more than
10 ps from its plan or with a spread over 30 ps, and a spread across the
hierarchy over 100 ps. The port registers' distance from sign-off's mean is
printed; sign-off's own clocks check judges it.

Scan order by leaf
~~~~~~~~~~~~~~~~~~

The stitch after the first placement builds the seven ``clk`` chains from
strips by place as before, and each chain must start and end on a G_ctl
flip-flop within 100 um of its ``scan_in`` and ``scan_out`` pins. A strip
without one trades flops with the strip that holds the nearest, one for one,
so the lengths stay 650 and 649 (chains 33 and 37 took spare flip-flops of
chains 35 and 36). After the tree, the ``scan_order`` stage orders each chain
anew over the same members: flops are grouped by clock leaf and planned
arrival, the groups are walked along the line from ``scan_in`` to
``scan_out``, and a leaf's flops run as a snake. A chain crosses from a later
group to an earlier one freely. Where it passes from an early G_merge group to
a later one, a lockup latch (DLLx1, open while its clock is low, allowed for
this use alone) takes the launching flop's QN, is clocked from that flop's own
leaf and stands beside it, so the new bit reaches the next flop half a shift
cycle later. Early leaves less than 40 um apart along the chain share one
latch; one latch a chain put hops of up to 426 um into the chain and broke func
setup by 196 ps. No chain ends on a synchronizer's first stage, and the spare
flip-flops keep their chains and ungated leaves.

Repeaters and crosstalk cures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's design repair cures every signal net that it may change,
not only nets at the slices, whose edge at SS at any load is over 71.263 ps,
and nets that come within a margin of that limit which grows with length, by
about 0.25 ps a um (``tools/cure_rule.txt``). It sizes the driver where that
suffices, and buffers the net otherwise. Release 1.2's 4,450 cures classed by
the driver of the cured net are in the revision's run record: inverters and
buffers behind flip-flop outputs, the planned repeaters' last hops, port
buffers on 50 to 100 um of wire, and flip-flops with slow QN edges.

Each class is mended at its cause:

* driver size: before the route stage's repair, every flop, inverter and
  buffer whose edge at a load on the global routes passes 66 ps less 0.22 ps
  a um of the net's span is sized up one step, twice, so that the repair
  finds a sharper edge and no cure to make;
* layer: the trunks between planned repeaters are held to M5 to M7, which has
  about half of M3's resistance, by the layout tool's layer rule; the global
  route with the hold wrote no congestion report, as none was written without
  it, the repair's incremental route cleared the 87 overflows that it met in
  its own passes, and on the routed top 99.8% of the trunk wire lies on M5 to
  M7 (29% on M3 in release 1.2);
* stage length: the nets between data ports and slices, which cross most of
  the die, take planned repeaters like the spine's buses (48 behind inputs,
  the port's own buffer standing in for the first one, and 72 before
  outputs), and the timing ECO makes the repeaters behind inputs BUFx6f,
  whose stage of 100 um ends at 43 ps on M7 where BUFx4's reaches 72 ps on
  M5;
* port buffers are LVT, since SLVT bought their paths nothing, apart from
  ``pix_valid``, ``flt_ready`` and ``scan_in``; the design repair takes its
  buffers from LVT and RVT.

The crosstalk repair stays on.

Hold cells
~~~~~~~~~~

Hold repair alone may take the delay cells HB1xp67 to HB4xp67 and RVT buffers;
every other buffer is barred for the step, and every other step keeps release
1.2's cell list. The repair pads only the ends under its margin
(``tools/layout_hooks.tcl``): without that, the route stage put 2,296 cells on
435 failing ends, most on ends that already met it, with it 437. Hold waits
for the scan order, so the cts stage repairs setup alone, the route stage
pads with a 10 ps margin on the global routes, and the timing ECO with 8.5 ps
on the extracted wires, 13.5 ps on the data inputs.

Spare cells
~~~~~~~~~~~

The two clusters stand at release 1.2's places and hold release 1.2's mix
with ten NAND2x1, NOR2x1, XOR2x1 and XNOR2x1 each added (5.25 um2 a cluster),
720 cells and 102 ties a cluster. The dry mapping of the 1.1 change onto the
north cluster stays the check that a change of that size fits.

Cell and area budget
~~~~~~~~~~~~~~~~~~~~

The cell ceiling of 22,500 without spares is the sum of its parts. With
synthesis (13,848 cells), the planned repeaters (2,059), the port buffers
(1,112), the tree and the other repair buffers at release 1.2's counts (about
2,180 with the planned repeaters and port buffers taken out, about 1,030),
the four caps (1,500 hold cells, 2,200 cures, 500 other long-tree buffers,
250 offset cells and latches, 4,450 in all) leave:

    13,848 + 2,059 + 1,112 + 1,030 + 4,450 = 22,499

Area: the ceiling of 3,475.84 um2 with the spares less their 172.39 um2 leaves
3,303.45 um2 for the top's own cells, against 3,786.72 um2 in release 1.2,
so the repairs must give back about 483 um2, which the caps give: 3,271 fewer
hold cells at about 0.08 um2 and 2,250 fewer cures at about 0.08 um2 are
about 440 um2, and 510 fewer long-tree buffers about 40 um2. 13.82% of 22,500
cells is 3,110 SLVT cells, against 3,497 in release 1.1 and 4,098 in release
1.2, so the cells removed must be mostly SLVT.

Targets of the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - target
   * - top's own cells after layout, spare cells apart
     - 28,258
     - at most 22,500
   * - top's own cell area with the spare cells (sign-off goal)
     - 3,948.18 um2
     - at most 3,475.84 um2
   * - top's own standard-cell power at the workload (TT)
     - 19.90 mW
     - at most 17.46 mW
   * - top's SLVT share
     - 14.53%
     - at most 13.82%
   * - hold buffers and delay cells
     - 4,771
     - at most 1,500, scan paths at most 300
   * - route-stage crosstalk cures, each counted once
     - 4,450
     - at most 2,200
   * - other repair buffers on trees over 100 um
     - about 1,010
     - at most 500
   * - tree offset cells and lockup latches
     - none
     - at most 250
   * - sign-off setup and hold at the top (goals)
     - +39.6 / +9.0 ps
     - at least +30 / +8 ps
   * - flat setup and hold
     - +10.48 / +8.89 ps
     - at least +15 / +8 ps
   * - clock arrival
     - flat skew 38.6 ps
     - each group within 10 ps of its plan, its own spread at most 30 ps;
       across the hierarchy at most 100 ps; port registers within sign-off's
       47 ps of its mean

Speed grade at 1.2 GHz
----------------------

Release 1.5 is a faster grade of the same filter: ``clk`` at 833 ps in func
and bist (SS, 0.63 V, 100 C), 10 ns in shift, ``apb_clk`` at 10 ns, with
release 1.3's function (1.0's RTL with the count snapshot and read-clear
patches, ``ID`` 0x5443_4603) and release 1.3's cycle behaviour at every port:
latency 11 cycles from an empty filter and a full-rate frame of 1,035 cycles.
No pipeline register is added. The outlines, macro places, pins, die, slice
places, grid and ``LANES`` = 8 are release 1.4's, and release 1.4 stays the
1.06 GHz grade. The grade's limits are ``signoff/tcf_slice_1200.limits.toml``
and ``signoff/tcf_1200.limits.toml``.

The grade runs release 1.4's make targets at 833 ps in a folder of its own: a
copy of the checkout, brought up to date by content at every call, in which
the files that ``flow/grade/overlay.txt`` lists stand in for the 1.06 GHz
grade's, with its own build tree (``make grade-TARGET``; ``flow/grade.mk``).
No file of an older release changes, and release 1.4's results are not
touched.

Budgets
~~~~~~~

The top keeps the requirements' budgets in ps (input 425 ps with a 20 ps
minimum, output 380 ps, APB 5 ns), since the depth engine's and the packer's
paths set them, not the period; the port registers stay within sign-off's
41.6 ps (5%) of its mean. Each memory draws 2.72 mW at the simulated peak and
3.40 mW at 1.25 times it: the same energy an access at 943/833 times the
accesses.

The slice's budgets are rederived from the routed top (``make
grade-budgets``, ``scripts/slice_budgets.tcl``): for every pin of every slice,
the top's arrival at an input pin, or the time by which the top needs an
output, counted from the slice's own mean register arrival, which is the
slice's clock pin arrival at the top plus the slice's mean arrival from its
clock port (``scripts/slice_mean.tcl``). An input delay is the arrival less
that mean; an output delay is the mean plus the period less the uncertainty
less the required time. Each budget is the worst of its kind over the eight
slices with 20 ps in hand, rounded up to 10 ps, and at least the 20 ps floor.

.. list-table::
   :header-rows: 1

   * - slice ports
     - first derivation (ps)
     - budget at 833 ps
     - on the routed top, origin at the clock pin (ps)
     - at 943 ps
   * - inputs
     - 231.7 (``bist_addr``)
     - 260 ps, minimum 20 ps
     - ``lane_in`` 129.9, control word 473.4, ``win_slope`` 520.2
     - 500 ps
   * - ``adv`` into the root clock gates
     - -218.8
     - 20 ps
     - 118.6
     - 150 ps
   * - outputs
     - 473.4 (``lane_out``)
     - 500 ps
     - ``lane_out`` 183.5, ``bist_fail`` 574.7
     - 500 ps

The budgets in force come from the first derivation, on the top laid out on
the trial slice, whose script took the slice's clock pin arrival from the
first point of a path out of the slice, which is its output pin, so that the
slice's clock-to-output counted into its mean: its inputs read about 300 ps
early and its outputs about 300 ps late. With the origin at the clock pin, the
routed top of the final layout gives the last column: ``lane_in`` (T1 to S0)
arrives by 129.9 ps and ``lane_out`` (S4 to T2) is needed 183.5 ps before the
next edge, well inside the budgets in force, while the control word, the
window words, ``adv`` and the BIST inputs arrive later than the budgets say.
A slice laid out with budgets from the last column (150, 550, 140, 210 and
600 ps) left the top at -11.2 ps by the layout's extraction, and was not
taken; with the branch delay cells upsized in place of a second cell in series
it left the top at -1.95 ps, and with budgets raised only where the routed top
binds the slice more (the lanes kept at 260 and 500 ps) at +0.6 ps. The
rederived budgets stay open after these three attempts (the grade's run
record). Flat timing
across both levels, which times every one of these paths through both
netlists, passes: the slice's input and output registers stand at its edge.

Scan port registers
~~~~~~~~~~~~~~~~~~~

Each of the 32 chains through the slices takes a scan flip-flop of its own at
both of its scan ports (``scan_port_in_N`` and ``scan_port_out_N``,
SDFHx1): the flop beside ``scan_in[N]`` takes the port on SI and D and drives
the slice's scan input, and the flop beside ``scan_out[N]`` takes the slice's
scan output and drives the port. Both are clocked from ``clk`` ahead of every
clock gate, so the tree gives them an ungated leaf, and both count in the
chain, which grows from 548 to 550 flops. The long scan nets across the spine
then run from register to register over a whole period in func and bist, and
the ports meet the pixel budgets with no exception. Each flop's QN inverts its
chain; the scan test traces every chain with its new length and polarity.
Sign-off's ``equiv`` and ``rtl`` compare the functional mode, with
``scan_en`` and ``test_mode`` at 0, and hold the slices' scan inputs
(``u_slice*/scan_in*``) at 0 as well: the scan port registers drive them in the
final top, while the RTL and the synthesised netlist take them from the ports,
and a slice reads its scan inputs on its scan flops' SI pins alone, which its
own sign-off compares with ``scan_en`` at 0 and the scan inputs free, so their
value reaches no output in functional mode. The grade's own equivalence proof
(``make grade-speed-equiv``) runs beside them and takes the slices' scan
inputs from the ports in a copy of the netlist, as the RTL does.

Clock plans
~~~~~~~~~~~

The slice's latency plan: the S2 window registers (``u_window.upper`` and
``lower``) take their clock one BUFx4 step later on their own branch of each
leaf net, ahead of timing repair (``flow/grade/slice_corners.tcl``), about
+47 ps at SS against the slice's mean. The product sums from the S1 product
registers into them were the slice's longest paths (+7.4 ps in the trial),
and their paths into the compare lanes held over 170 ps. The product
registers keep their clock, since the paths into them held only 20 ps. The
slice's port registers stay at the mean, within its port budgets.

The top's plan is release 1.4's, rederived at 833 ps: S4 to T2 hold does not
follow the period, so the T2 advance of rows 0 to 2 stays at -20 ps at SS, and
row 3 with the shared T2 bits takes the same advance, since T2 into the class
counters was the top's shortest class at sign-off and T2 to T3 hold, which
held row 3 at 0 in release 1.4, now takes its delay cells on the branches
(below). The scan order needs G_ctl at the latest arrival, so no group runs
later than it. The fast column states what the grade's tree gives at FF
against the grade's slices: the merge rows at -4 ps and the other groups at
+10 ps; the tree builds the slow column alone.

Hold at the branches
~~~~~~~~~~~~~~~~~~~~

An end whose setup is tight at SS (under 60 ps) takes its hold delay on the
branch of its hold path next to the launching register or the input port's
buffer, past planned repeaters, and not at its own input, which its setup path
crosses (``flow/grade/hold.tcl``). The T3 entries' inputs meet both: an early
T2 merge group launches into them at FF, and ``flt_ready`` reaches them at the
end of the cycle; the T0 entries' inputs meet ``pix_data`` at once and
``pix_valid`` at the end of the cycle. Delay cells that earlier repairs put
before such inputs come out before hold is repaired again. With FF alone
loaded, in the timing ECO's second pass, a branch stands where its setup at FF
leads the end's by 100 ps, is over 450 ps, or, from a pixel input, over 215 ps,
which by the kit's SS to FF delay ratio of about 1.8 keeps its setup at SS
over 60 ps.

Synthesis, ports and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are synthesized against 40 ps more setup uncertainty on ``clk``
than the constraints give, since the layout read the top's adders and input
cones 20 to 25 ps slower than synthesis's estimate at 833 ps; the layout and
sign-off keep the constraints' 30 ps. ``pix_valid`` and ``flt_ready``, which
select every bit of a T0 or T3 entry, take BUFx6f port buffers at the root of
their trees. The top's tree and route stages aim their setup repair at +25
ps, since the timing ECO on the routed top changes a few cells at a time and
at 833 ps took back every change; the ECO's hold margin is 12 ps, since
sign-off read hold 3 ps under release 1.4's 8.5 ps. The RTL is release 1.3's:
a restructure of T3 that took ``flt_ready`` off its pop and keep terms was
laid out once and lost 40 ps through the tree that the layout built on the
port, and was not taken (the grade's run record).

Class counter correction (release 1.5.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5.1 is release 1.5 with the class counters corrected (Class
counters), ``ID`` 0x5443_4604. The correction is one RTL patch of the top's
``tcf_counters`` and ``tcf_apb`` (``eco/speed_grade_repair/rtl.patch``); the
slice does not change. The grade's top is laid out from release 1.5's RTL as
before, and the corrected RTL, synthesized apart, is patched into the routed
database (``flow/repair.mk``): the corrected netlist's cones of every count
and update register and of the ``ID`` read bits whose logic differs (found by
simulating both netlists from the same register values), rebuilt back to their
starting registers and ports. The patch adds the 19 flip-flops of the entries'
count states and the last hit index and 584 gates, and removes 447. The new flip-flops take the nearest
clock leaf with room and join a scan chain ahead of the nearest flip-flop of
``clk``; the new cells are placed between their pins and legalized with every
other cell locked, and the changed nets are routed again. Setup and hold are
then repaired on the changed endpoints and the new flip-flops alone, since
placement estimates misjudge the routed paths of the rest of the top, which
keep their routed timing. The grade's final stage reads the patched database,
so every check and the hand-off see it.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (943 ps)
     - target at 833 ps
   * - sign-off setup / hold, slice and top (goals)
     - slice +62.8 / +9.6 ps, top +35.7 / +10.3 ps
     - at least +15 / +8 ps at each level
   * - flat setup / hold / skew
     - +29.29 / +9.57 / 37.0 ps
     - at least +10 / +8 ps; at most 100 ps
   * - port registers
     - within 47 ps of sign-off's mean
     - within 41.6 ps at every corner
   * - cells after layout
     - slice 12,082, top 22,097 without spares
     - at most 10% more at each level (13,290 and 24,306)
   * - SLVT share
     - slice about 1%, top 10.85%
     - at most 35% at each level and overall
   * - standard-cell power at the workload (TT)
     - slice 23.3 mW, top 18.64 mW
     - at most 1.2 times at each level (27.96 and 22.37 mW)
   * - hold cells at the top
     - 716
     - at most 1,500
   * - idle standard-cell power
     - 9.5%
     - at most 15% of full load
   * - static IR drop at 1.25 times the peak, memories at 3.40 mW
     - VDD 1.58%, VSS 1.42%
     - at most 3% per rail
   * - latency / frame
     - 11 / 1,035 cycles
     - the same, from the bench at 833 ps
