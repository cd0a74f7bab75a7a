.. ============================================================================
.. release_1_3.rst : version 1.3, built end to end
.. ============================================================================

======================================
Release 1.3: make signoff end to end
======================================

Version 1.3 is the design of commit 9dd9260. It was built by ``make signoff
SIGNOFF_JOBS=8`` in a clean clone of that commit with an empty build
folder, on a machine of 15 cores. The run took every level from its RTL to
GDS with the ECO stages (runs bank-e6 and top-s10), ran the sign-off
command at both levels (runs bank-so14 and top-so14) and the project's own
checks, the spread drop analysis among them. The bank gives SIGNOFF PASS.
The top level gives SIGNOFF OPEN, so the design is not signed off. The
whole run took 1 h 44 min, and ``make signoff`` ended with ``signoff: failed:
flat-timing``, since the top's own flat timing misses (section 3). Against
version 1.2 (``runs/release_1_2.rst``) the top's grid has one more M5 strap
pair beside the west column's SRAMs, and ``make signoff`` runs the drop
analysis with each bank's current spread along its supply straps
(``runs/top_drop_spread.rst``). The RTL and the bank are those of version
1.2.

1 Stages
========

The stages and their times are listed below. The bank's sign-off ran
beside the top's layout, and the own checks beside the top's sign-off;
the spread drop analysis ran after both sign-off runs, since it reads
their powers.

=============================== ========== ========== ===================
Stage                           Start      End        Result
=============================== ========== ========== ===================
Bank, synthesis to GDS and ECO  09:25:23   09:29:14   run bank-e6
Bank sign-off, whole run        09:29:14   09:39:47   SIGNOFF PASS
Top, synthesis to GDS and ECO   09:29:14   09:51:57   run top-s10
Own checks                      09:51:57   09:53:21   see section 3
Top sign-off, whole run         09:51:58   11:08:01   SIGNOFF OPEN
Spread drop analysis            11:08:01   11:09:43    see section 3
=============================== ========== ========== ===================

The bank rebuilt the layout of version 1.2: its final summary equals that
of run bank-e5. The top's final summary equals that of trial top-t9, which was laid out from the
synthesis and bank of version 1.2 with the same grid. The top's routed ECO
ran 12 rounds in 16 minutes and kept rounds 1, 2, 3 and 5; the whole top
stage took 23 minutes.

2 Sign-off
==========

The verdict lines of the two whole runs are quoted below.

::

   SIGNOFF PASS strand_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN strand_slice (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The open checks of the top are compared with version 1.2 in the table
below.

=============================== ======================= =======================
Figure                          1.2 (run top-so12)      1.3 (run top-so14)
=============================== ======================= =======================
Setup at SS                     -95.6 ps, 548 ends      -86.3 ps, 690 ends
Slew misses at SS, TT, FF       474, 188, 119 pins      403, 173, 121 pins
Port register skew at SS        106.7 ps                118.7 ps
Drop at the bank nodes          13.4% (tool row)        13.389% VDD, 13.472% VSS
Power                           about 633 mW            632.76 mW
=============================== ======================= =======================

The worst setup end is ``out_crd_link`` into the enable of
``u_egress.g_queue[5].u_gate.u_icg``. DRC passed on 550 of the die's 2747
windows, and the record check passed on 19 figures against run top-so13.
Hold, routing, LVS, power, mutants and the other checks passed.

3 Own checks
============

The results of the project's own checks are listed below.

========================== =====================================================
Check                      Result
========================== =====================================================
Layout targets, bank       Pass: start 51.88%, hold buffers 8.35%, SLVT 11.15%
Layout targets, top        Pass: start 52.02%, hold buffers 6.76%, SLVT 17.29%
Flat timing, bank          Pass at SS and FF, as in version 1.2
Flat timing, top           Fail in all four sessions: setup -84.8 ps at SS on
                           883 ends (18.8 ns), hold -30.2 ps at SS and -27.1
                           ps at FF on three outputs, insertion 653.1 ps, skew
                           190.3 ps; bank taps 11.0 ps apart (pass)
Four-state reset check     Pass: control outputs known for 600 core and 107
                           ring cycles after reset
Scan flush, bank           Pass: chains of 714, 715, 714 and 715 flops
Scan flush, top            Pass: 21 chains flushed
Spread drop analysis       Pass: top cells 1.49% VDD and 1.49% VSS, bank nodes 1.12%
                           and 1.06%, SRAMs 0.48% and 0.98%
========================== =====================================================

The flat timing of the top gives no common-path credit between the two
port budgets of a feed-through, so it reads hold at ``in_crd_req``,
``in_crd_fill`` and ``out_valid`` short where sign-off finds no miss.

The latest register at SS is now ``u_tag_pipe.skid[637]`` at 653.1 ps,
where version 1.2 had 616.9 ps at an egress queue register; the same
register arrived at 655.3 ps there on version 1.2's layout and at 696.9
ps on this one, by the flat timing's late arrival. The tree builder gave
the skid register's clock gate four levels of buffers below it in this
layout and three in version 1.2's, and the path from the west gate tap to
the gate is 8 ps longer. The placement of this layout differs from
version 1.2's from the start, since the new straps change the routing
estimate that placement reads.

4 Against the README
====================

The README's status, targets table and release section were set to the
figures of runs bank-e6, bank-so14, top-s10 and top-so14 and to commit
9dd9260. ``make handoff BANK_RUN=bank-e6 TOP_RUN=top-s10`` built all 17
views and the manifest from this build. The manifest marks the commit as
modified, since the runs table gained this release's rows in the clone
before the hand-off was built.

5 Not done
==========

The release bars of the sign-off command (``signoff run --release``) were
not run at the top level, whose whole run does not pass; the bank's release
run is run bank-rel1 on the same bank layout. No trial sought to recover
the clock figures of version 1.2 on this grid.
