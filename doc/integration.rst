.. ============================================================================
.. integration.rst : STRAND-LLC slice datasheet for chip integration
.. ============================================================================

=============================
STRAND-LLC slice integration
=============================

1 Design
========

STRAND-LLC is one 256 KB slice of the server processor's last-level cache,
delivered as a hard block ``strand_slice`` for a west-to-east mesh segment.
Requests, fills and write data enter on the west edge, and read data, miss
requests and writebacks leave on the east edge. The top level holds the
ingress, the tag pipeline, the I/O way controller, the egress and the
register ring node, and it places the hardened data bank ``strand_bank``
four times (``u_bank_0`` to ``u_bank_3``). The slice contains 85 SRAM
macros. The kit is ASAP7, and the core clock ``clk`` runs at 1.125 GHz
(889 ps) at the SS corner, 0.63 V and 100 C.

The behaviour at the ports is given in the interface document and the
floorplan and clocking in the specification. The slice is not signed off,
and what stays open is listed in section 10. Each figure below names the
run that produced it. The timing and power figures are estimates, because
the SRAM Liberty views of both levels are typical only and the top level
was routed and extracted on the bank abstract.

2 Outline and pins
==================

2.1 Outline
-----------

The slice is a rectangle of 662.364 by 400.68 um (265,396 um2), with its
origin at the south-west corner (runs top-f3, top-s4b and top-s5). The
four banks, 275.4 by 194.4 um each, form a 2 by 2 array flush with the
north and south edges, between a west column of 85.536 um and an east
column of 14.052 um. The north banks are placed R0 and the south banks
MX, so that every bank's interface edge faces the horizontal channel from
y = 194.4 to 206.28 um.

Signals are routed on M1 to M7 across the whole outline, and M8 and M9
carry the power mesh (section 7). No chip-level wire may cross the slice.

2.2 Pins
--------

The signal pins are listed below by interface, each group in bit order.
Places are pin centres in um from the origin (runs top-s4b and top-s5).
The M4 pins are 0.084 by 0.024 um on a pitch of 0.096 um, and the M6 pins
0.069 by 0.032 um on a pitch of 0.128 um.

================ ============================================ ====== ====== ======================
Interface        Ports                                        Edge   Layer  Place
================ ============================================ ====== ====== ======================
Ingress          ``in_crd_fill``, ``in_crd_link``,            West   M4     y = 152.268 to 217.164
                 ``in_crd_req``, ``in_link``, ``in_valid``,
                 ``in_be[63:0]``, ``in_data[511:0]``,
                 ``in_hdr[95:0]``
Egress           ``out_crd``, ``out_crd_link``, ``out_link``, East   M4     y = 174.828 to 228.876
                 ``out_valid``, ``out_data[511:0]``,
                 ``out_hdr[47:0]``
Ring in          ``ring_in_valid``, ``ring_in_data[15:0]``    West   M6     y = 212.112 to 214.160
Ring out         ``ring_out_valid``, ``ring_out_data[15:0]``  East   M6     y = 211.856 to 213.904
Ring clock and   ``ring_clk``, ``ring_rst_n``, ``rst_n``      West   M6     y = 211.600 to 211.856
resets
Scan in          ``scan_en``, ``scan_in[20:0]``               West   M6     y = 203.664 to 211.984
Scan out         ``scan_out[20:0]``                           East   M6     y = 193.424 to 195.984
Core clock       ``clk``                                      South  M7     x = 366.928
================ ============================================ ====== ====== ======================

The slice has 1322 signal pins. The west pins lie in the band between the
north and south SRAM stacks of the west column, because the SRAMs block M1
to M4 along the edge above and below it. The constraints model the inputs
as driven by ``BUFx4_ASAP7_75t_R`` and the outputs as loaded with 4 fF.

3 Clocks
========

3.1 Clock pin and arrival
-------------------------

``clk`` enters on M7 at (366.928, 0.035) um on the south edge, under the
vertical channel between the west and east banks (runs top-s4b and
top-s5). The pin drives only the entry buffer of the H-tree, a
``BUFx24_ASAP7_75t_R`` placed 1 um north of it.

The port budgets of section 8 count from the mean clock arrival at the
registers of the slice, not from the pin. The chip clock tree must
therefore deliver the rising edge to ``clk`` earlier than to the registers
of the neighbouring stops by the mean insertion of the slice. The
specification limits the insertion to 595 ps at SS. The mean register
arrival of the routed slice is 569.3 ps at SS and 377.5 ps at FF (final
report of run top-s11, estimate).

