CI time
=======

CI (``.ci/run``, which calls ``make ci``) aims at 20 minutes. Each run below
was alone on the machine (15 cores), on a fresh clone with an empty build/ and
an empty ``HOME``; the times are wall-clock from the start of ``.ci/run`` to
its exit.

.. list-table::
   :header-rows: 1

   * - commit
     - CI
     - time
     - outcome
   * - 3d9187a
     - serial: each part after the other, sign-off runs on 8 cores
     - 1,329 s (22.2 min)
     - passed, over the aim
   * - fb483c6
     - five lanes side by side (scripts/ci_lanes.sh)
     - 673 s (11.2 min)
     - passed
   * - 7b10c49
     - five lanes side by side, release 1.3.1's records and README added
     - 674 s (11.2 min)
     - passed
   * - 2712439
     - five lanes side by side, the early lane also placing release 1.4 and
       running its early checks
     - 983 s (16.4 min)
     - passed
   * - 87c3c7c
     - six lanes side by side, the sixth with the 1.2 GHz grade's flow and
       early checks; run beside the release run of release 1.5, not alone
     - 1,068 s (17.8 min)
     - passed
   * - 9b06948
     - six lanes side by side, alone (release 1.5 with the slices' scan
       inputs held in the top's sign-off comparison, its records and README)
     - 982 s (16.4 min)
     - passed
   * - fc7e5d8
     - seven lanes side by side, alone (release 1.5.1: the delivered
       release's function lanes and their mutants)
     - 1,481 s (24.7 min)
     - passed, over the aim

Release 1.3's 23 minutes were measured while ``make signoff`` shared the
machine.

Serial run (3d9187a)
--------------------

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - top's function checks (lock, design, bench, coverage, mutants; 8 cores)
     - 424 s (bench 140 s, mutants 423 s from the start)
   * - slice's lock and design
     - 7 s
   * - ECO's sources and bench
     - 261 s
   * - change's sources and bench
     - 310 s
   * - flow checks (slice to placement with its gate, equivalence, floorplan
       checks and self-tests, gate self-test)
     - 71 s
   * - early constraint checks of the slice, the top and the revision, with
       the top's synthesis, the slice's views and the revision's placement
     - 254 s

Lanes (fb483c6)
---------------

The parts are independent but for the early checks, which read the slice's
placement from the flow checks, so those two share a lane. Every part of the
serial CI runs, with the same sign-off groups; only the cores given to each
sign-off run change (6 for the top's function checks, 4 for each bench, 2 for
the early checks, about 15 while the benches run). A lane that fails fails
CI, and its log is printed with the others; this was seen on a lane made to
fail.

.. code-block:: text

   ci lane ci-function-top: passed in 394 s
   ci lane ci-function-slice: passed in 8 s
   ci lane ci-function-eco: passed in 271 s
   ci lane ci-function-change: passed in 342 s
   ci lane ci-early: passed in 667 s
   ci: 5 passed, 0 failed, 671 s

The flow checks and early constraint checks are now the longest lane: on two
cores the three early runs took 142, 116 and 246 s, against 60, 44 and 108 s
on eight in the serial run.

Lanes with release 1.4 (2712439)
--------------------------------

The early lane now also lays release 1.4 out to its placement (the change's
synthesis first) and runs the second revision's early checks on it, which
makes it 308 s longer; it stays the longest lane, within the aim.

.. code-block:: text

   ci lane ci-function-top: passed in 461 s
   ci lane ci-function-slice: passed in 9 s
   ci lane ci-function-eco: passed in 327 s
   ci lane ci-function-change: passed in 397 s
   ci lane ci-early: passed in 975 s
   ci: 5 passed, 0 failed, 981 s

Lanes with the 1.2 GHz grade (87c3c7c)
--------------------------------------

A sixth lane, ``ci-grade``, synthesizes the grade's slice, places it and runs
its gate, floorplan check and the equivalence of its placed netlist, then its
early constraint checks at 833 ps; then it lays the slice out to its views,
places the grade's top on them and runs the top's early checks. The run was
made beside the release run of release 1.5 on another build, so its time is
not a time alone: the early lane took 1,056 s, the top's function lane 469 s,
the change's 407 s, the ECO's 330 s, the grade's lane 570 s and the slice's
function lane 9 s, 1,068 s in all. The grade's lane alone, beside make
signoff's top sign-off, took 8.3 minutes.

Alone, with release 1.5 signed off (9b06948)
--------------------------------------------

The same six lanes, alone on the machine on a fresh clone with an empty build/
and an empty ``HOME``: the early lane took 968 s, the top's function lane 443
s, the change's 397 s, the ECO's 317 s, the grade's lane 512 s and the slice's
function lane 9 s, 982 s in all, within the 20 minutes.

Release 1.5.1: the delivered release's function lanes (746f011)
---------------------------------------------------------------

The top's function lane now runs sign-off's lock, design, bench and coverage
on release 1.5.1's configuration (``signoff/tcf_1200.toml``, its RTL and bench
at 833 ps), and a seventh lane its mutants; the slice's lane runs the grade's
slice configuration and the open failures self-test. Each of the two top
lanes builds the grade's bench, whose testbench module is one 10 MB C++ file
and took about nine minutes to compile. One lane with all five checks, run
alone in the development build, took 22 minutes (bench 628 s, coverage 636 s,
mutants 1,326 s, all passed), which is why the mutants have a lane of their
own. The seven lanes then ran on a fresh clone of 746f011 with an empty build/
and an empty ``HOME``, beside make signoff's layout and sign-off of another
build and beside layout and equivalence runs of the development build, so
their time is not a time alone:

.. code-block:: text

   ci lane ci-function-top: passed in 1295 s
   ci lane ci-function-mutants: passed in 904 s
   ci lane ci-function-slice: passed in 13 s
   ci lane ci-function-eco: passed in 366 s
   ci lane ci-function-change: passed in 473 s
   ci lane ci-early: passed in 1521 s
   ci lane ci-grade: passed in 794 s
   ci: 7 passed, 0 failed, 1521 s

The same seven lanes on a fresh clone of 0dcc630, with an empty build/ and an
empty ``HOME``, beside the own checks and the hand-off of make signoff on
another build, so again not alone; every lane passed, the early lane last:

.. code-block:: text

   ci lane ci-function-top: passed in 1215 s
   ci lane ci-function-mutants: passed in 835 s
   ci lane ci-function-slice: passed in 12 s
   ci lane ci-function-eco: passed in 349 s
   ci lane ci-function-change: passed in 448 s
   ci lane ci-early: passed in 1345 s
   ci lane ci-grade: passed in 717 s
   ci: 7 passed, 0 failed, 1345 s

Neither run was alone on the machine. The same seven lanes then ran alone on
the machine, on a fresh clone of fc7e5d8 (release 1.5.1's records of its make
signoff on 3359aab) with an empty build/ and an empty ``HOME``; every lane
passed, in 1,481 s (24.7 minutes by ``time .ci/run``), over the 20 minutes:

.. code-block:: text

   ci lane ci-function-top: passed in 1321 s
   ci lane ci-function-mutants: passed in 924 s
   ci lane ci-function-slice: passed in 15 s
   ci lane ci-function-eco: passed in 406 s
   ci lane ci-function-change: passed in 490 s
   ci lane ci-early: passed in 1481 s
   ci lane ci-grade: passed in 859 s
   ci: 7 passed, 0 failed, 1481 s

Alone, the early lane took 1,481 s, where it took 968 s with release 1.5
(9b06948), and the top's function lane 1,321 s, where it took 443 s on
release 1.0's RTL: the seven lanes share the machine's cores, and each of the
two top lanes builds the grade's bench.
