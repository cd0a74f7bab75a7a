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
The committed package was not changed. The runs are bank-m1 to bank-m4, on the
RTL of commit a040865, at SS and 889 ps with the functional constraints.

The counts of the first synthesis are listed below. Cells and area include
the 20 SRAMs (25281 um2), and scan flops are not yet swapped in.

============= ====== ========= =========== ======
MERGE_ENTRIES Cells  Registers Area (um2)  SLVT
============= ====== ========= =========== ======
1             12180  2264      26489.1     10.8%
2             14434  2858      26890.9     16.0%
3             16532  3452      27271.2     13.2%
4             18834  4046      27681.8     10.0%
============= ====== ========= =========== ======

Each entry adds 594 registers (512 data bits, 64 byte enables, 8 poison
bits and the per-word selects) and 2100 to 2300 cells. The synthesis
estimate misses the clock by 11 to 28 ps in every case, always on an output
path (``rd_valid`` or ``rd_data``), where the estimate counts the clock tree
against the output budget.

2 Floorplan
===========

The bank outline of ``doc/spec.rst`` section 5 is sized for 2 entries. At
the floorplan each further entry adds about 430 um2 of cells with their scan
flops, 0.8% of the core, so 3 entries start at about 52.8% and 4 at about
53.6%. Both stay inside the 50 to 54% that the floorplan step accepts.

3 Choice
========

``MERGE_ENTRIES`` stays at 2. The fill buffer of the top level holds one
slot for every miss-table entry and every merge entry of the four banks, so
that every fill that the slice has asked for can be accepted whatever the
state of the egress. Each further merge entry per bank therefore adds four
fill slots of 572 bits to the top, about 4400 cells, besides the 2100 to
2300 cells that it adds to each bank.

At 2 entries the slice already places at about 134,600 cells, 67,119 in
the top and 16,860 in each bank (run top-s5), against the 114,000 of the
plan. A third entry would add about 13,200 cells, 12% of the plan. Both outlines are also at
their die-area goals, the top with 4 um2 and the bank with 2 um2 to spare.
The top's region starts at 52.0% (20,757 of 39,903 um2, run top-s5), and
4400 more cells of about 0.33 um2 would start it at about 55.7%, above the
54% that the floorplan step accepts, so the top would have to grow past
its goal. The bank would start at about 52.9%, inside the band.

The top's cell ceiling, which decided the value at the first synthesis,
is now 106,000 and no longer binds. The first synthesis of the top at 2
entries (run top-s1, commit 684bf9e) gave 52636 cells, of which 52442 are
neither buffers nor ties.