``ring_clk`` (5 ns, asynchronous to ``clk``) enters on the west edge and
reaches the ring node and scan chain 20 through a separate tree. The
budgets of the ring ports count from the mean arrival at its registers in
the same way.

3.2 Insertion and skew
----------------------

The clock figures of the slice are listed below. They come from the flat
timing of the routed top level with the bank netlists and parasitics, over
every sink of ``clk``: the flops and the 85 SRAM clock pins. All of them
are estimates.

============================== ======== ======== ========== ================
Figure                         SS (ps)  FF (ps)  Limit (ps) Run
============================== ======== ======== ========== ================
Earliest sink                  454.2    316.6    -          top-s11
Latest sink                    633.5    419.1    595        top-s11
Skew across the slice          179.2    102.5    100        top-s11
Spread of the four bank taps   0.8      -        15         top-s11
============================== ======== ======== ========== ================

The insertion at a bank register is the H-tree to the bank clock pin plus
the tree inside the bank, whose registers and SRAMs arrive 220.5 to 236.4
ps after the bank's clock pin at SS and 140.5 to 156.3 ps at FF (run
bank-e7). The router is given the H-tree's nets first, on M6 and M7 and
with the two bank tap nets matched in length. The tap report of the flat
timing reads the four bank taps 0.8 ps apart on the routed extraction,
with late arrivals from 387.9 to 388.7 ps (run top-s11). The global route
of the trunk depends on the placement around it: in a trial on run
top-s5's placement with one gate moved (run top-t1) the taps came 45.8 ps
apart. The egress's free registers in the east column arrive first and the
tag pipeline's gated registers last. The latest is ``u_tag_pipe.skid[3]``,
below the skid registers' clock gate.

4 Resets and link bring-up
==========================

The slice has two resets, each synchronized by two flops in its clock
domain. Both clocks must run while a reset is asserted. The resets are
listed below.

============== ============ ========================= ==========================
Reset          Domain       Assertion                 Shortest pulse
============== ============ ========================= ==========================
``rst_n``      ``clk``      Active low, synchronized  24 ``clk`` cycles (four
                                                      ``ring_clk`` cycles)
``ring_rst_n`` ``ring_clk`` Active low, synchronized  4 ``ring_clk`` cycles
============== ============ ========================= ==========================

The two resets are independent, and either may be given alone. Each may
fall at any time and is synchronized on assertion as on release. Counting
the first ``clk`` edge that samples ``rst_n`` low as edge 1,
``in_crd_link``, ``in_crd_req`` and ``in_crd_fill`` are low from edge 2 and
``out_link`` from edge 3. Messages accepted before then are cleared with the
queues. ``ring_out_valid`` is low from the second ``ring_clk`` edge that
samples ``ring_rst_n`` low.

At power-up both resets are asserted together and may be released in
either order. After ``rst_n`` is released, the slice comes up in this
order:

1. The core reset leaves its synchronizer, and the tag pipeline starts to
   write an invalid row to each of the 256 sets and to clear the age rows,
   which takes 256 cycles.
2. The banks and the egress leave reset one cycle later, through registers
   at the top level.
3. ``out_link`` rises two cycles after the core reset leaves its
   synchronizer, while the walk runs.
4. ``in_crd_link`` rises 255 cycles after ``out_link``, once the walk has
   finished, and from the first cycle in which ``in_link`` is also high the
   slice returns one credit per class per cycle until all slots are
   granted.

After ``ring_rst_n`` is released, the ring node leaves reset two
``ring_clk`` cycles later, and a packet may start in the next cycle. While
the core domain is in reset, a ring access to a core register is answered
with status 1.

Each credit loop is up while both of its link signals are high. While a
loop is down its sender holds no credits and its receiver owes none, and
the count starts afresh when the loop comes up again. ``out_valid`` is
the AND of a registered valid and ``out_crd_link``, so no message leaves
while the downstream receiver is down.

5 Credits
=========

The credits of each loop are listed below.

=============== ========= ======== =============================================
Loop            Class     Credits  Basis
=============== ========= ======== =============================================
Ingress         request   8        Request buffer slots
Ingress         fill      12       One per miss-table entry (4) and per merge
                                   entry (2 in each of 4 banks)
Egress          one       31 held  Credit counter of 5 bits
=============== ========= ======== =============================================

The fill class always has room for every fill that the slice has asked
for, whatever the state of the egress. Egress credits that the downstream
stop returns beyond 31 are dropped, which only limits the slice to 31
messages in flight.

6 Scan
======

