.. ============================================================================
.. top_place_trial.rst : first placements of the slice top level
.. ============================================================================

=======================================
First placements of the slice top level
=======================================

1 Result
========

The top level was placed at full size with the four banks as hardened
blocks, scan flops, clock gates, 5% derates and 27 ps of setup uncertainty
at SS, with ideal clocks. The current database is that of run top-pH,
``build/strand_slice/3_place.def``, on the outline of 662.364 by 400.68 um.
It ends at WNS -520.6 ps and TNS -803 ns, far from the target of
WNS >= -45 ps. The floorplan check passes on it at a starting utilization
of 51.7%, and the early sign-off check (top-x4) gives SIGNOFF PARTIAL with
all five of its checks passed.

Runs top-p1 to top-p8 used a bank abstract written from the bank's placed
database for these runs and a stand-in Liberty that follows the partition
budgets (222 ps of setup at every input and from the clock to every
output at SS). From top-p9 on the runs use the bank's own views in
``build/strand_bank/views``. Runs top-p4 to top-pG had a west column of
83.268 um, and top-pH has 85.536 um for 52.0% on the netlist of top-s2.

2 Runs
======

The runs are compared below. WNS and TNS are those of the flow's report
after detailed placement, in ps.

======== ================================================== ======== =========
Run      Change                                             WNS      TNS
======== ================================================== ======== =========
top-p1   first placement, bank outline 275.4 x 190.08 um    -1309.8  -1805934
top-p2   egress registers fenced into the east column       -5895.1  -11352300
top-p3   fence takes the egress's own gates too             -1765.4  -3459827
top-p4   outline for the 194.4 um bank                      -1413.6  -3858862
top-p5   setup repair before detailed placement             -931.4   -521674
top-p6   no setup check on scan ports in func mode          -1593.5  -674066
top-p7   cells legalized before the repair                  -1961.6  -983568
top-pA   p7 without routability-driven placement            -787.4   -1789112
top-pB   pA without timing-driven placement                 -1743.4  -3681407
top-pC   p6 again from the netlist of pA                    -1593.5  -674066
top-pD   pC without routability-driven placement            -789.5   -1251596
top-p9   bank views, new RTL                                -615.3   -1005579
top-pE   p9 with the platform's barred cells kept out       -511.1   -739426
top-pF   pE with the cells legalized before the repair      -813.3   -719294
top-pG   pE with global placement to 5% overflow            -1008.3  -1037701
top-pH   pE on the outline for 52.0% (west column 85.536)   -520.6   -802621
top-pI   pH with an east column of 19.98 um                 -562.4   -1339059
top-pJ   pH with a placement density of 0.70                -519.6   -1345479
======== ================================================== ======== =========

Runs top-p1 to top-p6 each synthesized the RTL as it stood in the working
tree, which was still being changed. Runs top-pC and top-p6 match to the
picosecond, so the flow repeats itself on one netlist. Run top-p8 repeated
top-pC through the make rules. Run top-p10 was top-pE through the make
rules, and was stopped by the rules' limit of 360 s on placement while
legalizing, after the repair had reported::

    final | 14468 | 52445 | 1442 | 0 | 29 | -0.5% | -215.736 | -4941.1 | 129

3 Causes and fixes
==================

In top-p1 every cell went into the west column, the egress included, and
``out_data[304]`` missed by 1310 ps on the wire across the die. Global
placement starts all cells at the middle of the die, and the bank array
pushes them into the larger column. A fence of the egress registers alone
(top-p2) split the egress from its gates, and the worst path crossed the
die twice. The fence now takes the egress registers and every gate that
feeds only them or is fed only by them, 9761 cells in top-pH.

Setup repair before detailed placement took TNS from -3.86 ns to -0.52 ns
(top-p4 to top-p5). In top-p9 the repair had sized 1719 buffers down to
the weak cells that the platform bars, such as ``HB1xp67``, one of which
drove a wire of 615 ps. The floorplan and detailed placement steps of the
flow do not bar them by themselves, so both now set the platform's list
before they repair. That took WNS from -615 ps to -511 ps (top-pE).

Legalizing first (top-pF), a tighter global placement (top-pG), a wider
east column (top-pI) and a higher placement density (top-pJ) were all
worse. Routability-driven placement costs WNS (top-pC against top-pD) but
global routing of the two gave 5% of the die over capacity with it and 14%
without it, so it stays on.

4 Worst paths
=============

The ends that miss in top-pH are nearly all in the egress. The worst
groups and the largest ones are listed below.

=================================== ======= ======== ==========
Ends                                Count   WNS      TNS
=================================== ======= ======== ==========
``u_egress.out_hdr``                46      -520.6   -20394
``u_egress.g_queue[*].hdr``         369     -508.1   -155225
``u_egress.send_ready``             1       -457.9   -458
``u_egress.write_select``           8       -420.9   -3226
``u_egress.out_data``               509     -305.4   -69530
``u_egress.g_queue[*].data``        3832    -274.9   -501356
``u_bank_1/wr_data``                58      -171.0   -5304
=================================== ======= ======== ==========

These paths cross the die or converge on the east column.

* ``u_tag_pipe.u_return.stage_bank`` selects the bank for the egress
  input multiplexers, crosses the die through about 24 repeaters and fans
  out to 4096 multiplexers (-693 ps in top-pA).
* The synchronized core reset and the return headers go from the west
  column to the egress registers in one cycle.
* The four read buses, 2048 bits, all end in the east column.

Global routing of top-pA reported that 16% of the die asked for more than
detailed routing could fill, up to 660% near (631.6, 206.3) um.

The hot spot is the east end of the horizontal channel, where the read
buses enter the east column (439% in top-pC). These need changes to the
RTL rather than to the flow: the bank select registered in the egress a
cycle ahead, a reset register beside the egress as the banks have, and
the read buses merged in pairs before they reach the east column.

5 Open and unchecked
====================

Hold, the clock tree, routing and the grid's drop were not run past
placement, and the flow's make rules stop the top's placement at 360 s
before it ends, so runs top-pA to top-pH ran the same flow directly. The
H-tree script was tried on the placed layout of top-pH with the bank's
views. The four bank taps came out 4.0 ps apart at 321 to 325 ps. The
column trees below the H-tree were not balanced against the banks (the
egress reached 949 ps), which is left to the clock step.
