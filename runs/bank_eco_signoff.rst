.. ============================================================================
.. bank_eco_signoff.rst : bank hold at FF and Vt share, routed ECO
.. ============================================================================

========================================
Bank hold at FF and Vt share, routed ECO
========================================

1 Result
========

An ECO stage now runs on the routed bank between routing and finishing
(``make bank-eco``, also run by ``bank-final``). It puts a delay cell at the
data pin of each register end that is short of hold at FF, raises the
threshold of cells on the fast paths of the ends that remain, and then
moves data cells from SLVT to LVT and from LVT to RVT wherever the setup
slack at SS allows. The layout was finished from it, the views were written
again, and the whole sign-off was run (bank-so7).

Sign-off reads hold at FF of +3.7 ps against -2.7 ps before, with setup at
SS of +2.0 ps. The SLVT share fell from 48.9% to 10.3% of the cells. The
outline, pins, power grid, clock tree and the routing of all nets but the
38 that the delay cells split are as in bank-r2. The whole sign-off passes,
gate simulation included, now that the top level's assertions wait for a
first reset.

2 Hold at the inputs
====================

The seven ends that missed in bank-so2 are the input registers of
``wr_data[112]`` to ``wr_data[117]``, ``wr_data[28]`` and ``wr_data[36]``
(``wr_data[115]`` passed). They sit at the lower edge of the bank, and
their data paths hold nothing but two HB1xp67 delay cells. Three causes
add up there.

- The tree is balanced at SS. The reference register of the budgets sits
  behind a clock gate in RVT (``g_entry[1].u_entry.u_clock_gate.u_icg``),
  whose delay falls from 26 ps at SS to 14 ps at FF, while the input
  registers hang on a branch of SLVT buffers alone. At SS both are clocked
  within 3 ps of each other, at FF the input registers come 5 to 8 ps
  later.
- The 5% derates apply to both clock paths without credit for their common
  part, which opens a window of about 21 ps at FF between the reference
  register's early edge and the input register's late one.
- Hold repair stopped short, because their setup at SS was under the
  30 ps that the flow asked for before a delay cell at global routing. On
  ``wr_data[112]`` to ``wr_data[117]`` the second HB1xp67 drives 28 um of
  wire to the register, with a slew of 100 ps at SS that raises the
  register's setup time to 49 ps.

The worst end in bank-so4 is shown below, with the reference register
clocked at 138.2 ps and the input register at 164.6 ps:

::

  hold/func/FF: -0.002658 ns (at least 0), wr_data[113] to access_data[113]$_DFF_P_/D;
    7 of 8224 endpoints miss, by 0.01055 ns in all

3 Delay cells on the routed layout
==================================

The flow's earlier attempt at global routing decided on estimated wires and
missed by 1.5 ps either way. The ECO decides on the routed layout, extracted
at both corners, with each corner's libraries as sign-off loads them.

Sign-off extracts the routed bank with about 6% less capacitance than the
flow (56.3 against 60.1 pF on all nets). Timed with sign-off's parasitics,
the flow's session gave sign-off's slacks within 0.05 ps. Over the 340 ends
within 10 ps of hold, sign-off read up to 4.2 ps less hold at FF than the
flow, and on input paths up to 2.3 ps less setup at SS. On the outputs
``rd_data`` it read up to 11.6 ps less setup. The ECO's settings, listed
below, follow from these differences.

==================== ======== ==================================================
Setting              Value    Reason
==================== ======== ==================================================
Hold target at FF    6 ps     4.2 ps of difference and a margin
Setup left after a   10 ps    2.3 ps of difference on input paths
delay cell
Setup margin of Vt   15 ps    11.6 ps of difference on output paths
recovery
Delay cell           HB1xp67  9 ps at FF for 13 to 21 ps at SS, the best ratio
                     SLVT     of the delay cells
==================== ======== ==================================================

Each end under the hold target with at least 30 ps of setup gets one delay
cell at its data pin. Fillers and decaps are taken out, every other cell is
locked, the new cells are legalized, the split nets are routed again
incrementally and the fillers put back. In bank-e1, 38 ends got a cell,
among them all seven of bank-so2, and detailed routing ended with no
violation. The seven ends are listed below, timed with sign-off's
parasitics of bank-r2 and of bank-e1.

