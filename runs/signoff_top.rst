Whole sign-off runs of the top
==============================

Both runs use the slice's passing whole run (runs/signoff_tcf_slice.txt) for
the ``levels`` check. Excerpts of the reports are in
runs/signoff_tcf_first.txt and runs/signoff_tcf_second.txt.

First run
---------

At commit 8a65545 (single M9 strap per bump column), with
``signoff run signoff/tcf.toml --record -j 4``. Verdict: SIGNOFF FAIL, 26
checks passed, three failed::

   FAIL  structure  unread_input: 16 unread inputs not listed under [[allow]]
                    what = "unread_input": apb_pwdata[16], ... and 11 more
   FAIL  crossings  unlisted/func: 922 crossings with no [[crossing]] entry:
                    u_apb.acknowledge (clk) to u_apb.u_acknowledge_sync ...
   FAIL  ir         drop/VDD: 2.6324 % (at most 1.6), 18.4 mV at u_slice6
                    drop/VSS: 2.7911 % (at most 1.6), 19.5 mV at u_slice1

No register field uses write-data bits 31 to 16, so those inputs are entered
under ``[[allow]]`` with that reason. The APB handshake's crossings are listed
as two synchronisers (request and acknowledge levels) and two qualified groups
(the request words held from the apb_clk side, the response words held from
the clk side). The drop came from the thin top metal: one 1.6 um M9 strap per
bump column (0.4 ohm a square) and 1.6 um M8 straps carried the whole 204 mW.
M8 and M9 may be no wider than 2 um, so each M9 column became a group of five
straps 4 um apart and each M8 position a pair; the feed points cover every
strap of a group.

Second run
----------

At commit 4d9b9b3 with ``signoff run signoff/tcf.toml --record -j 6``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - structure
     - FAIL (16 unread inputs)
     - PASS
   * - crossings
     - FAIL (922 unlisted)
     - PASS (8 items)
   * - IR drop VDD / VSS
     - 2.63% / 2.79%
     - 1.52% / 1.66%
   * - setup at SS / hold at FF (ps)
     - +48.3 / +3.6
     - +34.7 / +8.5
   * - power
     - 204 mW
     - 204 mW

Verdict: SIGNOFF FAIL with 28 checks passed and ir failed on VSS alone::

   FAIL  ir   drop/VSS: 1.6557 % (at most 1.6), 11.6 mV at u_slice2 (71.577, 168.453)
   PASS  drc  3 of 3 items passed (315 of the die's 1575 windows)
   PASS  levels, goals, slack (54), clocks (24), gatesim (24), mutants, coverage

The clock skew is 19.1 ps and the port skew 8.2 ps. Power is 203.6 mW, of which
186.2 mW are the slices (23.27 mW each, from their own run) and their macros.
The worst VSS point lies in slice 2, midway between two VSS bump columns, so
the remaining drop is lateral, in M8 and M7 over the slices. Both levels added
at 1.25 times the peak give 2.46% (``make ir-total``), inside the
specification's 3%; the top's locked share of 1.6% is missed by 0.06 points
and is listed in signoff/pending. The next step is denser M7 straps over the
slices, which the top signals share, so it needs a new route and a whole run.
