.. ============================================================================
.. top_port_gate_hold.rst : out_valid's gate, the hold aim and the tag gap
.. ============================================================================

=======================================================
Top level: out_valid's gate, the hold aim, the tag gap
=======================================================

Three items that the release run left open at the top level (run top-so5)
had a cause in the layout flow rather than in the floorplan: the output
budget of ``out_valid``, one hold end at FF, and the one router marker at
tag SRAM 1. Each got one fix at its cause, and the top was laid out again
three times from the synthesis and bank of the release run (commit
2592aae, the same RTL and bank). The drop analysis's model of a bump was
changed as well. All figures are at SS unless named.

1 Causes and fixes
==================

The causes and their fixes are listed below.

* ``out_valid`` is the AND of the egress's ``send_ready`` register and the
  input ``out_crd_link``, and the two port budgets leave about 106 ps for
  that path. The flow moved the gate beside the output's buffer after
  global placement, but the setup repair at placement replaced it by a new
  gate (``remap24394``), which it placed beside the valid's register 97 um
  north of the pins, and the repair after the tree moved it to 79 um. The
  path took 126 ps and missed by 20.2 ps at sign-off. The gate now goes
  beside the output's buffer again after each of the two repairs, and its
  port input is traced back through the buffers that the repair puts in
  front of it (commit f321f57).
* Sign-off read hold at -0.24 ps at FF on ``u_tag_pipe.p_code[4]``, an end
  that the routed ECO's own extraction read at +4.0 ps (runs top-s5 and
  top-so5), and -0.014 ps where the ECO read +0.3 ps (runs top-s4b and
  top-so4). The ECO now aims at 8 ps of hold slack instead of 3 (commit
  8d4e4e7).
* Tags 0 and 1 abutted in the west column. Tag 0's lowest pin,
  ``rd_out[0]``, is reached by an M4 wire 0.048 um above tag 1's
  obstruction, which the router left as a spacing violation in runs
  top-so3, top-so4 and top-so5. The two now stand ten M4 tracks (0.48 um)
  apart (commit 09c3ab4).

2 Layouts
=========

The three layouts are listed below against the release run. Run top-t1 had
the first two fixes without the buffer trace, so its gate moved only after
the tree; run top-s6 had both; run top-s7 added the tag gap. Setup, hold and
slew are the routed ECO's figures on its own extraction; insertion, skew
and the bank taps come from the flat timing.

=================================== ========== ========== ========== ==========
Figure                              top-s5     top-t1     top-s6     top-s7
=================================== ========== ========== ========== ==========
Setup at placement (estimate)       -21.0      -21.0      -33.1      -38.8
Setup on the global routes          -236.2     -377.0     -246.4     -230.5
Bank taps on the global routes      7.4        207.5      17.3       5.0
Setup, routed and repaired          -190.9     -120.0     -162.8     -157.5
Total negative slack (ns)           -39.7      -1.7       -109.0     -46.6
Hold at FF, repaired                +3.7       +7.9       +5.1       +7.6
Slew misses after the ECO           612        443        710        774
Router violations                   1          1          1          0
Flat setup                          -189.9     -120.0     -160.3     -157.7
Clock insertion (at most 595)       608.8      737.7      636.0      616.4
Clock skew (at most 100)            159.2      144.4      198.9      153.7
Bank taps apart (within 15)         17.2       45.8       9.1        8.8
Hold buffers (% of cell area)       5.66       6.01       6.53       7.19
SLVT (% of cells)                   10.58      15.87      9.92       16.76
=================================== ========== ========== ========== ==========

Run top-t1 is not kept. Its placement and tree were those of the release
run up to the repair after the tree, where the gate moved, and yet global
routing took the H-tree's trunk on a different path: the bank taps came
207.5 ps apart on the global routes and 45.8 ps after detailed routing,
the earliest register's clock came 143.8 ps later and the latest's 128.9 ps
later than in the release run, and the insertion reached 737.7 ps. Its good setup figure comes from that late clock at the banks and
the egress, which gave the buses from the west more time, not from the
fixes. The H-tree's global route is sensitive to small changes of the
placement around it, and this is listed as a weakness of the flow in
``signoff/pending`` (row ``clock_insertion_ps``).

