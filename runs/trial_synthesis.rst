Trial synthesis of both levels
==============================

Run ``make tcf_slice-synth tcf-synth`` at commit 7155be9, at the SS corner
and 943 ps, LVT first with SLVT allowed. The top is synthesised with the slice
as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - area (um2)
     - LVT
     - SLVT
   * - ``tcf_slice``
     - 9,226
     - 2,192
     - 6,799 (5,504 of it the four macros)
     - 97.4%
     - 2.5%
   * - ``tcf`` (own logic)
     - 13,691
     - 4,446
     - 2,141
     - 98%
     - 2%

The slice is about a third of the 26,000 cells first estimated. ``LANES`` is
already at its largest legal value (8), and a plain logic synthesis at
``LANES`` = 4 gives more cells (10,449 against 11,254 generic cells at 8)
because the extra stage S2b costs more flip-flops than four lanes save. The
planned size of the slice is corrected to 9,200 cells in the specification;
the design was neither padded nor cut.

An earlier trial put the window multiply (14 x 8 bits) and the add of the base
in one stage, about 980 ps before sizing. The partial products by slope nibble
are now registered at the read edge and summed in S1, and the worst slice path
at synthesis is the window's partial product (about 0 ps estimated slack
before placement repair).
