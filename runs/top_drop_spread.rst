.. ============================================================================
.. top_drop_spread.rst : the banks' current in the drop analysis, and the
..                       west column's straps
.. ============================================================================

===============================================================
Top level: the banks' current in the drop analysis, west straps
===============================================================

The sign-off command's drop check read 13.39% on VDD and 13.47% on VSS at
the bank nodes and 2.38% and 2.33% at the top's own cells on the release 1.2
layout (run top-so12 on run top-s9), against 2.0%. This record finds where
each figure comes from, separates the part that the check's model of a
hardened block makes from the part that the grid makes, and fixes the
second. Figures are at the typical corner's 0.7 V, as the check reads
them.

1 The model of a bank's current
===============================

Each bank brings its supply up on 51 M5 straps a rail, 0.12 um wide and
5.4 um apart, which run its whole height of 194.4 um. They are the bank's
supply pins in its abstract. The top's M6 straps cross them every 21.6 um,
with one V5 cut at each crossing. The check's wire currents on the release
layout show each bank's 141.9 mW fed at one point on each strap, its middle
(y = 97.2 um in the bank), 5.0 um from the nearest M6 crossing on the south
banks: that segment of M5 carries 2.8 mA, and the cut at its end 2.4 mA.
With 0.463 ohm a square on M5 and 11.8 ohm a cut, those two alone drop
about 80 mV of the 93.7 mV read there. The bank draws its current along its
straps, from the rails of every row, and its own run feeds the straps
along their whole length.

Run top-ir2 analysed the release layout again outside the check, in
OpenROAD with the check's resistances, powers and bumps, in three ways:

============================================= ============ ============
Analysis on the layout of run top-s9          VDD          VSS
============================================= ============ ============
Straps whole, OpenROAD                        13.39%       not run
Straps cut into 2.7 um pieces, OpenROAD       2.40%        2.29%
Straps whole or cut, the layout tool          3.37%        not run
============================================= ============ ============

With the straps whole, OpenROAD gives the check's own 13.39%, so the
analysis is the check's. Cut into pieces, each strap takes the bank's
current spread evenly along it, and the bank nodes drop 1.12% on VDD and
1.06% on VSS. The top's cells in the east column then drop 1.18% on VDD
(2.38% in the check) and those of the vertical channel 0.90% on VSS (2.33%
in the check): the check's figures there come from the lines where it
feeds the banks' current. The layout tool's analyzer found none of the
top's vias on the banks' supply pins and gave the same figure either way
(``tools/README.rst``, section 7), so the analysis runs in OpenROAD.

2 The west column
=================

With the banks' current spread, the worst drop of the top's cells is at
the west ends of the rows beside the SRAMs: 2.40% on VDD at
``sram_clock_324843`` (34.7, 233.0) and 2.29% on VSS at (34.5, 34.6). The
SRAMs end at x = 33.25 um and their grids' halos at 34.25 um, which cut the
core grid's M5 strap pair at 33.9 um wherever an SRAM stands beside it. The
rows east of the SRAMs therefore began 10.4 um from their nearest M5 strap,
at 44.7 um, and fed their first cells, the SRAMs' clock buffers among them,
through 0.018 um rails. The check read the same cells at about 2.35%.

One more M5 strap pair at 34.5 um now runs the whole height, just east of
the halos (commit bf39ffd). Trial top-t9 laid the top out again with it from
the synthesis and bank of release 1.2.

3 Trial top-t9
==============

The trial is listed below against release 1.2. Setup, hold and slew at
routing are the routed ECO's own figures; the rest are the sign-off
command's (run top-so13, the placement, slack, power, routing and drop
checks alone with the record option, on the trial) and ``make ir-spread``'s.

=================================== ============== ==============
Figure                              top-s9         top-t9
=================================== ============== ==============
Setup at placement (estimate, ps)   -38.8          -8.2
Setup on the global routes (ps)     -230.5         -234.1
Setup, routed ECO (ps)              -72.5          -82.0
Setup at sign-off (ps)              -95.6          -86.3
Ends short of setup at sign-off     548            690
Total negative slack (ns)           -14.49         -15.95
Drop check, bank nodes VDD, VSS     13.39, 13.47%  13.39, 13.47%
Drop check, top's cells VDD, VSS    2.38, 2.33%    2.35, 2.33%
Drop check, west column VDD, VSS    about 2.35%    1.47, 1.37%
Spread drop, top's cells VDD, VSS   2.40, 2.29%    1.49, 1.49%
Spread drop, bank nodes VDD, VSS    1.12, 1.06%    1.12, 1.06%
=================================== ============== ==============

The new straps took the worst of the top's cells from 2.40% to 1.49% on
VDD and from 2.29% to 1.49% on VSS with the banks' current spread, and the
check's own figure in the west column from about 2.35% to 1.47%. With the
new straps the worst VDD cell is the H-tree's west tap buffer at (40.6,
261.6), and the worst VSS cell stands in the west column at (61.1, 363.4).
``make ir-spread`` passed on the trial, with run top-so13's powers. A first
reading of the trial with the release's powers, before run top-so13 had
given its own, read 1.36% and 1.29%; the figures above replace it. Its bank nodes and the cells beside
the feed lines stay where its model puts them. The worst setup end moved to
``out_crd_link`` into the enable of an egress queue's clock gate; the
layout differs from the release's from placement on, by the tens of ps that
one small change gives (``runs/top_port_gate_hold.rst``, section 2).

4 Not done
==========

The bank's abstract was not changed: cutting its supply pins into pieces
in the abstract itself would change what the sign-off check reads without
changing the design, so the pieces exist only in the analysis's own copy.
The top's M6 straps over the banks were not made denser, since the buses
cross the banks on M6 and M7.
