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

The mutation check at commit 7155be9 passed both bars. Its survivors, each of
which still needs a sharper test, are:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why it survives
   * - 21
     - ``tcf_forward``, a forwarding-window bit of slice 3 stuck at 1
     - no resend at that distance in slice 3 had the bit low
   * - 28
     - ``tcf_bank``, a BIST mismatch bit stuck at 0
     - no run injects a memory fault, so BIST never sees a mismatch
   * - 31
     - ``tcf_slice``, the S1 load enable stuck at 1
     - it only loads bubbles' data, which no output uses; no test can show it
   * - 98
     - ``tcf_writeback``, a bank write stuck at 1
     - the stray writes land on words that the runs do not read again
   * - 103
     - ``tcf_bank``, a functional write stuck at 1
     - as 98
   * - 110
     - ``tcf_apb``, the acknowledge term of the request take stuck at 1
     - a repeated register access has no effect that a port shows