Run top-s7 is kept: it is the first top layout that the router left without
a violation, its bank taps lie 8.8 ps apart, and its setup and its total
negative slack are better than those of the release run. Its insertion
(616.4 ps) and skew (153.7 ps) still miss, and it has more slew misses.

3 Sign-off
==========

Run top-so8 ran the command's slack and power checks on run top-s6 with the
record option. No end missed its output budget, hold at FF was met at
+4.29 ps, and setup read -131.7 ps on 1906 ends (50.9 ns in all), worst
``u_bank_2/rd_data[1]`` to ``u_egress.out_data[1]``. Its four figures went
into ``runs/signoff.csv``.

Run top-so9 is the whole run on run top-s7, with the record option, at
commit 18ba979 in a working clone. It took 1 h 16 min at eight jobs, and
its last line reads:

::

   SIGNOFF OPEN strand_slice (not signed off): 24 passed; open: ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

Its figures are listed below against those of the release run.

=================================== ============ ============
Figure                              top-so5      top-so9
=================================== ============ ============
Setup at SS (ps)                    -185.7       -188.7
Ends short of setup                 1250         1219
Total negative slack (ns)           -37.8        -39.6
Hold at FF (ps)                     -0.24        +5.69
Output budgets                      1 short      met
Slew pins over, SS                  522          660
Capacitance misses                  1            0
Port register skew, SS (ps)         109.7        107.8
Router markers                      1            0
Drop, top's cells, VDD and VSS      2.86, 2.79%  2.38, 2.33%
Drop, bank nodes, VDD and VSS       13.81, 13.8% 13.39, 13.47%
Power with the banks (mW)           631.97       632.43
=================================== ============ ============

The worst setup end moved to the write bus into the east banks,
``u_tag_pipe.p_wr_be[43]`` to ``u_bank_1/wr_be[43]``, which sign-off times
by the bank's timing view, 31 ps below the routed ECO's worst slack on the same
layout. The routing check found no marker, and the deck ran on 550 of the
2747 windows and passed there. The lock check was not applicable in the
working clone, which has no lock folder beside it. The record option wrote
17 figures to ``runs/signoff.csv``, so the record check compared nothing in
this run.

4 The bumps in the drop analysis
================================

The drop analysis took each bump as one feed point 1.8 um square on the
M9 strap under it. M9 is thin in the analysis (0.401 ohm a square), and a
bump pad joins its strap along the pad's whole width, so each bump is now
fed at five points 4 um apart along the strap under a 16 um pad
(``scripts/bump_sources.py``, commit e019c87). Run top-ir1 ran the drop
check alone with that model on the release layout (run top-s5).

=================================== ============ ============
Figure                              top-so5      top-ir1
=================================== ============ ============
Top's own cells, VDD                2.86%        2.68%
Top's own cells, VSS                2.79%        2.36%
Bank nodes, VDD                     13.81%       13.39%
Bank nodes, VSS                     13.8%        13.47%
=================================== ============ ============

The bump's own spreading was a small part of the drop. The top's cells drop
most in the west column beside tag SRAM 1 (the H-tree's west tap buffer at
35.0, 275.7 um), in the vertical channel between the banks and in the east
column, where the rows meet one M5 strap pair every 10.8 um and the M5
straps meet the M6 straps every 21.6 um. The analysis feeds each bank's
141.9 mW into the middle of each of its M5 supply straps, between two M6
crossings, where the bank's own run feeds the straps along their length;
so the bank figure counts part of each bank strap at the bank's full
current.

5 Not done
==========

The floorplan and the buses are those of the release run, and the setup
misses stay on the long buses (``runs/top_bus_trials.rst``). No end-to-end
``make signoff`` was run on these commits; the three layouts were built
from the release run's synthesis and bank in working clones, which the
committed scripts rebuild. The top's grid was not changed for the drop.
