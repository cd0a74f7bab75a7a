.. ============================================================================
.. bank_route_signoff.rst : bank clock tree, routing, views and sign-off
.. ============================================================================

======================================
Bank from placement to GDS and views
======================================

1 Result
========

The bank was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS, and its abstract and three timing views
were written. The final layout is run bank-r2. Sign-off of it (run
bank-so2, logic, timing, layout, decks and project) fails only in slack, on
hold at FF at seven input registers, by 2.7 ps at most. DRC, LVS, routing,
grid and IR drop pass, and the figures are recorded in ``runs/signoff.csv``.
The function checks on the same netlists (run bank-so3) pass the mutants and
fail gate simulation on an assertion of the top level's RTL.

The figures of the final layout at each stage are listed below. Stage
figures are the flow's own, on estimated wires up to global routing, with
``scan_en`` free. The last column is sign-off's.

======================== ======== ======== ======== ======== ==========
Figure                   Tree     Global   Routed   Sign-off Unit
======================== ======== ======== ======== ======== ==========
Setup WNS, SS            0.0      -1.3     2.2      2.5      ps
Setup TNS, SS            0.0      -1.3     0.0      0.0      ps
Setup WNS, FF            80.4     70.7     82.3     95.5     ps
Hold WNS, SS             0.6      24.8     19.8     16.7     ps
Hold WNS, FF             -10.7    -3.7     -0.5     -2.7     ps
Mean clock arrival, SS   245      255      228      230      ps
Mean clock arrival, FF   157      164      148      149      ps
Register skew            -        -        -        18       ps
Cells                    18808    20291    20291    20291
Cell area                2612     2729     2729     2729     um2
Hold buffers             4.4      6.9      6.9      -        % of area
SLVT cells               51.6     48.9     48.9     -        %
======================== ======== ======== ======== ======== ==========

Global routing ended with no overflow. After the repairs 8 gcell edges lie
over the 25% layer adjustment, all with free tracks. Detailed routing ended
with no violation, and sign-off found 0 router and 0 DRC markers. The IR drop
is 0.77% of the supply against the bank's 1.0%, fed at the crossings of the
top level's M6 straps (``[power]`` of ``signoff/strand_bank.toml``).

2 SRAM clocks
=============

The tree builder puts the SRAMs on a macro tree of their own. In run bank-c1
their clock pins were taken off before the tree and joined to the nearest
leaf net after it. Several of those leaves lay behind clock gates, and all of
them lay 100 to 190 um from the clock pins of the upper tier, which sit at
the top corner of each SRAM. The worst path ran from the clock pin of
``g_subbank[3].u_subbank.g_data[3].u_data_ram.u_macro`` to a merge entry
register and missed by 723 ps.

Each SRAM clock pin now has a ``BUFx8`` of its own before the tree is
built, and the builder balances these buffers with the registers. At the
clock pin itself (bank-c2) the buffers of the upper tier pulled the whole
tree to 330 ps. At the lower end of the SRAM's pin edge, with an SLVT tree
of ``BUFx12``, ``BUFx16f`` and ``BUFx24`` (bank-c3), the mean arrival came
to 258 ps on estimated wires and 230 ps routed, within the 275 ps that the
top level leaves the bank.

3 Stacked SRAMs
===============

The first whole sign-off (bank-so1) failed routing with 10 M4 spacing
markers, one at each SRAM that sits on another:

::

  Metal Spacing/M4: _03115_ and inst:g_subbank[1].u_subbank.g_data[2].u_data_ram.u_macro at 203.612 110.424 um
  Metal Spacing/M4: _02859_ and inst:g_subbank[1].u_subbank.u_check_ram.u_macro at 148.532 68.424 um

The lowest read pin (``rd_out[0]``) lies 0.048 um above the SRAM's edge,
and the SRAM abutted below blocks M4 up to that edge, where wide metal needs
0.072 um. The router's own check did not count it. A gap of one M4 pitch
cleared the pin but left the two blockages 0.048 um apart, which the router
then counted. The SRAMs now stand two pitches (0.096 um) apart, the lower
tier from 26.304 um, and routing passes. Flipping the upper tier instead took
its pins off the M4 tracks, and global routing found no access to them.

4 SRAM inputs shared between pairs
==================================

With the SRAMs apart, global routing stopped (bank-g2) on a net that drove
the chip enables of sub-bank 2 in pairs 0 and 1. Its route crossed 58 gcells
of no capacity on M4, over the SRAMs at y = 182 um from x = 38 to 72 um.
No horizontal layer crosses an SRAM, so such a net has to run down one
channel, along the band and up the other, and the router took the straight
way over the SRAMs. Before global routing each pair now gets a buffer of its
own in the band (12 buffers), and the buffers that drive SRAM inputs are
kept, so that the repairs cannot join two pairs on one net again.

5 Hold at the inputs
====================

The input registers take the bank's 222 ps of setup, a minimum input delay
of 0 and the 5% derates on both clock paths without credit for their
common part. At FF the reference register runs early and the input register
late, which left 1 to 3 ps of hold on many data inputs where the repair had
no setup to trade. Run bank-r1 closed most of them with 3,290 hold buffers,
9.8% of the cell area. The changes that gave bank-r2 are these:

- HB delay cells are free for hold repair, which took the hold buffers from
  9.7% to 5.9% of the cell area,
- the SDC is read again before global routing, so that the budgets count
  from the mean arrival of that stage,
- after global routing, ends still short of hold with over 30 ps of setup get
  a delay cell at their own data pin (13 cells).

Sign-off still reads seven inputs short. In the worst, the reference
register of the budgets is clocked at 138.2 ps and the input register at
164.6 ps:

::

  hold/func/FF: -0.002658 ns (at least 0), wr_data[113] to access_data[113]$_DFF_P_/D;
    7 of 8224 endpoints miss, by 0.01055 ns in all
                    0.0191    0.0023    0.1382 ^ g_entry[1].u_entry.data[297]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0198    0.0029    0.1646 ^ access_data[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                       -0.0027   slack (VIOLATED)

Their setup slack on estimated wires was under the 30 ps that one delay cell
costs at SS. With a threshold of 25 ps the flow's figures closed hold but
missed setup by 1.6 ps, and with 27 ps both missed by 1.5 ps. A repair of
hold alone on the routed layout undid its own rounds for the same reason.
These ends are left in ``signoff/pending``.

6 Before and after
==================

The two sign-off runs on the bank are compared below.

============== ======================== ========================
Check          bank-so1                 bank-so2
============== ======================== ========================
routing        FAIL, 10 M4 spacing      PASS
slack          PASS (+6.0 / +5.7 ps)    FAIL, hold -2.7 ps at FF
drc, lvs       PASS                     PASS
ir             PASS, 0.77%              PASS, 0.77%
clocks         PASS, 243 ps mean SS     PASS, 230 ps mean SS
gatesim        FAIL, top RTL assertion  FAIL, top RTL assertion
mutants        FAIL, 83.3%              PASS (bank-so3)
record         no row                   recorded
============== ======================== ========================

7 Open and not checked
======================

Gate simulation fails in all 24 runs, on the synthesized and the routed
netlists alike, at 1 ns from random and all-ones starts, on assertions of
``rtl/strand_tag_pipe.sv`` (line 1450) and ``rtl/strand_tag_return.sv``
(line 82). The RTL bench passes. The cause lies in the top level's RTL and
is reported there.

The SLVT share is 48.9%, against the 35% that synthesis allows itself. Most
of it comes from the setup repair at placement (52% there). Power recovery
was not tried. Flat timing of the bank within the top level and the views
against the top's own runs were not checked here.
