.. ============================================================================
.. release_1_0.rst : version 1.0, built end to end
.. ============================================================================

======================================
Release 1.0: make signoff end to end
======================================

Version 1.0 is the design of commit 2592aae. It was built by ``make signoff
SIGNOFF_JOBS=8`` in a clean clone of that commit with an empty build
folder, on a machine of 15 cores. The run took every level from its RTL to
GDS with the ECO stages (runs bank-e3 and top-s5), ran the sign-off command
at both levels (runs bank-so10 and top-so5) and the project's own checks.
The bank gives SIGNOFF PASS. The top level gives SIGNOFF FAIL, so the
design is not signed off. The whole run took 2 h 9 min. The commits after 2592aae change documents, records,
comments and one report of the global routing, none of which changes a
layout.

1 Stages
========

The stages and their times are listed below. The bank's sign-off ran
beside the top's layout, and the own checks beside the top's sign-off.

=============================== ========== ========== ===================
Stage                           Start      End        Result
=============================== ========== ========== ===================
Bank, synthesis to GDS and ECO  14:14:38   14:18:08   run bank-e3
Bank sign-off, whole run        14:18:08   14:31:22   SIGNOFF PASS
Top, synthesis to GDS and ECO   14:18:32   14:33:52   run top-s5
Own checks                      14:33:55   14:36:02   see section 3
Top sign-off, whole run         14:33:55   16:23:34   SIGNOFF FAIL
=============================== ========== ========== ===================

The bank rebuilt to the figures of run bank-e2 (setup +2.1 ps at SS, hold
+5.2 ps at FF, 20,892 cells, 2753.3 um2), so runs bank-so9 and bank-rel1
stand for its layout. The top's layout differs from run top-s4b, since
commit ffdfe61 leaves hold on the port-to-port feed-throughs to sign-off
and commit b0cd3d6 has the routed ECO aim at 3 ps of hold slack at FF.

2 Sign-off
==========

The last lines of the two runs read:

::

   SIGNOFF PASS strand_bank: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF FAIL strand_slice (not signed off): 23 passed; failed: record;
   open: routing, ir, slack, clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, faults

The top's record check failed on two figures of ``runs/signoff.csv``,
which still held those of run top-so3:

::

   fail power_mw: 631.97, recorded as 64.964 (within 1.3)
   fail setup_slack_ns: -0.18572, recorded as -0.15235 (within 0.0178)

The power now counts each bank with the 141.9 mW of its own run, which run
top-so3 left out, and the setup slack moved with the layout. The figures
were renewed by a run of the slack and power checks on the same layout
with the sign-off command's record option (run top-so6), and the file was
committed. A second whole run on the same layout, from a clone of commit
e26e0bb, then took 1 h 58 min and read:

::

   SIGNOFF OPEN strand_slice (not signed off): 24 passed; open: routing,
   ir, slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, faults

Its figures were those of run top-so5 on every check (run top-so7), and
every check that fails is on the pending list.

The checks that the top level misses are listed below with their figures.
Each stands in ``signoff/pending`` with its cause and its best figure of
an earlier run.

=================== ====================================== ================
Check               Figure                                 Best earlier
=================== ====================================== ================
Setup, SS           -185.7 ps, 1250 of 46,766 ends, worst  -136.0 ps
                    ``u_bank_0/rd_data[390]`` to           (top-so4)
                    ``u_egress.out_data[390]``
Output setup, SS    -20.2 ps, ``out_crd_link`` to          -2.1 ps
                    ``out_valid``                          (top-so2)
Hold, FF            -0.24 ps, one scan input of            -0.014 ps
                    ``u_tag_pipe.p_code[4]``               (top-so4)
Slew                522 pins at SS, 205 at TT, 146 at FF   496 pins
                                                           (top-so4)
Capacitance         1 pin, ``u_bank_3/rd_data[51]``,       met (top-so4)
                    31.5 fF against 23.04 fF