===================== ============ ============ ============ ============
End                   Hold before  Hold after   Setup before Setup after
                      (ps, FF)     (ps, FF)     (ps, SS)     (ps, SS)
===================== ============ ============ ============ ============
access_data[113]      -2.6         7.4          42.3         25.8
access_data[114]      -2.5         8.1          42.3         23.9
access_data[117]      -2.0         9.1          39.8         22.3
access_data[116]      -1.4         9.5          38.2         21.4
access_data[112]      -1.1         9.0          37.7         22.5
access_data[28]       -0.5         7.1          31.3         14.6
access_data[36]       0.0          7.1          29.9         14.1
===================== ============ ============ ============ ============

The ends still under 6 ps without room for a cell got 49 threshold raises
on their fast paths. They were within 1 ps of sign-off before, and
sign-off reads the worst of them at 3.7 ps (``access_data[487]``).

4 Vt recovery
=============

The SLVT cells came from the setup repair at placement. After the hold
cells, every data cell moves
one threshold up where the worst setup slack at its pins, and at the
drivers of its inputs, stays at 15 ps or more at SS. Cells are taken from
the most slack down and each swap is timed before the next. The tree, the
registers and clock gates keep their thresholds, so the clock loads and
arrivals are as routed, and swapped cells share their footprint, so no wire
changes. Hold only gains from it.

The ECO log of bank-e1 reads:

::

  Routed: setup 2.2 ps at SS, hold -0.5 ps at FF
  Hold delay cells: 38
  Hold by threshold: 49 swaps
  Vt recovery from SL: 7840 of 8977 cells
  Vt recovery from L: 4670 of 9690 cells

The share of each threshold is given below, counted as the flow counts
cells (taps, fillers, decaps and SRAMs left out).

========== ================= =================
Threshold  bank-r2           bank-e1
========== ================= =================
RVT        8092 (39.9%)      12773 (62.8%)
LVT        2271 (11.2%)      5468 (26.9%)
SLVT       9928 (48.9%)      2088 (10.3%)
========== ================= =================

Of the SLVT cells left, 1367 are data cells on paths within 15 ps of
setup, 510 are registers, 174 are clock buffers and 37 are the new delay
cells.

5 Before and after
==================

The figures of the bank before and after the ECO are compared below. Flow
figures are the final stage's own, sign-off figures those of bank-so2 and
bank-so5.

========================= ========== ========== ==========
Figure                    bank-r2    bank-e1    Unit
========================= ========== ========== ==========
Setup WNS, SS (sign-off)  2.5        2.0        ps
Hold WNS, FF (sign-off)   -2.7       3.7        ps
Hold WNS, SS (sign-off)   16.7       26.4       ps
Setup WNS, SS (flow)      2.2        2.2        ps
Hold WNS, FF (flow)       -0.5       3.7        ps
Cells                     20291      20329
Cell area                 2728.6     2730.8     um2
Hold buffers              6.88       6.96       % of area
SLVT cells                48.9       10.3       %
========================= ========== ========== ==========

The whole sign-off runs are compared below. Run bank-so7 passed all 27
checks that apply, with the figures recorded in ``runs/signoff.csv``.

============== ========================== ==========================
Check          bank-so2 and bank-so3      bank-so7
============== ========================== ==========================
slack          FAIL, hold -2.7 ps at FF   PASS, +2.0 / +3.7 ps
gatesim        FAIL, top RTL assertion    PASS, 24 of 24
routing        PASS                       PASS
drc, lvs       PASS                       PASS
ir             PASS, 0.77%                PASS, 0.77%
power          142.0 mW                   141.9 mW
mutants        PASS                       PASS
record         recorded                   recorded again
verdict        FAIL                       PASS
============== ========================== ==========================

6 Open and not checked
======================

The flow's own extraction reads more capacitance than sign-off's, so its
hold at FF is optimistic by up to 4.2 ps and its setup on outputs by up to
11.6 ps. The ECO's margins cover the differences seen on this layout only.
The platform's flow also reads a newer SIMPLE RVT library at FF than
sign-off and the views do. The ECO reads the same libraries as sign-off,
but the flow's final figures do not.

The views were written again from the final database. Their abstract is
unchanged, and their timing changed with the thresholds and the delay
cells. The top level has not been run on them, and flat timing of the bank
within the top was not rerun.