The slice has 21 scan chains, 33,074 scan flops in all. Chain ``4b + c`` is
chain ``c`` of bank ``b``. The chains are listed below with their lengths
from the scan stitching of the placed layouts (runs bank-r3, top-s4b,
top-s5 and top-s7).

========= ============ ============== ================================
Chains    Clock        Flops a chain  Place
========= ============ ============== ================================
0 to 15   ``clk``      714 for even   The four banks, 2858 flops each
                       ``c``, 715 for
                       odd ``c``
16, 17    ``clk``      5467           Top level, along strips 10 um
                                      wide from west to east
18        ``clk``      5466           As chain 16
19        ``clk``      5138           As chain 16
20        ``ring_clk`` 104            Ring node and its synchronizers
========= ============ ============== ================================

Chain ``k`` runs from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge. In shift mode ``scan_en`` is 1 and both clocks run at
10 ns. A load of the longest chain takes 5467 cycles (54.7 us). The chains
invert, since the scan flops have only a QN output. In functional mode
``scan_en`` must be 0, and the scan outputs then carry no information. The
flush check, which shifts a pattern through all 21 chains of the placed
slice, passes (run top-f1).

7 Power
=======

The slice is fed from package bumps above it, one VDD and one VSS bump
every 40 um, staggered. VDD bumps stand at (30 + 40i, 30 + 40j) um and VSS
bumps at (10 + 40i, 10 + 40j) um from the origin, where the M8 and
M9 straps of their rail cross. These straps are 1.8 um wide, VDD and VSS
alternate every 4 um, and every fifth strap of a rail lies under its bumps.
The drop figures below take each bump as a pad at least 16 um wide that
joins the M9 strap of its rail under its centre along 16 um; the package
must give at least that contact.

Each rail may drop 3% of the supply in all, shared out between the levels
because their drops add. The sign-off command's drop check feeds each
bank's power into the middle of each of the bank's M5 supply straps, which
run the bank's whole height, and reads 13.38% on VDD and 13.47% on VSS
there and 2.36% and 2.33% at the top's own cells beside those feed lines
(run top-so15). The bank draws its current along its straps, so the
project's drop analysis (``make ir-spread``, specification section 6.5)
spreads each bank's current along them, with the same grid, powers and
bumps; the sign-off item stays open (section 10). The shares and the
static drops of that analysis and of the bank's sign-off run are listed
below.

============== ========= ================================ ==========
Level          Share     Measured                         Run
============== ========= ================================ ==========
Top level      2.0%      1.53% VDD, 1.54% VSS at the      top-so15,
                         top's own cells; 1.12% VDD,      spread
                         1.06% VSS at the bank nodes
Bank           1.0%      0.77%                            bank-so15
Sum            3.0%      2.30% VDD, 2.31% VSS
============== ========= ================================ ==========

The sum adds the bank's figure to the worst figure of the top level on
each rail, although a bank's own drop adds only to the drop at its nodes
(1.89% VDD and 1.83% VSS). The worst cells of the top level stand in the
west column, at (48.8, 229.2) on VDD and at the H-tree's west tap buffer
on VSS. The age SRAMs stand under the column of VDD bumps at x = 30 um,
and the worst SRAM drops 0.48% on VDD and 0.98% on VSS.

The power on the sign-off workload is 141.9 mW for each bank (run
bank-so15) and 632.3 mW for the slice with its four banks, so about 64.8 mW
for the top level's own cells and SRAMs (run top-so15). All of them are
estimates, since the SRAM power comes from typical views and the macro
figures of the specification.

8 Constraints and budgets
=========================

8.1 Modes
---------

The slice is constrained in two modes, one SDC file per level and mode.
Their main figures are listed below, in ps.

=============================== =========== ===========
Item                            func        shift
=============================== =========== ===========
``clk`` period                  889         10000
``ring_clk`` period             5000        10000
``scan_en``                     0           1
Setup and hold uncertainty      27, 8       27, 8
West and east inputs, max       356         4000
West and east outputs, max      400         4000
Ring inputs and outputs, max    2500        4000
All ports, min                  0           0
=============================== =========== ===========

Cell and net delays carry derates of 5% early and late, and the cell
delays of the SRAMs 10%. ``rst_n`` and ``ring_rst_n`` are bounded to 889 ps
without a hold check, and so are the handshake paths between the ring node
and the core registers, which pass synchronizers. In functional mode the
scan ports have no setup check.

Port delays are set against the register nearest the mean clock arrival
(``at_mean_arrival``), a procedure in ``sdc.tcl`` of the sign-off command,
which each SDC file sources. A chip flow that reads these files needs that
procedure, or must reference the port delays to the mean register arrival
itself.