Static drop         13.8% at the banks, 2.86% VDD and      2.73% VDD
                    2.79% VSS at the top's cells           (top-so3)
Port register skew  109.7 ps at SS, 33 of 12,659           48.2 ps
                    registers                              (top-so3)
Router markers      1, M4 spacing at tag SRAM 1's edge     2 (top-so4)
=================== ====================================== ================

3 Own checks
============

The results of the project's own checks are listed below.

========================== =====================================================
Check                      Result
========================== =====================================================
Layout targets, bank       Pass: start 51.88%, hold buffers 8.35%, SLVT 11.15%
Layout targets, top        Pass: start 52.02%, hold buffers 5.66%, SLVT 10.58%
Flat timing, bank          Pass at SS and FF: setup +2.2 ps, hold +24.6 ps at
                           SS, skew 13.9 ps
Flat timing, top           Fail in all four sessions: setup -189.9 ps at SS
                           (1000 ends or more), hold -36.4 ps at SS and -27.1
                           ps at FF on two outputs, insertion 608.8 ps, skew
                           159.2 ps, bank taps 17.2 ps apart
Four-state reset check     Pass: control outputs known for 600 core and 107
                           ring cycles after reset
Scan flush, bank           Pass: chains of 714, 715, 714 and 715 flops
Scan flush, top            Pass: 21 chains flushed
========================== =====================================================

The flat timing of the top gives no common-path credit between the two
port budgets of a feed-through, so it reads hold at ``in_crd_req`` and
``in_crd_fill`` 36.4 ps short at SS where sign-off finds no miss. Its
setup at FF fails only at ``out_valid`` (-27.9 ps) for the same reason.

4 Against the README
====================

The README's targets table quoted runs top-s4b and top-so4 before this
run. It now quotes the release run, and the figures that changed are
listed below.

=========================== ====================== ======================
Figure                      Before                 Release run
=========================== ====================== ======================
Top setup, sign-off, SS     -136.0 ps (top-so4)    -185.7 ps
Top hold, sign-off, FF      -0.014 ps (top-so4)    -0.24 ps
Top setup, flat, SS         -161.9 ps (top-s4b)    -189.9 ps
Top hold, flat, FF          -0.3 ps (top-s4b)      -27.1 ps
Clock insertion, SS         624.3 ps (top-s4b)     608.8 ps
Clock skew, SS              192.4 ps (top-s4b)     159.2 ps
Bank taps                   3.2 ps (top-s4b)       17.2 ps
Hold buffers, top           4.74% (top-s4b)        5.66%
SLVT share, top             10.8% (top-s4b)        10.6%
Static drop, top's cells    2.84% VDD (top-so4)    2.86% VDD
=========================== ====================== ======================

The bank's figures did not change. The bank taps, which run top-s4b met,
now miss by 2.2 ps, because the routed trunk's east branch detours 48 um
through the channel and the router reports that the trunk misses its
length bound. M6 over the east banks' command pins, from x = 480 to 505 um
beside the channel, is taken there by the bus wires that drop to those
pins, and the trunk, with its double width and spacing, went round them.
A bound of 5% over the half-perimeter, tried on the same layout, gave the
same route.

5 Not done
==========

The release bars of the sign-off command (``signoff run --release``) were
not run at the top level, since its whole run does not pass. The top's DRC
ran on 550 of the die's 2747 windows of the deck and passed there, with
360,052 markers in the 14 rules that the command does not judge.
``make handoff`` then built all 17 hand-off views from this run's
databases. Its manifest needs the runs that made them in ``runs/runs.csv``,
and the clone's copy of the table was older than this run's rows, so the
manifest was written again from the present table with the runs named
(bank-e3 and top-s5). It marks the bank's timing views and the tap reports
as resting on the typical-only SRAM views, and the slice's GDS, parasitics
and routed tap report as resting on the bank's abstract.
