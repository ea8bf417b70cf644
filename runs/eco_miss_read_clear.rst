Metal-only change miss_read_clear (release 1.3)
================================================

Release 1.3 changes release 1.2's routed top in metal alone so that a read of
``RESEND_MISS`` clears it and ``ID`` reads 0x5443_4603 (specification,
Metal-only change). The patch is ``flow/change/patch.tcl`` on release 1.2's
final database as make rebuilds it, the changed nets are routed by
``flow/change/route.tcl`` and copied into the patched database by
``flow/change/import.tcl``, and the released final stage follows. The figures
come from ``make signoff`` on a clean checkout with an empty build (make
signoff record, Release 1.3).

.. image:: tcf_change_map.png

The picture shows the APB register block (left) and the north spare cluster
(right, spares in light green): the four taken spares as red squares, the
cells on the changed nets in blue, and the changed nets' M2 wires in orange and
M3 wires in purple. The long orange rows are the tie nets of the taken spares,
routed again without the pins that left them.

Patch
-----

``miss_count``, the read decode and ``held_rdata`` were found by query in
release 1.2's database: the APB register block lies at x 145 to 150 um, y 375
to 402 um, and the north cluster at x 155 to 191 um, y 345 to 420 um. The
script traces each gate from the registers and checks that exactly one
candidate is found.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - place (um)
     - function
     - farthest cell on its nets
   * - ``spare_north_0387``
     - INVx1
     - 158.6, 388.1
     - ``held_write`` inverted for the clear term (``_22081_``, A1)
     - 18.3 um
   * - ``spare_north_0262``
     - AO32x1
     - 161.8, 374.1
     - bit 0 on a clear: (clear or reset) and not reset and ``resend_miss``,
       or the old next state on B1 and B2
     - 28.5 um
   * - ``spare_north_0260``
     - INVx1
     - 155.3, 374.1
     - the word 0 read decode from its inverted net
     - 39.6 um
   * - ``spare_north_0374``
     - OR2x2
     - 183.0, 386.0
     - bit 0 of the read value joined with the word 0 decode, into the OR4
       ``_21900_``
     - 44.4 um

The patch is proved equal to the patched RTL by sign-off's ``equiv`` (against
the patched RTL's synthesis) and ``rtl``, and by ``make change-equiv`` (the
final top against the patched RTL, slices as boxes). The self-test proves
release 1.2's top against the same RTL, which differs first at
``apb_prdata[0]``.

Route
-----

Fourteen nets change their pins: four new ones, seven of release 1.2's logic
and three tie nets. In the scratch session the other 29,801 nets are held as
special wires, and the router took the fourteen on M2 and M3 in 3.6 s with no
violation: 396 um of wire (291 um on M2, 104 um on M3) and 208 vias. The
final top's other nets have release 1.2's wiring, line for line in the DEF.
Hold needed no buffer.

Masks
-----

``make change-masks`` XORs every layer of release 1.2's GDS and the change's:

.. list-table::
   :header-rows: 1

   * - layer
     - mask
     - shapes that differ
   * - 20/0
     - M2
     - 234
   * - 21/0
     - V1
     - 34
   * - 25/0
     - V2
     - 130
   * - 30/0
     - M3
     - 195

M1 and every other layer are unchanged. Sign-off's frozen check passes its
keep items (ports, pins, pin order, outline, placement, base layers, clock
tree) and every frozen layer but M1, where it lists 12 nets whose VIA12 moved
or is new: it counts a via as a shape of each layer that it spans, so the four
spare outputs, which had no via, change M1 by its reckoning, although each
via's M1 enclosure lies on the cell's own M1 pin. The item stands in
signoff/pending as a fault of the check, with the XOR standing in. Release
1.3.1 takes that row off: the check counts a via as an item of each layer by
its own description, and the configuration now names the twelve nets of the
via landings in the check's exception list (runs/release_1_3_1.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 0
   * - nets routed again (sign-off ``frozen``)
     - 
     - 14
     - at most 200
   * - spare cells taken
     - 
     - 4
     - at most 30
   * - changed masks
     - 
     - 4 (V1, M2, V2, M3)
     - at most 4
   * - sign-off setup / hold at the top
     - +39.6 / +9.0 ps
     - +39.8 / +9.0 ps
     - +30 / +8 ps
   * - flat setup / hold / skew
     - +10.48 / +8.89 / 38.6 ps
     - +10.48 / +8.89 / 38.6 ps
     - +10 / +8 ps, 50 ps
   * - top's own standard-cell power at the workload (TT)
     - 19.902 mW
     - 19.902 mW
     - within 0.1 mW
   * - idle standard-cell power
     - 9.3%
     - 9.3%
     - 15%

The release run (``--release``) on the same build passed 30 checks, the
record (20 of 20) among them, and failed on the frozen check's M1 item alone,
since a release run takes no pending row::

    FAIL  frozen       22 of 23 items passed, 118 s
            fail layer/M1: 12 changes: _09126_ (VIA12 new at 145.719 393.471), ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL tcf_miss_read_clear (not signed off): 30 passed; failed: frozen

Attempts
--------

The first patch took the nearest spare of each master. Their tie nets climb
to M4 and M5, and a tie net that loses a pin is routed again, so the change
would have reached M4 and M5. The script now passes over a spare whose tie net
is wired above M3, which moved the OR2 from 13 um to 35 um away.

The AO32's unused B2 input first took a free TIEHI. That tie cell had no
connection in release 1.2, so sign-off's frozen check counted it as added
(cells_added 1). Both B inputs now take the old next state.

The first import read the spliced layout back from DEF. With nothing changed,
that database gave flat setup of +7.05 ps and hold of +8.50 ps against
release 1.2's +10.48 and +8.89, because its extraction makes each via a
resistor of its own, about 10.6 ohm more on a one-segment net. The changed
nets' wiring is now written into the patched database itself, and flat timing
equals release 1.2's.

Unchecked
---------

DRC runs on sampled windows as for release 1.2, and LVS traces the GDS to the
cells' pins. The four-lane bench build does not run the new tests, and no run
models a synchroniser that resolves late, which would widen the order-free
window to the fifth to seventh edge.
