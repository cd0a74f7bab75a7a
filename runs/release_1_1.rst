.. ============================================================================
.. release_1_1.rst : version 1.1, built end to end
.. ============================================================================

======================================
Release 1.1: make signoff end to end
======================================

Version 1.1 is the design of commit 797bbd6. It was built by ``make signoff
SIGNOFF_JOBS=8`` in a clean clone of that commit with an empty build
folder, on a machine of 15 cores. The run took every level from its RTL to
GDS with the ECO stages (runs bank-e4 and top-s8), ran the sign-off command
at both levels (runs bank-so11 and top-so10) and the project's own checks.
The bank gives SIGNOFF PASS. The top level gives SIGNOFF OPEN, so the
design is not signed off. The whole run took 1 h 37 min, and ``make
signoff`` ended with ``signoff: failed: flat-timing``, since the top's own
flat timing misses (section 3). Against version 1.0
(``runs/release_1_0.rst``) the top's flow puts ``out_valid``'s gate beside
its output buffer after each repair, its routed ECO aims at 8 ps of hold
slack, tags 0 and 1 stand ten M4 tracks apart, and the drop analysis feeds
each bump along 16 um of its M9 strap (``runs/top_port_gate_hold.rst``).
The RTL and the bank are those of version 1.0.

1 Stages
========

The stages and their times are listed below. The bank's sign-off ran
beside the top's layout, and the own checks beside the top's sign-off.

=============================== ========== ========== ===================
Stage                           Start      End        Result
=============================== ========== ========== ===================
Bank, synthesis to GDS and ECO  21:55:05   21:58:33   run bank-e4
Bank sign-off, whole run        21:58:33   22:08:55   SIGNOFF PASS
Top, synthesis to GDS and ECO   21:58:33   22:11:16   run top-s8
Own checks                      22:11:17   22:12:31   see section 3
Top sign-off, whole run         22:11:17   23:31:43   SIGNOFF OPEN
=============================== ========== ========== ===================

The bank rebuilt to the figures of runs bank-e2 and bank-e3, and the top
to those of run top-s7: the summaries of placement, the tree, global
routing, the routed ECO and the final stage are equal byte for byte.

2 Sign-off
==========

The last lines of the two runs read:

::

   SIGNOFF PASS strand_bank: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF OPEN strand_slice (not signed off): 25 passed; open: ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   faults

The top's record check passed on all 19 figures against ``runs/signoff.csv``,
which run top-so9 had written from the same layout, and every figure of
run top-so10 equals run top-so9's. Every check that fails is on the
pending list. The lock check is not applicable in a clone without the lock
folder beside it. The checks that the top level misses are listed below
with their figures. Each stands in ``signoff/pending`` with its cause and
its best figure of an earlier run.

=================== ====================================== ================
Check               Figure                                 Best earlier
=================== ====================================== ================
Setup, SS           -188.7 ps, 1219 of 46,769 ends, worst  -131.7 ps
                    ``u_tag_pipe.p_wr_be[43]`` to          (top-so8)
                    ``u_bank_1/wr_be[43]``
Slew                660 pins at SS, 273 at TT, 185 at FF   496 pins
                                                           (top-so4)
Static drop         13.39% VDD and 13.47% VSS at the bank
                    nodes, 2.38% VDD and 2.33% VSS at the
                    top's cells
Port register skew  107.8 ps at SS, 33 of 12,659           48.2 ps
                    registers                              (top-so3)
=================== ====================================== ================

Against version 1.0, hold at FF (+5.69 ps), the output budgets, the
capacitance limit and the router markers now pass.

3 Own checks
============

The results of the project's own checks are listed below.

========================== =====================================================
Check                      Result
========================== =====================================================
Layout targets, bank       Pass: start 51.88%, hold buffers 8.35%, SLVT 11.15%
Layout targets, top        Pass: start 52.02%, hold buffers 7.19%, SLVT 16.76%
Flat timing, bank          Pass at SS and FF: setup +2.2 ps, hold +24.6 ps at
                           SS, skew 13.9 ps
Flat timing, top           Fail in all four sessions: setup -157.7 ps at SS
                           (1000 ends or more), hold -39.2 ps at SS and -25.5
                           ps at FF on three outputs, insertion 616.4 ps, skew
                           153.7 ps; bank taps 8.8 ps apart (pass)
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
The release run rebuilt that layout and read the same figures on every
check, so no figure of the table changed; the README names version 1.1 and
its runs in its release section.

5 Not done
==========

The release bars of the sign-off command (``signoff run --release``) were
not run at the top level, since its whole run does not pass. The top's DRC
ran on 550 of the die's 2747 windows of the deck and passed there.
