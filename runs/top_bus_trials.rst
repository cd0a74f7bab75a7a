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

4 Not done
==========

The M8 trial was not routed, since its worst slack on the global routes
was no better than the flow's. The drop analysis was not run on the narrower
M8 straps. The feed-through repeaters inside ``strand_bank``, which would
give the buses repeater sites over the banks, were not tried.