8.2 Partition budgets
---------------------

Every bank input ends at the bank's input register and every output starts
at its output register. The bank keeps a quarter of the cycle and the top
level has the rest, the same at all four instances, and one bank SDC holds
for all four. Its budgets are listed below, in ps.

==================== ======= ========
Item                 func    shift
==================== ======= ========
Clock period         889     10000
Bank share           222     2500
Input delay, max     667     7500
Output delay, max    667     7500
Input delay, min     0       0
Output delay, min    0       0
==================== ======= ========

9 Hand-off views
================

``make handoff`` copies the views below from the final databases of both
levels into ``build/handoff``. The manifest ``manifest.txt`` gives each
file's size, SHA-256 checksum, the run it came from and the commit of the
working tree, and it marks the estimates listed here. The H-tree script
is the copy that the clock tree stage saved as it ran, and the routed tap
report is written by ``make flat-timing``. The target fails when an input
is missing or when a view or report is older than the database it comes
from.

================================ ======================================= ==========
File                             Content                                 Estimate
================================ ======================================= ==========
``strand_bank.lef``              Bank abstract
``strand_bank.gds``              Bank layout
``strand_bank_slow.lib``,        Bank timing at SS, TT and FF            SRAM
``strand_bank_typical.lib``,
``strand_bank_fast.lib``
``strand_bank.v``                Bank netlist
``strand_bank.spef``             Bank parasitics
``strand_bank.func.sdc``,        Bank constraints and partition budgets
``strand_bank.shift.sdc``        for all four instances
``strand_slice.gds``             Slice layout with the four banks        Abstract
                                 merged
``strand_slice_flat.v``          Flat netlist, top level and bank
``strand_slice.spef``            Top-level parasitics                    Abstract
``strand_slice.func.sdc``,       Top-level constraints
``strand_slice.shift.sdc``
``clock_htree.tcl``              H-tree script as it ran
``strand_slice_taps_cts.rpt``    Bank tap arrivals at SS after the       SRAM
                                 tree, on estimated wires
``strand_slice_taps_routed.rpt`` Bank tap arrivals at SS on the routed   SRAM,
                                 extraction                              abstract
================================ ======================================= ==========

In the last column, SRAM marks a view that rests on the typical-only SRAM
Liberty views, and abstract marks one that was routed or extracted on the
bank abstract rather than the bank layout.

10 Open items
=============

The slice is not signed off. The misses of its sign-off checks, of the
flat timing and of the floorplan check on the current layout (runs top-s11
and top-so15) are listed below. The best figure of any earlier layout is
given where it differs.

=========================== ======================= ============ ========== ================
Item                        Figure                  Limit        Run        Best earlier
=========================== ======================= ============ ========== ================
Setup at SS                 -67.0 ps, 1193 ends     0            top-so15
Setup at SS, flat           -61.8 ps                0            top-s11
Slew at SS                  380 pins over           320 ps       top-so15
Static drop at the banks,   13.38% VDD, 13.47% VSS  2.0%         top-so15
sign-off's check
Static drop, top's cells,   2.36% VDD, 2.33% VSS    2.0%         top-so15
sign-off's check
Clock insertion at SS       633.5 ps                595 ps       top-s11    608.8 ps
Clock skew at SS            179.2 ps                100 ps       top-s11    131.4 ps
Clock skew at FF            102.5 ps                100 ps       top-s11
Port register skew at SS    120.3 ps                44.45 ps     top-so15   48.2 ps
Scan chain balance          5467 to 5138 flops      2 flops      top-s11
=========================== ======================= ============ ========== ================

Hold at FF, the output budgets (``out_valid`` among them), the capacitance
limits, the router markers and the bank tap spread (0.8 ps) are met on
this layout. The sign-off command's drop check feeds each bank's current
into the middle of each of its supply straps, and its figures at the
banks and at the top's cells beside them come from that model (section
7). With each bank's current spread along its straps the top level drops
1.53% on VDD and 1.54% on VSS, within its 2.0%. The egress's free
registers in the east column arrive about 120 ps before the port
registers' mean, which is the port register skew. Scan chain 19 takes the
east half of the top alone, since a chain from one column to the other
would take a 550 um hop between two flops.

The SRAMs are models with an abstract and a typical Liberty view only, and
their cells in both GDS files are empty. The chip must supply the real
memories. DRC ran on 550 of the slice's 2747 windows of 10 um and passed
there (run top-so15).
