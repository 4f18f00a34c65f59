Slice size and POLICER_PROFILES
===============================

The number of policer profiles per slice, held in flops, is the parameter
that moves the slice's size most. The specification plans 32 and accepts 16
to 40, and the slice should come nearest 24,000 cells. Each count below is
the cell count of the ORFS synthesis of ``policy_slice`` with the project's
settings (slow corner, LVT, RVT and SLVT, no adder map, scan flops not yet
swapped in), read from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``POLICER_PROFILES``
     - Cells
     - Area incl. macros (um2)
   * - 24
     - 23,608
     - 6,780
   * - 26
     - 23,941
     - 6,848
   * - 27
     - 24,270
     - 6,900
   * - 28
     - 24,138
     - 6,920
   * - 32 (S1)
     - 24,764
     - 7,020

A profile costs about 130 to 160 cells, and ABC's mapping moves the count by
about 150 cells from one value to the next, so 27 lands above 28. The count
nearest 24,000 is 23,941 at 26 profiles, which is the value now built (S2).
The top's own logic synthesises to 12,306 cells with the slices as black
boxes (quick Yosys mapping, RVT, before buffering), against an estimate of
14,000.
