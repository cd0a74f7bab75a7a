.. ============================================================================
.. top_route_first.rst : first routed top level, from tree to GDS
.. ============================================================================

=====================================
First routed top level: tree to GDS
=====================================

1 Clock tree
============

The first H-tree (run top-c1) drove both nodes and both column buffers
from one root on a 580 um trunk. The root stage took 244 ps, the column
buffers sat 130 ps behind the bank taps, and the top's registers came out
at 525 to 861 ps against 551 ps at the bank registers (tap plus the bank's
own 230 ps). Hold repair then added 15,657 buffers.

The tree now has an entry buffer at the ``clk`` pin, a root that drives only
the two nodes, and nodes that each drive a bank buffer, a register tap and
a clock-gate tap for their column. Three delay buffers ahead of each pair of
bank pins take up the difference between the bank's insertion and the
top's local trees. After the tree (run top-c4) hold was met at both corners
and the bank taps stood 3.1 to 3.3 ps apart.

2 Global routing
================

The first global routes overflowed in the horizontal channel's east half
and over the east banks beside it, where the read buses of all four banks
and the write buses to the east banks run to the east column. The global
routing runs are listed below.

======= ====================================================== ==========
Run     Change                                                 Overflow
======= ====================================================== ==========
top-g1  abstract with a blanket M5 obstruction                 pin access
                                                               stopped
top-g2  pins drawn within 2 um of the bank edge, macros on     86,318
        their tracks
top-g3  5% margin on M6 and M7 instead of 25%                  18,830
top-g4  read buses of facing banks merged between their pins   19,025
        (taken back)
top-g6  signal wires estimated on M6 and M7 from placement on  177 before
                                                               repair
top-g7  top-g6 with no repair on the global routes             177
======= ====================================================== ==========

The repairs at placement had spaced repeaters for the platform's average
wire, which is three times as resistive as M6 and M7, where the long nets
run over the banks. Every repeater takes its net down to M1 in the channel,
and the channel's lower layers ran out. Estimated on M6 and M7, the repairs
placed far fewer repeaters and the global route closed. Repair on the
global routes then added 15,293 buffers and the overflow rose to 361,911
(run top-g6), so the routes are now taken as they are. In run top-r1, a
detailed route of the overflowing top-g5, 252,987 violations were left
after the first pass and 229,774 after the third, and it was stopped.

3 Result
========

Run top-f1 (commit a018216 with the unread-input list of the sign-off
configuration) routed in 20 rounds to one violation and no antenna
violation, and reached GDS. The figures below are from the flow's final
report on extracted parasitics and from the flat timing script on the final
netlists of both levels.

============================== ============= ===========================
Figure                         top-f1        Limit
============================== ============= ===========================
Placed setup at SS (estimate)  -26.7 ps      -45 ps
Setup at SS, global routes     -300.3 ps     met
Setup at SS, final             -198.6 ps     met
Hold at FF, final              -87.5 ps      met
Flat setup at SS (func)        -198.7 ps     met, 955 ends short
Flat hold at FF (func)         -65.5 ps      met, 1001 ends short
Insertion at SS (flat)         706.8 ps      595 ps
Skew at SS (flat)              289.2 ps      100 ps
Bank taps at SS (final)        9.3 ps apart  15 ps
Hold buffers                   7.50%         10% of cell area
SLVT share                     19.46%        35% of cells
============================== ============= ===========================

The H-tree script's tap report on the placed layout of top-f1 (SS, clock
wires estimated on M6) reads::

    bank       arrival (ps)
    u_bank_0          322.5
    u_bank_1          319.5
    u_bank_2          322.9
    u_bank_3          319.9
    skew                3.3   limit 15.0

The flat timing report at SS in the functional mode reads, in part::

    setup_wns_ps                       -198.7  at least 0     FAIL
    setup_tns_ps                     -32507.8  at least 0     FAIL  955 ends short
    insertion_max_ps                    706.8  at most 595    FAIL  u_egress.g_queue[3].data[349]$_DFF_P_/CLK
    skew_ps                             289.2  at most 100    FAIL  32970 flops

The registers' arrivals on the final layout at SS, without clock gates and
SRAMs, were read by module. The egress registers arrived at 445 to 754 ps
(median 724), the ingress at 570 to 664, the tag pipeline at 548 to 679 and
the registers behind the ring at 548 to 563 ps. A trial with four delay
buffers ahead of each column's register tap moved the egress's earliest
register from 445 to 587 ps, but its gated registers to 778 ps, and was not
kept.

The scan flush of the placed top (``slice-scan-shift``) passes on 21 chains
and 33,074 scan flops, with every bit of each ``scan_out`` as shifted in.

4 Open
======

Setup and hold are missed after routing, since no repair runs on the
global routes. The skew comes from the top's own trees. The registers of
the egress queue behind their clock gates are clocked at up to 707 ps and
the egress return registers at 418 ps. The next work is an ECO on the
routed layout for setup, hold and slew, and a tree whose gated branches are
balanced against the free ones.
