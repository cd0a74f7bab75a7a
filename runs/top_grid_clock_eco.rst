.. ============================================================================
.. top_grid_clock_eco.rst : top power grid, clock gate clones, routed ECO
.. ============================================================================

==================================================
Top level: power grid, clock gates and routed ECO
==================================================

The top was laid out again from the RTL of commit ae6d1e0 (the merge
table's guarded writes) with the changes below. All figures are at SS
unless FF is named.

1 Power grid
============

The first whole sign-off run (run top-so1) read a static drop of 19.05% on
VDD at the age SRAM ``u_tag_pipe.g_age_ram[0]``. The drop analysis gives
each age SRAM 8.2 mW (its Liberty power and the specification's 2 mW) on
8.36 x 33.6 um. Its currents showed the path. The SRAM's M4 rails met one
core M5 strap pair, M6 crossed it once, one M7 strap ran 20 um to the
nearest M8 strap of its rail, and that M8 strap ran 25 um to the bump. M7
and M8 each took about 50 mV.

Trials were judged with the drop analysis on a copy of the placed layout of
an earlier run with each grid rebuilt. Their drops are listed below, on VDD
unless VSS is named.

======= ========================================================== ========
Trial   Grid                                                       Drop
======= ========================================================== ========
O       as run top-so1                                             19.00%
C       M8 and M9 every 4 um, 2.0 um wide, M5 over the SRAMs       7.96%
        every 2.16 um
B       C, with M6 and M7 over the SRAMs every 4.32 um             3.55%
D       B, the SRAM grids without a halo in y                      2.73%
E       D, M5 and M6 twice as dense over the age SRAMs             2.44%
        (VSS 1.12%)
F       E with M8 and M9 1.8 um wide, M6 and M7 over the age       2.53%
        SRAMs twice as dense again (VSS 1.13%)
======= ========================================================== ========

In B the worst cells were a row beside tag SRAM 2 whose M2 rail had one
via, since the SRAM grid's halo ended the core straps over it (D cures it).
Denser M6 and M7 over the age SRAMs (F) gained nothing. What is left lies
in the mesh between the age SRAMs, in the die's south-west corner, with the
nearest VDD bump 29 um away. The VSS bump is 9 um away, and VSS drops half
as much. The committed grid is E with M8 and M9 at 1.8 um, under the deck's
2 um limit (flow/strand_slice/pdn.tcl). The sign-off figure is in section 6.

2 Clock gates and clock layers
==============================

Each egress queue entry is one clock gate over 560 registers on the full
height of the east column, and the tree below such a gate took about 300 ps
(run top-f1). Gates whose registers span more than 100 um are now cloned
before the tree, one clone for each 100 um at the centre of its registers,
which made 96 clones in run top-s3a. On the tree's own estimate the egress's
gated registers moved from 605-630 ps to 486-538 ps, and setup after the
tree from -95.9 ps (run top-c6) to -19.7 ps.

On the global routes the picture differs. The arrivals there are listed
below in ps.

====================== ================ ==================
Registers              After the tree   On global routes
====================== ================ ==================
egress, gated          486 - 538        669 - 762
egress, free           439 - 440        619 - 641
ingress, gated         523 - 583        586 - 657
tag pipeline, gated    516 - 576        574 - 667
other free registers   530 - 537        609 - 632
bank clock pins        356 - 359        416 - 427
====================== ================ ==================

On the global routes the latest egress register's clock path takes 145 ps
in the root stage, 77 ps in the east node, 148 ps in the node-to-column leg
and the gate buffer, 102 ps in the gate tap's tree, 53 ps in the clone and
100 ps in its tree. The H-tree's legs, not the trees below the gates, now
set the insertion, and repeaters on the legs are the next step. The tree's
nets were routed down to M2 and M3 in run top-f1. Clock nets below the taps
now stay on M5 to M7, the layers that the tree builder's estimate assumes.

3 Clock balance trial (run top-s3b)
===================================

A balance on the global routes (``clock_balance.tcl``, given
``CLOCK_BALANCE_WINDOW_PS``) put buffers in front of every leaf net more
than 80 ps ahead of the latest register, and two buffers on each bank tap,
1425 buffers in all, with leaf nets from 431 to 762 ps. Setup fell from
-244.5 to -330.9 ps and TNS from -131 to -315 ns, since the slice's worst
paths run from the west column and the west banks to the late east column,
and the late capture had been helping them. The flow leaves the balance out.

4 Feed-through gate
===================

``out_valid`` is a registered valid ANDed with ``out_crd_link``, and the
port budgets leave about 106 ps for it. In run top-f1 global placement put
the gate 128 um south of the pins, beside the valid's register, and the
path missed by 104 ps at sign-off. After global placement the gate is now
moved beside the output's buffer (``place_feedthrough_gates`` in
flow/strand_slice/egress_fence.tcl).

5 Routed top and ECO trials
===========================

Run top-f2 (commit dac4703) routed to one router violation and no antenna
violation. Its setup was -146.1 ps (TNS -70.7 ns) and its hold at FF
-76.5 ps, and its bank taps came 22.1 ps apart on the final extraction
(3.1 ps on the tree's estimate). Hold buffers took 4.02% of the cell area,
and SLVT cells were 13.1% of the cells.

Run top-e1 repaired the routed top with the layout tool's routed repair
(tools/top_eco.tcl, three rounds). Hold at FF went from -76.5 to -12.9 ps
and slew misses from 650 to 116, but setup on the final extraction fell to
-462.8 ps.
The ECO session had read no timing view of the banks, so no bank path was
timed, and its slew repair strung HB delay cells, which the flow frees for
hold repair, along the banks' read buses to the egress (a chain of five
repeaters took 840 ps there).

Run top-e2 is the same repair with the banks' views and the HB cells
barred, at three threads. On its own extraction, round 1 kept setup at
-143.3 ps and hold at -45.0 ps at FF, round 2 met hold (+1.0 ps), and
round 3, whose slew repair took setup to -376.8 ps, was undone. After it,
794 slew misses remain. It runs ahead of the top's final stage
(tools/eco.mk), and its final layout is run top-f3 (commit 7da4952). Run
top-f3 has setup at -143.4 ps, hold at FF at +1.0 ps and one router
violation, and its bank taps are 25.4 ps apart. Hold buffers take 6.83% of
the cell area, and SLVT cells are 12.3% of the cells.

Flat timing of top-f3 (flow/flat_timing.tcl, both netlists and SPEF) reads
setup -143.7 ps at SS with 1000 ends or more short. Hold is met at SS
(+17.6 ps) and FF (+1.0 ps), across the bank boundary too (5.7 ps at FF
into ``u_bank_3`` the least). At FF the outputs ``in_crd_req``,
``in_crd_fill`` and ``out_valid`` miss setup by up to 27.5 ps, since the
ECO padded their hold. The insertion is 694.0 ps and the skew 131.4 ps at
SS (289.2 ps in run top-f1).

6 Sign-off
==========

Run top-so2, whole, on top-f2, was stopped after 35 minutes to sign off
top-f3 instead. By then design, size, placement, structure, grid, bench,
coverage, macros, crossings, equivalence (with the clock gate clones),
parasitics and corners had passed. Setup missed by 155.1 ps at SS over 2098
ends. Output setup missed by 2.1 ps at ``out_data[197]`` alone, so the
``out_valid`` feed-through met its budget. Hold missed by 15.8 ps at FF over
340 ends (99.0 ps over 3519 in run top-so1), output hold passed, and 667
pins were over the slew limit at SS.

Run top-so3 is the whole run on top-f3 (``runs/signoff.csv``):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 93 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  bench        16 of 16 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  macros       15 of 15 items passed, 318 s
    PASS  crossings    7 of 7 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 1168 s
    OPEN  electrical   7 of 13 items passed, 1169 s
            fail slew/func/SS: 664 pins over; worst remap24749/B2 0.5945 ns (at most 0.32), remap24027/A
            fail slew/func/TT: 297 pins over; worst remap24749/B2 0.5733 ns (at most 0.32), remap24027/A
            fail slew/func/FF: 205 pins over; worst remap24749/B2 0.5623 ns (at most 0.32), remap24027/A
            fail slew/shift/SS: 664 pins over; worst remap24749/B2 0.5945 ns (at most 0.32), remap24027/
            fail slew/shift/TT: 297 pins over; worst remap24749/B2 0.5733 ns (at most 0.32), remap24027/
            fail slew/shift/FF: 205 pins over; worst remap24749/B2 0.5623 ns (at most 0.32), remap24027/
    OPEN  slack        32 of 36 items passed, 1183 s
            fail setup/func/SS: -0.15235 ns (at least 0), u_tag_pipe.p_wr_data[313]$_DFF_P_/QN to u_bank
            fail output_setup/func/SS: -0.050515 ns (at least 0), in_link to in_crd_req; 4 of 582 endpoi
            fail hold/func/FF: -0.004712 ns (at least 0), u_ingress.g_request[2].data[32]$_DFF_P_/QN to 
            fail hold/shift/FF: -0.004712 ns (at least 0), u_ingress.g_request[2].data[32]$_DFF_P_/QN to
    PASS  corners      11 of 11 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  power        4 of 4 items passed, 1797 s
    FAIL  rtl          7 of 8 items passed, 1839 s
            fail pending/registers: nothing fails under the pending row strand_slice:rtl:registers: remo
    OPEN  ir           0 of 2 items passed, 2236 s
            fail drop/VDD: 2.7344 % (at most 2), 19.1 mV at u_tag_pipe.g_age_ram[1].u_age_ram.u_macro (4
            fail drop/VSS: 2.2407 % (at most 2), 15.7 mV at sram_clock_324942 (34.722, 233.82) [open: st
    PASS  lvs          7 of 7 items passed, 2306 s
    PASS  exceptions   3 of 3 items passed, 5764 s
    PASS  constrained  19 of 19 items passed, 5766 s
    FAIL  clocks       15 of 16 items passed, 5766 s
            fail port_skew/func/SS/clk: 0.048174 ns (at most 0.04445), u_egress.credits[4]$_SDFF_PP0_/CL
    PASS  sdc          23 of 23 items passed, 5769 s
    PASS  drc          3 of 3 items passed, 7894 s
    FAIL  routing      4 of 6 items passed, 10952 s
            fail rules/Lef58EolKeepOut/M5: 4598 in build/signoff_top3/routing/violatio
            fail rules/Metal_Spacing/M4: 1 in build/signoff_top3/routing/violations.tx
    FAIL  levels       0 of 1 items passed, 0 s
            fail strand_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL strand_slice (not signed off): 22 passed; failed: rtl, routing, clocks,
    levels; open: ir, slack, electrical

The verdict is SIGNOFF FAIL with 22 checks passed. The rtl check failed
only on its stale pending row, which is removed. The routing check failed
on 4598 end-of-line keep-out markers on M5 where the top's wires end at the
banks' interface pins (about 1150 a bank) and on one M4 spacing marker at
tag SRAM 1. The clocks check failed on 33 port registers up to 48.2 ps from
the mean against 44.45 ps, and the levels check because the bank's passing
run hashed an RTL file that the freeze changed since. DRC ran on 550 of the
die's 2747 windows of 10 um, as the command draws them. The run took 3 h 3
min at 14 cores, of which the routing check's three tile sizes took 2 h 50
min one after another. The figures are in runs/signoff.csv.

7 Read from the reports
=======================

The worst setup path of run top-so3 runs from ``u_tag_pipe.p_wr_data[313]``
(58, 132 um) to ``u_bank_1/wr_data[313]`` (373, 206 um). The register
launches at 632 ps behind a gate clone, and the 390 um of wire take four
repeaters of the placement's repair, two of them BUFx3 at 174 and 190 ps
with slews of 150 to 260 ps at their loads. The capture is the bank's clock
pin at 397 ps, whose view holds the bank's own insertion. The long buses
need stronger repeaters spaced for the layers that the router gave them.
The routed ECO's setup rounds gained 2.6 ps on them.

The H-tree's root and node stages take 117 and 144 ps on the routed layout
in this path, and the bank taps come at 428 ps on the final extraction
against 319 ps on the tree's estimate (runs top-s3a and top-f3). Repeaters
on the trunk and the legs would take the insertion toward the 595 ps
limit.
