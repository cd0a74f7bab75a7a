.. ============================================================================
.. top_bus_trials.rst : trials on the top's long buses
.. ============================================================================

==========================================
Top level: trials on the long buses
==========================================

The top's setup misses at SS are on the buses from the west column to the
east banks and from the west banks to the east column. Over the banks no
repeater can stand, so these nets cross a bank unrepeated on M6 and M7.
M8 has 0.71 of M6's resistance per um in the extraction rules (8.45 against
11.88 ohm/um), and on the column floorplan it carried only the bump mesh.
Three trials tried to make these wires faster or the repair see them
sooner. Each started from the placement or the tree of run top-s5, the
end-to-end run of commit 2592aae on the same RTL, bank and floorplan, and
none improved the worst slack, so the flow stays as it is. All figures
are at SS unless named.

1 The buses on M8
=================

1.1 Change
----------

The first trial (run top-m8a) opened M8 to the long nets. It was made in a
working tree on commit d864306, with these changes to the top's flow:

* The M8 straps of the bump mesh were made 0.48 um wide, below the 0.5 um
  at which the deck's spacing to a long neighbour grows from 0.04 to 0.5 um,
  with the rails alternating every 2 um instead of 1.8 um every 4 um. That
  leaves about three quarters of M8 free.
* The top's highest routing layer became M8, and M8 was given the rules'
  resistance and a capacitance of 0.165 fF/um, scaled from the rules as
  the platform's M6 value is. The platform's table stops at M7.
* Signal wires were estimated on M7 and M8 at placement and after the tree,
  instead of M6 and M7.
* Before global routing, every signal net of 150 um or more in
  half-perimeter was kept to M7 and M8 (2611 nets), as the H-tree nets are
  kept to M6 and M7.

1.2 Result
----------

The global-route figures of the two runs are listed below.

=================================== ============ ============ ======
Figure                              top-s5       top-m8a      Unit
=================================== ============ ============ ======
Setup at placement (estimate)       -21.0        -43.7        ps
Setup after the tree                -64.3        -72.6        ps
Setup on the global routes          -236.2       -243.3       ps
Total negative slack                -222.9       -141.7       ns
Hold on the global routes, SS       14.3         -72.6        ps
Hold on the global routes, FF       -11.9        -70.0        ps
Bank taps apart                     7.4          8.3          ps
Cells                               75481        76512
Hold buffers                        3.31         3.90         % area
=================================== ============ ============ ======

The total negative slack fell by 36%, and global routing left 13 gcell
edges one track over, each with free tracks beside it. The worst slack did
not move. The worst path on the global routes of run top-m8a reads:

::

   load_slew20384/Y (BUFx3_ASAP7_75t_R)   17.9 fF   744.0
   rebuffer7264/Y   (BUFx5_ASAP7_75t_R)   45.9 fF   850.2
   load_slew19841/Y (BUFx5_ASAP7_75t_R)   71.6 fF  1130.2
   load_slew20385/Y (BUFx4_ASAP7_75t_R)   38.0 fF  1432.6
   u_bank_1/wr_data[261] (strand_bank)    slew 214.9  1479.4
   slack (VIOLATED)                                    -243.3

It runs from ``u_tag_pipe.p_wr_data[261]`` in the west column to both east
banks. Its repeaters stand in the channel between the tiers, at x = 80.5,
252.3 and 423.4 um, and the stage from 252.3 um drives 296 um of wire to
the second repeater and bank 3's pin, which takes 280.1 ps. The wire is
cheaper per um on M8, but the repair at placement spaced the repeaters for
the cheaper wire, so the stages stayed as long in delay. The estimate at
placement read -43.7 ps, 200 ps above the global routes, as it did on M6
and M7.

The hold miss is at output ``in_crd_fill``, whose budget counts from the
clock pin of an egress register that the tree reached 195 ps after the
ingress register that drives the output. It is a product of this tree, not
of M8.

2 Estimates from the extraction rules
=====================================

