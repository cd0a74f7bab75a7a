.. ============================================================================
.. top_clock_routes.rst : top relaid with routed H-tree, new abstract
.. ============================================================================

=====================================================
Top level: H-tree routes, bank pins and age SRAMs
=====================================================

After the spine trial (``top_spine_trial.rst``) the top was laid out again
in the column floorplan from the RTL of commit a0c107f, with three changes.
All figures are at SS unless FF is named.

* The router is given the H-tree's nets first, on M6 and M7 within a fifth
  over their half-perimeter, with the two bank tap nets matched in length,
  and the trees below the taps on M5 to M7. The router's clock layer range
  holds only for clock nets that reach no register, so the trees' nets had
  been routed on the signal layers.
* The bank's abstract writes the M5 wire that continues each of 1138 pins
  into the pin's port instead of the obstruction (commit d483c17), since
  the top's wires that ended on the pins had their end-of-line keep-out on
  that obstruction (4598 markers in run top-so3).
* The age SRAMs line up with the tags' pin edge (x = 24.84 um), under the
  column of VDD bumps at x = 30 um (commit b3bdc62).

Run top-s4a had the first two changes and run top-s4b all three. Run
top-s4a's layout was lost to a rebuild that the make rules started after a
checkout touched the flow's scripts. Its figures below are those of its
own stages.

1 Results
=========

The figures are listed below against run top-f3, the last routed layout
before them.

=================================== ============ ============ ============
Figure                              top-f3       top-s4a      top-s4b
=================================== ============ ============ ============
Setup, global routes                -244.5 (1)   -193.0       -258.2
Bank taps, global routes            (2)          2.5          5.8
Setup, routed, before the ECO       -146.1 (3)   -177.6       -162.9
Hold at FF, routed, before the ECO  -76.5 (3)    -29.5        -58.1
Setup after the ECO                 -143.4       -177.6       -162.8
Hold at FF after the ECO            +1.0         +0.4         +0.3
Slew misses after the ECO           (2)          917          604
Cells                               82194        (2)          78307
Hold buffers, share of cell area    6.83%        (2)          4.74%
SLVT share of cells                 12.26%       (2)          10.82%
=================================== ============ ============ ============

(1) Run top-s3a, whose global routes run top-f3 was routed from. (2) Not
read. (3) Run top-f2, on which the ECO of run top-f3 ran.

Flat timing of run top-s4b (``make flat-timing``, extracted parasitics,
the banks' netlists and parasitics under each instance) is listed below
beside that of run top-f3.

======================================== ============ ============
Figure                                   top-f3       top-s4b
======================================== ============ ============
Setup, SS, functional mode               -143.7       -161.9
Hold, SS, functional mode                +17.6        +11.2
Setup, FF, functional mode               -27.5        -25.9
Hold, FF, functional mode                +1.0         -0.3 (1 end)
Insertion, SS, at most 595 ps            694.0        624.3
Skew, SS, at most 100 ps                 131.4        192.4
Bank taps, SS, within 15 ps              25.4         3.2
======================================== ============ ============

The routed bank taps now meet their 15 ps (3.2 ps), and the insertion fell
by 70 ps, because the H-tree and the trees below the taps kept to their
layers. The skew grew. With their trees on M5 to M7, the egress's free
registers in the east column now arrive first (431.8 ps at
``u_egress.return_hdr_q[25]``), and the tag pipeline's registers last
(624.3 ps at ``u_tag_pipe.skid[654]``). Setup at SS is 18 ps worse on the
flat figure, and the worst ends remain the long buses between the west
banks and the east column.

2 Sign-off checks
=================

The sign-off command's timing, electrical and drop checks were run on the
layout of run top-s4b (run top-so4, ``--only``). Their results are below
beside the whole run top-so3 on run top-f3.

=================================== ======================= =======================
Check                               top-so3 (top-f3)        top-so4 (top-s4b)
=================================== ======================= =======================
Setup, SS, functional               -152.4 ps, 2100 ends    -136.0 ps, 1779 ends
Output setup, SS                    -50.5 ps, 4 outputs     -28.4 ps, 3 outputs
Hold, FF                            -4.7 ps, 10 ends        -0.014 ps, 1 end
Slew over 320 ps, SS                664 pins                496 pins
Static drop, top's own cells        2.73% VDD, 2.24% VSS    2.84% VDD, 2.79% VSS
Static drop, worst point            as above                13.8% at the banks
Port registers' skew, SS            48.2 ps, 33 registers   125.9 ps, 33 registers
Router's rules, markers             4599                    2
Parasitics, corners, SDC,           passed                  passed
constraints, exceptions, levels
=================================== ======================= =======================

The worst setup end moved from the write bus to the east banks
(``u_tag_pipe.p_wr_data[313]`` to ``u_bank_1/wr_data[313]``) to the read
bus from the west banks to the east column (``u_bank_2/rd_data[36]`` to
``u_egress.out_data[36]``).

The drop analysis now draws the banks' power, 141.9 mW an instance from the
bank's own sign-off run, where in run top-so3 the bank's run was stale. It
draws each bank's power at one point of its abstract, and the worst drop
lies at those points, 13.8% on each rail. The top's own cells drop at most
2.84% on VDD, at the west column's clock buffer beside tag SRAM 1, and
2.79% on VSS, in the vertical channel between the north banks, and the
worst SRAM drops 1.67% on VDD (tag SRAM 2) and 2.48% on VSS (tag SRAM 1).
The age SRAMs are no longer the worst.

3 Not checked
=============

The port registers' skew grew with the clock skew. The egress's free
registers in the east column (``u_egress.holding`` at 449.8 ps) stand
125.9 ps before the port registers' mean (575.7 ps).

The routing check (2 h 22 min at -j 4, its three tile sizes) found two
markers where run top-so3 found 4599. The 4598 end-of-line keep-outs at
the banks' pins are gone with the abstract's pin wires. One M4 spacing marker
at tag SRAM 1's edge (33.238, 316.68 um) stands as before, and one V6 cut
spacing marker at (532.016, 211.152 um) is new.

::

    OPEN  routing      4 of 6 items passed, 8508 s
            fail rules/Lef58CutSpacingTable/V6: 1 ... net25121 at 532.016 211.152 um
            fail rules/Metal_Spacing/M4: 1 ... _023839_ and inst:u_tag_pipe.g_tag_ram[1].u_tag_ram.u_macro at 33.238 316.680 um

Run top-so4 ran the command's checks one group at a time, not as a whole
run, and no whole sign-off run was made on run top-s4b. DRC, LVS,
equivalence, the RTL check, gate simulation and the mutants were not run on
run top-s4b.

4 Tap alignment trial
=====================

A trial (run top-s4c, ``CLOCK_ALIGN_WINDOW_PS=15``) put delay cells ahead of
the taps whose registers came early on the tree's estimate, seven ahead of
the east column's register tap (its 98 registers 146.9 ps early) and one
ahead of its gate tap. The figures are below, from flat timing at SS.

=================================== ============ ============
Figure                              top-s4b      top-s4c
=================================== ============ ============
Setup                               -161.9       -159.1
Setup, total over the ends (ns)     -75.6        -38.5
Hold at FF                          -0.3         +2.9
Insertion                           624.3        690.6
Skew                                192.4        153.8
Bank taps                           3.2          19.4
=================================== ============ ============

The estimate under-read the east column's late arrivals, so the delay cells
overshot and the egress's registers now came last, at 690.6 ps. The bank
taps of this layout's routes came 19.4 ps apart. The trial was not kept. A
smaller window counted on the routed extraction would be the next try.

