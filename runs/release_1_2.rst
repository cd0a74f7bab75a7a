.. ============================================================================
.. release_1_2.rst : version 1.2, built end to end
.. ============================================================================

======================================
Release 1.2: make signoff end to end
======================================

Version 1.2 is the design of commit a93bf29. It was built by ``make signoff
SIGNOFF_JOBS=8`` in a clean clone of that commit with an empty build
folder, on a machine of 15 cores, beside a whole sign-off run of the trial
layout top-t6 (run top-so11). The run took every level from its RTL to GDS
with the ECO stages (runs bank-e5 and top-s9), ran the sign-off command at
both levels (runs bank-so12 and top-so12) and the project's own checks.
The bank gives SIGNOFF PASS. The top level gives SIGNOFF OPEN, so the
design is not signed off. The whole run took 2 h 8 min, and ``make signoff``
ended with ``signoff: failed: flat-timing``, since the top's own flat
timing misses (section 3). Against version 1.1 (``runs/release_1_1.rst``)
the bank's views are held to corner order (``scripts/check_views.py``),
and the top's routed ECO repairs in further rounds while they gain
(``runs/top_bus_trials.rst``, section 7). The RTL, the bank and the top's
layout up to detailed routing are those of version 1.1.

1 Stages
========

The stages and their times are listed below. The bank's sign-off ran
beside the top's layout, and the own checks beside the top's sign-off.

=============================== ========== ========== ===================
Stage                           Start      End        Result
=============================== ========== ========== ===================
Bank, synthesis to GDS and ECO  02:02:55   02:06:55   run bank-e5
Bank sign-off, whole run        02:06:55   02:21:41   SIGNOFF PASS
Top, synthesis to GDS and ECO   02:06:55   02:41:28   run top-s9
Own checks                      02:41:28   02:43:29   see section 3
Top sign-off, whole run         02:41:28   04:04:57   SIGNOFF OPEN
=============================== ========== ========== ===================

The bank rebuilt to the figures of runs bank-e2 to bank-e4: its final
summary is equal byte for byte, and its views passed the corner-order
check (521 output pins, the narrowest spread at ``scan_out[2]`` with
190.5, 229.3 and 299.1 ps at FF, TT and SS). The top rebuilt the
summaries of placement, the tree and global routing of runs top-s7 and
top-s8 byte for byte. Its routed ECO ran 15 rounds, kept rounds 1, 2, 3,
6 and 8, and wrote the same ECO and final summaries as the trial run
top-t6, which had run the same ECO on the routed layout of run top-s8.
The ECO took 23 of the top's 34.5 minutes, against 12.5 minutes for the
whole top stage of release 1.1.

2 Sign-off
==========

The last lines of the two runs read:

::

   SIGNOFF PASS strand_bank: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF OPEN strand_slice (not signed off): 25 passed; open: ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   faults

The top's record check passed on all 19 figures against
``runs/signoff.csv``, which run top-so11 had written from the trial layout
top-t6, and every figure of run top-so12 equals run top-so11's. The clone
took that file, and the runs table with the rows of runs bank-e5 and
top-s9, from the records commit 1791d26 while the top's sign-off ran, so
the hand-off manifest gives its commit as a93bf29 with local changes.
Every check that fails is on the pending list. The lock check is not
applicable in a clone without the lock folder beside it. The checks
that the top level misses are listed below with their figures and those
of version 1.1 (run top-so10). Each stands in ``signoff/pending`` with its
cause.

=================== ====================================== ==================
Check               Figure                                 Version 1.1
=================== ====================================== ==================
Setup, SS           -95.6 ps, 548 of 46,769 ends, 14.49    -188.7 ps, 1219
                    ns in all, worst                       ends, 39.6 ns
                    ``u_tag_pipe.p_wr_data[497]`` to
                    ``u_bank_1/wr_data[497]``
Slew                474 pins at SS, 188 at TT, 119 at FF   660, 273 and 185
Static drop         13.39% VDD and 13.47% VSS at the bank  the same
                    nodes, 2.38% VDD and 2.33% VSS at the
                    top's cells
Port register skew  106.7 ps at SS, 33 of 12,659           107.8 ps
                    registers
=================== ====================================== ==================

Hold at FF (+6.5 ps), the output budgets, the capacitance limits and the
router markers stay met. The power on the sign-off workload is 632.98 mW
with the four banks, against 632.43 mW in version 1.1.

3 Own checks
============

The results of the project's own checks are listed below.

========================== =====================================================
Check                      Result
========================== =====================================================
Layout targets, bank       Pass: start 51.88%, hold buffers 8.35%, SLVT 11.15%
Layout targets, top        Pass: start 52.02%, hold buffers 7.00%, SLVT 20.30%
Flat timing, bank          Pass at SS and FF: setup +2.2 ps, hold +24.6 ps at
                           SS, skew 13.9 ps
Flat timing, top           Fail in all four sessions: setup -80.0 ps at SS on
                           740 ends (14.0 ns), hold -32.9 ps at SS and -24.1
                           ps at FF on three outputs, insertion 616.9 ps, skew
                           153.9 ps; bank taps 8.3 ps apart (pass)
Four-state reset check     Pass: control outputs known for 600 core and 107
                           ring cycles after reset
Scan flush, bank           Pass: chains of 714, 715, 714 and 715 flops
Scan flush, top            Pass: 21 chains flushed
========================== =====================================================

The flat timing of the top gives no common-path credit between the two
port budgets of a feed-through, so it reads hold at ``in_crd_req``,
``in_crd_fill`` and ``out_valid`` short where sign-off finds no miss.

4 Against the README
====================

The README's targets table quoted runs top-s7 and top-so9 before this run.
It now quotes runs top-s9 and top-so12 for the top level, and its release
section names version 1.2. ``make handoff BANK_RUN=bank-e5
TOP_RUN=top-s9`` built all 17 views and the manifest from this build.

5 Not done
==========

The release bars of the sign-off command (``signoff run --release``) were
not run at the top level, whose whole run does not pass; the bank's release
run is run bank-rel1 on the same bank layout. The top's drop and clock
figures did not move with the ECO; the clock trials before it (runs
top-t4a and top-t4b, ``runs/top_bus_trials.rst``, section 4) were not
kept.
