Mutation runs failed with no mutant on
======================================

The first ``signoff run signoff/tcf.toml --only mutants`` (at commit af5b178)
stopped before drawing any mutant::

   ERROR mutants      0 of 1 items passed, 82 s
     error run: with no mutant on, run test=workload of tcf_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL: output beat frame 1 column 2
     row 4 differs; lane 5 expected echo0 v1 r2775 s0 c1, echo1 v1 r10685 s1
     c2, seen echo0 v1 r2775 s0 c1, echo1 v1 r10685 s0 c1

Every run failed the same way: echo 1 lost its support in the first frame with
history. The bench was rebuilt on a netlist written by Yosys from the same RTL,
and a monitor on slice 5 showed the read word's slot 0 echo 1 field (bits 29 to
15) as zero where the RTL simulation had the stored echo. The write-back word
is built in ``tcf_classify`` with part-selects whose base depends on the slot
(``next_word[30*slot+15 +: 15]``), and the Yosys reading dropped the echo-1
field of that assignment, while Verilator reads it as written.

The fix writes the beat's slot with a loop over the four slots and constant
part-selects. Afterwards all twelve runs passed on the Yosys netlist and on the
RTL, and the mutation check ran through.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - bench on the RTL (Verilator)
     - 12 passed
     - 12 passed
   * - bench on the RTL as Yosys reads it
     - 0 of 12 passed
     - 12 passed
   * - ``--only mutants``
     - ERROR before the draw
     - PASS (see below)

The mutation check then passed both bars with six survivors. Three got
sharper tests: 28 (a BIST mismatch bit) is caught by the ``bist`` run's faulty
bit in every macro, 110 (the acknowledge term of the APB request take) by the
``apb`` run clearing ``RESEND_MISS`` while misses stream in, and 21 (a
forwarding-window bit) by ``backpressure`` with seed 2. In the whole runs of
both levels the bars read 90% and 80% (slice) and 96.7% and 90% (top). The
three that remain cannot change any output:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no test can show it
   * - 31
     - ``tcf_slice``, the S1 load enable stuck at 1
     - at ``LANES`` = 8 it only loads the contents of bubbles, which get no
       write-back and reach neither T3 nor the counters; it matters for S2b at
       ``LANES`` below 8, which the sign-off bench cannot select (a mutated
       copy at ``LANES`` = 4 fails 8 of the 12 runs)
   * - 98
     - ``tcf_writeback``, a bank write enable stuck at 1
     - its only effect is a write of the pending word into the address being
       read; the read still returns the old word, the beat's own write-back
       rewrites the address five slots later, and admission holds every read
       of an address with a write-back in flight or pending
   * - 103
     - ``tcf_bank``, the functional write stuck at 1
     - as 98

Mutated copies of 31, 98 and 103 pass all twelve runs, which fits these
arguments but is no proof.
