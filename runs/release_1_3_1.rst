Release 1.3.1: the change signed off
====================================

Release 1.3.1 is release 1.3's layout with one change to the change's sign-off
configuration (signoff/tcf_miss_read_clear.toml): M1 stays among the frozen
layers, and the frozen check's exception list names the twelve nets that the
check prints for the change's VIA12 landings, with the reason. The row that
listed the M1 item as a fault of the check is off signoff/pending. No design
file, layout script or setting, RTL or bench changes; the change's layout is
built by the same make targets from the same files as in release 1.3.

Why the item was not a fault
----------------------------

The frozen check counts the wires, vias and fill on a frozen layer as that
layer's items (sign-off's description of the check), so a VIA12 is an M1 item,
and connecting an M1 pin needs one. Release 1.3 froze M1 without naming the
via landings that the change needs, and listed the item as a fault of the
check. The check has an exception list for intended, named changes.

The names are those that the check printed for M1, no wildcard, each on the
patch stage's list of touched nets (build/change/miss_read_clear/patch/
touched.txt, 14 nets). The check compares vias by place: eleven nets gain a
VIA12 (the four new nets at the spare outputs, which had no via, and seven
nets whose access point on a pin moved), and one tie net,
``spare_north_tie_046_net``, loses the VIA12 at a spare input that left it.
Two touched nets are not printed, since their via keeps its place on a pin
that changed net (``_12529_`` at the AO32's input that left tie net 032, and
tie net 048's via that ``_09126_`` now holds). A first list built from the
touched nets that gain vias held ``_12529_``; the check failed it as a name
that matches no change, and printed ``spare_north_tie_046_net`` as the one
change left (frozen check alone on the 1.3 build, 22 of 24 items). The list
was then set to the printed names.

The M1 mask is judged by ``make change-masks``, the XOR of every layer of
release 1.2's GDS and the change's, with its self-test. It finds V1, M2, V2
and M3 changed and M1 unchanged: each via's M1 enclosure (0.018 by 0.022 um)
lies inside the cell's own M1 pin.

Frozen check, before and after
------------------------------

Release 1.3 (sign-off of b6c99d6, runs/signoff_tcf_miss_read_clear.txt)::

    OPEN  frozen       22 of 23 items passed, 125 s
            fail layer/M1: 12 changes: _09126_ (VIA12 new at 145.719 393.471),
                 _12445_ (VIA12 new at 147.555 376.731), _12611_ (VIA12 new at
                 161.703 374.139), _12628_ (VIA12 new at 147.663 385.713),
                 _12633_ (VIA12 new at 146.799 380.781) and 7 more

Release 1.3.1 (sign-off in ``make signoff`` of bfa7526)::

    PASS  frozen       24 of 24 items passed, 122 s
            note: layer/M1: frozen.except allows 12 changes

The 24 items are the seven keep items (ports, pins, pin order, outline,
placement, base layers, clock tree), the sixteen frozen layers (V0, M1, V3,
M4 to M9 and their vias, Pad), each with 0 changes, and the exception list's
own item, which fails a name that matches no change. Figures: cells added,
removed, resized and moved 0, 0, 0, 0; nets routed again 14.

Sign-off
--------

``make signoff`` on a fresh clone of bfa7526, with an empty build/ and an
empty ``HOME`` and ``SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, passed in 83
minutes (runs/make_signoff.rst, Release 1.3.1). The slice gave SIGNOFF PASS
(29 checks) and the change SIGNOFF PASS (30 checks, none open; runs/
signoff_tcf_miss_read_clear.txt). Every own check passed on the change's
layout, the equivalence proof, the mask XOR and the spare-use report with
their self-tests among them. Setup and hold at the top +39.8 / +9.0 ps, skew
37.2 ps, IR 1.172%, power 205.9 mW: release 1.3's figures, and
``--record`` left runs/signoff.csv unchanged. The hand-off's 21 files are
release 1.3's: byte for byte but for the two GDS files, which ``strmcmp``
finds equal.

The release run (``--release``, 8 cores) on that build took 43 minutes::

    PASS  frozen       24 of 24 items passed, 107 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcf_miss_read_clear: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3's release run on its build had failed on the frozen M1 item alone
(30 passed).

Open
----

The pending list keeps one row, release 1.2's own cell area goal, which
``RELEASE=1.2`` still judges. The rest of release 1.3's open items stand
(README, State).