The estimate at placement read -21.0 ps in run top-s5 and the global
routes -236.2 ps, so the repair at placement works on wires that are
cheaper than those that are routed. The second trial (run top-est1, working
tree on commit d5739e4) took the estimates at placement and after the tree
from the extraction rules, as the routed ECO and the sign-off extraction
do, instead of per-layer values on M6 and M7.

Placement then read -186.0 ps on 73,872 cells, and the tree -273.4 ps, so
the estimate now saw most of the miss before routing. The repair could not
mend it. It strung 16 buffers along one bank status output
(``u_bank_1/rd_err``) to the egress, raised the SLVT share to 19.7%, and the global routes read
-486.2 ps (TNS -720.7 ns, 82,560 cells). The trial was stopped there.

3 Wide wires
============

The third trial (run top-w1, working tree on commit d5739e4) drew the 2123
signal nets of 150 um or more in half-perimeter twice as wide on M6 and
M7, by a non-default rule given before global routing, at half the
resistance per um. The figures after detailed routing, on the routed ECO's
extraction before its repairs, are listed below.

=================================== ============ ============ ======
Figure                              top-s5       top-w1       Unit
=================================== ============ ============ ======
Setup, global routes                -236.2       -665.6       ps
Clock insertion, global routes      533.3        633.3        ps
Setup, routed                       -190.9       -329.1       ps
Total negative slack, routed        -39.7        -374.3       ns
Hold at FF, routed                  -45.0        -61.1        ps
Slew misses, routed                 611          1798
=================================== ============ ============ ======

The wide wires took the tracks that the other nets and the clock needed.
Global routing left 43 gcell edges over, the clock's insertion on the
global routes grew by 100 ps, and the routed slack fell by 138 ps. The ECO
was stopped.

4 Earlier launch of the write bus
================================

4.1 Change
----------

On run top-s8 (release 1.1, commit 797bbd6) the flat timing at SS gave the
write bus registers ``u_tag_pipe.p_wr_data`` and ``p_wr_be`` their clock at
571 to 603 ps, the east banks' input registers at 583 to 594 ps, and the
write bus's worst end -157.7 ps (``p_wr_be[43]`` to ``u_bank_1``), while
the inputs of the same registers had 93 ps or more to spare. The gate of
these registers (``u_tag_pipe.u_p_data_gate``) had three clones with about
190 registers each and a tree of four levels below each clone. Two trials,
made in working trees on commit e3b60fb from the placement of run top-s8,
cut that gate every 25 um instead of every 100 um (12 clones of about 50
registers), so that each clone has a shallower tree and the registers
launch earlier:

* run top-t4a: the finer clones alone;
* run top-t4b: the finer clones, and two delay buffers on the bank taps
  instead of three, so that the banks' output registers, which launch the
  read buses, also come about 20 ps earlier.

4.2 Result
----------

The figures at SS are listed below; the routed figures are the routed
ECO's own extraction and a flat timing session on it.

=================================== ============ ============ ============ ======
Figure                              top-s8       top-t4a      top-t4b      Unit
=================================== ============ ============ ============ ======
Setup after the tree                -32.6        -82.0        -79.7        ps
Setup at FF after the tree          24.7         -10.8        -11.5        ps
Setup on the global routes          -230.5       -341.9       -215.7       ps
Bank taps apart, global routes      5.0          10.5         25.6         ps
Setup, routed ECO                   -157.5       -158.5       -195.8       ps
Total negative slack, routed        -46.6        -54.5        -36.9        ns
Setup at FF, routed                 17.1         -36.8        -36.1        ps
Write bus clock, mean (flat)        583.4        538.0        546.5        ps
Write bus worst end (flat)          -157.7       -152.9       -84.6        ps
Read bus worst end (flat)           -110.2       -156.9       -88.7        ps
Worst end (flat)                    -157.7       -156.9       -195.8       ps
Failing ends (flat)                 1906         1983         1321
Insertion, latest flop (flat)       616.4        621.4        652.3        ps
=================================== ============ ============ ============ ======

