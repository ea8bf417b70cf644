Slice from placement to GDS
===========================

``make tcf_slice-gds`` at commit 100920d (about 30 s from synthesis), then
``signoff run signoff/tcf_slice.toml --only timing``, ``--only layout``,
``--only decks`` and ``--only logic``, each with its own output folder.

.. list-table:: Stages (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
     - area (um2, macros included)
     - utilization
   * - detailed placement
     - +103.7
     -
     - 9,738
     - 7,193
     - 54.5%
   * - clock tree (estimated wires)
     - +37.2
     - +10.0
     - 11,455
     - 7,347
     - 55.6%
   * - global route, after repair
     - +49.2
     - +10.1
     -
     -
     - 56.1%
   * - final (extracted)
     - +57.6
     - +9.6
     - 12,082
     - 7,407
     - 55.9%
   * - sign-off timing
     - +62.8
     - +9.6
     -
     - cell area 1,719
     - 55.9%

TNS is 0 at every stage. The tree has 154 buffers; the mean insertion delay is
180 ps at SS, 132 ps at TT and 105 ps at FF, the skew 14 ps, the port skew
7.7 ps (limit 47 ps) and the clock slew 23 ps at TT (limit 60 ps). Every
memory's clock arrives within 4 ps of the register mean, and hold into the
memories is met by 29 ps or more. Detailed routing ends with no violation
after five iterations (119,259 um of wire, 121,048 vias).

.. list-table:: Sign-off groups
   :header-rows: 1

   * - group
     - result
   * - timing
     - PASS; setup +62.8 / +289.6 / +318.2 ps and hold +28.0 / +16.3 /
       +9.6 ps at SS / TT / FF, equal in every mode
   * - layout
     - PASS; power 23.3 mW, IR drop 0.32% (limit 0.8%), antenna N/A (the
       kit has no antenna rules)
   * - decks
     - PASS; drc 3 of 3, lvs 7 of 7 (36 of 150 windows checked by the DRC
       sample)
   * - logic
     - PASS; equiv, rtl, structure

Runs that decided something
---------------------------

Memory pins off the M4 tracks
   The first detailed route stopped with DRT-0073: 1,068 memory pins had no
   access point. The memories stood at y = 5.94 um, which put their M4 pins
   12 nm off the 48 nm M4 track grid. The floorplan now raises the macro row
   until the pins are on track (y = 6.48 um, two rows up); the route then
   completes.

Ports without a buffer
   90 of 199 ports met logic directly, which sign-off's port-buffer item
   fails. ``buffer_ports`` now runs at the start of the clock-tree stage (122
   input and 74 output buffers).

Hold in shift mode
   The first sign-off timing run failed hold in shift mode only: -9.9 ps at SS
   and -9.7 ps at FF on 95 endpoints (``lane_in[16]`` to ``s0_lane[16]``),
   because shift mode gives inputs 0 ps of minimum delay against 20 ps in
   func and the flow repaired func alone. A second hold repair under the shift
   constraints in the clock-tree and route stages clears all 54 slack items.

Final report against sign-off
   The final stage first reported -14.5 ps of hold because the extracted
   parasitics were not read back into the timer. Reading the SPEF of each
   corner gives +9.6 ps, equal to sign-off.

Open
   The whole sign-off run of the slice (function checks, crossings and the
   project checks together) is not yet made. A 20 nm gap between the
   back-to-back memories 1 and 2 shows as one router marker that sign-off's
   routing check does not count.
