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
slack at SS allows. It starts from the router's database each time.

Its first run (bank-e1) on the routed layout of bank-r2 took sign-off's
hold at FF from -2.7 to +3.7 ps, with setup at SS at +2.0 ps, and the SLVT
share from 48.9% to 10.3%. The whole sign-off passed on it (bank-so7). The
next make of the views found the synthesis script newer than the netlist,
after a change for the top level, and rebuilt the bank from synthesis
(bank-r3). Synthesis gave the same 14,109 cells, but placement came out
different (16,860 cells after placement against 16,955), and so did the
repairs after it. The ECO on that layout (bank-e2) is the current bank, its
views were written from it, and the whole sign-off passed again (bank-so8)
with hold at FF at +1.4 ps, setup at SS at +2.6 ps and 11.1% SLVT cells.

The outline, pins, power grid and clock tree are the router's in both
runs, and only the nets that the delay cells split were routed again. Gate
simulation passes now that the top level's assertions wait for a first
reset.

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
  within 3 ps of each other, and at FF the input registers come 5 to 8 ps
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

On bank-r3 the flow read ten ends under 6 ps after routing (the worst at
+0.9 ps), and all ten had room for a cell. Sign-off reads the worst end of
bank-e2 at 1.4 ps (``access_data[207]``), 3.8 ps below the flow.

4 Vt recovery
=============

The SLVT cells came from the setup repair at placement. After the hold
cells, every data cell moves one threshold up where the worst setup slack
at its pins, and at the drivers of its inputs, stays at 15 ps or more at
SS. Cells are taken from the most slack down and each swap is timed before
the next. The tree, the registers and clock gates keep their thresholds,
so the clock loads and arrivals are as routed, and swapped cells share
their footprint, so no wire changes. Hold only gains from it.

The ECO logs of bank-e1 and bank-e2 read:

::

  Routed: setup 2.2 ps at SS, hold -0.5 ps at FF
  Hold delay cells: 38
  Hold by threshold: 49 swaps
  Vt recovery from SL: 7840 of 8977 cells
  Vt recovery from L: 4670 of 9690 cells

  Routed: setup 2.1 ps at SS, hold 0.9 ps at FF
  Hold delay cells: 10
  Hold by threshold: 3 swaps
  Vt recovery from SL: 7204 of 8683 cells
  Vt recovery from L: 4769 of 9469 cells

The share of each threshold is given below, counted as the flow counts
cells (taps, fillers, decaps and SRAMs left out).

========== ============== ============== ============== ==============
Threshold  bank-r2        bank-e1        bank-r3        bank-e2
========== ============== ============== ============== ==============
RVT        8092 (39.9%)   12773 (62.8%)  8059 (38.6%)   12829 (61.4%)
LVT        2271 (11.2%)   5468 (26.9%)   3298 (15.8%)   5734 (27.4%)
SLVT       9928 (48.9%)   2088 (10.3%)   9525 (45.6%)   2329 (11.1%)
========== ============== ============== ============== ==============

Of the SLVT cells left in bank-e2, 1722 are data cells on paths within
15 ps of setup, 423 are registers, 176 are clock buffers and 8 are the new
delay cells.

5 Before and after
==================

The figures of both layouts before and after the ECO are compared below.
Flow figures are the ECO's on the routed layout and the final stage's
after it. Sign-off figures come from bank-so2, bank-so5 and bank-so8.

========================= ========== ========== ========== ========== ==========
Figure                    bank-r2    bank-e1    bank-r3    bank-e2    Unit
========================= ========== ========== ========== ========== ==========
Setup WNS, SS (sign-off)  2.5        2.0        -          2.6        ps
Hold WNS, FF (sign-off)   -2.7       3.7        -          1.4        ps
Hold WNS, SS (sign-off)   16.7       26.4       -          25.4       ps
Setup WNS, SS (flow)      2.2        2.2        2.1        2.1        ps
Hold WNS, FF (flow)       -0.5       3.7        0.9        5.2        ps
Cells                     20291      20329      20882      20892
Cell area                 2728.6     2730.8     2752.7     2753.3     um2
Hold buffers              6.88       6.96       8.33       8.35       % of area
SLVT cells                48.9       10.3       45.6       11.1       %
========================= ========== ========== ========== ========== ==========

The whole sign-off runs are compared below. Runs bank-so7 and bank-so8
passed all 27 checks that apply. The figures of bank-so8 are recorded in
``runs/signoff.csv``.

============== ======================= ======================= =======================
Check          bank-so2 and bank-so3   bank-so7 (bank-e1)      bank-so8 (bank-e2)
============== ======================= ======================= =======================
slack          FAIL, hold -2.7 ps      PASS, +2.0 / +3.7 ps    PASS, +2.6 / +1.4 ps
gatesim        FAIL, top RTL assertion PASS, 24 of 24          PASS, 24 of 24
routing        PASS                    PASS                    PASS
drc, lvs       PASS                    PASS                    PASS
ir             PASS, 0.77%             PASS, 0.77%             PASS, 0.77%
power          142.0 mW                141.9 mW                141.9 mW
mutants        PASS                    PASS                    PASS
verdict        FAIL                    PASS                    PASS
============== ======================= ======================= =======================

6 Open and not checked
======================

The flow's own extraction reads more capacitance than sign-off's, so its
hold at FF is optimistic by up to 4.2 ps and its setup on outputs by up to
11.6 ps. The ECO's margins come from bank-r2. On bank-e2 sign-off read the
worst hold 3.8 ps below the flow, so only 1.4 ps are left at FF. A layout
that differs more from the flow's extraction could need a higher target.

The platform's flow reads a newer SIMPLE RVT library at FF than sign-off
and the views do. The ECO reads the same libraries as sign-off, but the
flow's final figures do not.

Placement is not repeatable from the same netlist, so every rebuild of the
bank from synthesis or placement gives other ends to the ECO.

The views were written again from bank-e2 with the abstract of the current
view script. The top level has not been run on them, and flat timing of the
bank within the top was not rerun.

7 Runs on the frozen RTL
========================

The bank's layout of run bank-e2 was signed off again on the RTL and bench
of commit a0c107f, once as a whole run (run bank-so9, 29 min at -j 6) and
once with the release bars, with nothing open (run bank-rel1, 54 min at
-j 4). Both give SIGNOFF PASS. The release run's verdict lines are below.

::

    PASS  slack        36 of 36 items passed, 396 s
    PASS  electrical   13 of 13 items passed, 395 s
    PASS  routing      6 of 6 items passed, 1107 s
    PASS  clocks       10 of 10 items passed, 1198 s
    PASS  rtl          7 of 7 items passed, 1592 s
    PASS  ir           2 of 2 items passed, 1919 s
    PASS  gatesim      24 of 24 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 3190 s
    PASS  mutants      2 of 2 items passed, 3210 s
    SIGNOFF PASS strand_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top level has since been routed on the abstract of the current view
script (run top-s4b).