The write bus registers launched 37 to 60 ps earlier in both trials, and
their inputs kept their slack. The routes changed with the tree, though:
in run top-t4a the write bus's wires grew by about as much as the launch
gained, and a read bus path from ``u_bank_2`` lost 47 ps; in run top-t4b
both bus classes gained 20 to 73 ps, but the read path of tag SRAM 2
(``rd_out[5]`` through seven wire-length buffers to ``u_tag_pipe.d_double``)
came to -195.8 ps, and in both the feed-through from ``out_crd_link`` to
``out_valid`` missed its two port budgets at FF by 36 ps (flat timing at
FF of run top-t4b: -34.8 ps), where run top-s8 met them by 17.1 ps at
the end of the flow. Neither layout is better than run top-s8 on the
worst slack, so the flow stays as it is. The trials show that the write
bus class moves with its launch clock, and that the figure of a single
layout moves by tens of ps with any change to the tree (as in
``runs/top_port_gate_hold.rst``, section 2).

5 Feed-through repeaters
========================

The next design named for the long buses is a set of feed-through ports in
``strand_bank``: the west banks would carry the east banks' write bus, and
the east banks the west banks' read bus, each with repeaters on the bank's
own cell rows. The bank is hardened once, so every instance would carry
both sets, and its routing stops at M5 so that the top level keeps M6 and
M7 over it. The count across the bank's interface band beside pair 2
(section 5.2 of the specification: 210 nets on 917 tracks) then becomes:

=============================================== ====== ======= =====
Nets across the band beside pair 2              Nets   Tracks  Use
=============================================== ====== ======= =====
Today                                           210    917     23%
With the write bus feed-through (576)           786    917     86%
With both feed-throughs (576 and 512)           1298   917     142%
Both, with the bank's own buses brought to the  2386   917     260%
ends of the band so that the top's wires are
short
=============================================== ====== ======= =====

Both feed-throughs do not fit the band. At the 70% use that the bank's
track count allows for, they need a band of about 53 um instead of 26.3
um, which makes the bank 222 um tall and about 61,000 um2, over its goal
of 53,540 um2, or bank routing on M6, which the top uses over the banks
for the buses themselves and for its M6 supply straps. With the feed-
through ending at the west bank's east edge and the east banks' pins still
under their pairs, the top would also still drive up to 250 um of wire
across each east bank unrepeated. The design was therefore not built.

6 Where the bus paths lose their time
=====================================

The layout tool's failing-path report (``tools/README.rst``, section 6)
splits each late path of the routed top of run top-s8
into launch, logic, buffers and wire, and gives what a repeated wire of the
best kind would take over the same distance. For the worst registers at SS
on the flow's extraction it reads:

============================== ======= ======= ======== ========== ========
End (register)                 Slack   Buffers Distance Buffers    Best
                                               (um)     and wire   wire
============================== ======= ======= ======== ========== ========
``u_bank_1/wr_be``             -157.5  5       562.8    622.5      187.8
``u_bank_1/wr_data``           -127.8  5       721.6    651.6      239.1
``u_egress.out_data``          -110.8  5       699.4    649.3      231.6
``u_egress.g_queue[5].data``   -101.7  5       704.8    648.8      233.3
``u_tag_pipe.d_double``        -94.7   8       221.0    403.3      70.2
``u_csr.access_read_data``     -93.3   4       590.1    448.9      195.5
``u_bank_1/cmd_row``           -55.3   4       455.1    577.0      152.2
============================== ======= ======= ======== ========== ========

