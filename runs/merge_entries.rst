.. ============================================================================
.. merge_entries.rst : bank cells at each merge entry count
.. ============================================================================

======================
Merge entries per bank
======================

1 Result
========

The bank was synthesized once for each value of ``MERGE_ENTRIES`` from 1 to
4, each from a copy of ``rtl/strand_pkg.sv`` under
``build/strand_bank/merge_N/`` (``make -f tools/tools.mk bank-merge-entries``).
The committed package was not changed. The runs are bank-m1 to bank-m4, at
SS and 889 ps with the functional constraints.

The counts of the first synthesis are listed below. Cells and area include
the 20 SRAMs (25281 um2), and scan flops are not yet swapped in.

============= ====== ========= =========== ======
MERGE_ENTRIES Cells  Registers Area (um2)  SLVT
============= ====== ========= =========== ======
1             12043  2264      26465.3     12.6%
2             14144  2858      26861.2     12.9%
3             15929  3452      27235.7     10.0%
4             18581  4046      27649.9     11.1%
============= ====== ========= =========== ======

Each entry adds 594 registers (512 data bits, 64 byte enables, 8 poison
bits and the per-word selects) and about 2000 cells. The synthesis estimate
misses the clock by 11 to 24 ps in every case, always on the output path of
``rd_valid``, where the estimate counts the clock tree against the output
budget.

2 Floorplan
===========

The bank outline of ``doc/spec.rst`` section 5 is sized for 2 entries. At
the floorplan each further entry adds about 430 um2 of cells with their scan
flops, 0.8% of the core, so 3 entries start at about 52.8% and 4 at about
53.6%. Both stay inside the 50 to 54% that the floorplan step accepts.