The buses take 2.6 to 3.3 times the time of the best repeated wire, 900 to
1100 ps per mm against 330. Their stages are 80 to 130 um long, the
repeaters stand in the horizontal channel, and each stage leaves the
channel for a free M6 track over a bank and comes back to it. The last
stage of ``p_wr_be[43]`` spans 105 um from its buffer to the pins of
``u_bank_1`` and ``u_bank_3`` and is routed as 104.6 um of M6 and 136.1
um of M7, down to y = 134 um over ``u_bank_3`` and back. Over all 5047
signal nets of 150 um or more, the routes hold 532.5 mm of M6 and 375.2
mm of M7, the vertical layer. Up to about 1,670 bus bits cross the east
half of the array (the write bus, both merged read buses and the bank
commands), which at the M6 pitch of 0.064 um need a band of some 107 um,
while the repeaters and pins lie in a channel of 11.88 um. The repeaters
of the read path of tag SRAM 2 are eight buffers a wire-length repair
strung every 28 um.

7 Settings of the layout tool
=============================

The repairs of the layout tool priced the miss by its size: its messages
on run top-s8 say that a miss of over 4% of the period is not closed at
higher prices, and its routed ECO ended after its three rounds at the
routed figure (-157.5 ps), since a round had to close timing or gain 0.2%
of the period. Five trials, made in working trees on commit 2617e07, tried
the tool's own settings for this (``tools/README.rst`` names them):

* run top-t5a: its higher effort in every step from placement on;
* run top-t5b: every step aiming at the tool's reading of a sign-off with
  crosstalk;
* run top-t6: the routed ECO of run top-s8 again, with further rounds
  while they gain and a round routed for any gain;
* run top-t7: area priced at 30% for each 1% of the period, with the
  reachable ends closed, from placement on;
* run top-t8: the ECO of run top-t6 on the routed layout of run top-t7.

The figures at SS are listed below, from each run's stage reports and,
after the ECO, its own extraction.

=================================== ========= ========= ========= ========= ========= ========= ======
Figure                              top-s8    top-t5a   top-t5b   top-t6    top-t7    top-t8    Unit
=================================== ========= ========= ========= ========= ========= ========= ======
Setup at placement                  -38.8     -38.8     -525.8    -38.8     0.0       0.0       ps
Setup on the global routes          -230.5    -196.6    -1174.3   -230.5    -229.6    -229.6    ps
Setup, routed, before the ECO       -157.5    -157.1    -         -157.5    -137.4    -137.4    ps
Setup after the ECO                 -157.5    -188.2    -         -72.6     -164.0    -78.4     ps
Total negative slack after the ECO  -46.6     -52.8     -         -14.0     -59.6     -35.9     ns
Slew misses after the ECO           774       652       -         519       836       779
Cells                               83947     84097     -         87045     86013     82035
=================================== ========= ========= ========= ========= ========= ========= ======

The higher effort left the placement as it was and the routed figure
within 0.4 ps, and its ECO lost 31 ps. Aiming at the crosstalk reading took 2,069 more
cells at placement and read -1174.3 ps on the global routes, where the
trial was stopped. The price of area closed the estimate at placement but
not the routes. The ECO's further rounds gave the only gain: on the
layout of run top-s8, round 3 of 15 took setup to -115.3 ps with 1,862
repeaters put where wires went round, round 6 traded 10 ps of it for total
slack, and round 8 took it to -72.5 ps by resizing five cells on the worst
paths; the slew misses fell from 779 to 519. The flow keeps that
ECO (commit a93bf29) and the settings of run top-s8 before it. On run
top-t6 the sign-off command's slack and electrical checks read setup
-95.6 ps on 548 ends (14.49 ns in all), hold met by 6.5 ps and 474 slew
pins at SS, against -188.7 ps, 1219 ends and 660 pins on run top-s8. Its
whole run (run top-so11) read SIGNOFF OPEN with the same four checks open
as before (slack, electrical, drop and clocks), and release 1.2 rebuilt
the layout from a clean checkout (runs top-s9 and top-so12,
``runs/release_1_2.rst``).

8 Not done
==========

The M8 trial was not routed, since its worst slack on the global routes
was no better than the flow's. The drop analysis was not run on the narrower
M8 straps. The feed-through repeaters were counted and not built (section
5). The trials of section 4 and runs top-t5a, top-t5b, top-t7 and top-t8
were not run through the sign-off command.
