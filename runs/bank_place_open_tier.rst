.. ============================================================================
.. bank_place_open_tier.rst : bank placement, read path 844 ps late
.. ============================================================================

==========================================
Bank placement with the middle tier open
==========================================

1 Result
========

The first placements of the bank (runs bank-p1 to bank-p3) used the draft
bank RTL and the floorplan of ``doc/spec.rst`` section 5, except that the
upper tier above the check SRAMs still had rows. Run bank-p1 had no setup
repair at placement, and its worst path missed the 889 ps clock by 844 ps.

The worst path of bank-p1 started at the sub-bank select register:

::

  Startpoint: read_select[3]$_SDFF_PP0_
  Endpoint: g_entry[1].u_entry.data[155]$_DFFE_PP_
     15   21.8  125.4  119.3  316.3 ^ load_slew9682/Y (BUFx3_ASAP7_75t_R)
      1   16.4   98.7  218.4  686.9 ^ load_slew9820/Y (BUFx3_ASAP7_75t_R)
                            -844.2   slack (VIOLATED)

2 Cause
=======

With setup repair added before detailed placement (bank-p2) the miss fell to
363 ps, and the worst path ran from an SRAM output to a merge entry:

::

  Startpoint: g_subbank[1].u_subbank.g_data[2].u_data_ram.u_macro
  Endpoint: g_entry[1].u_entry.data[357]$_DFFE_PP_
     1   34.4   62.3  136.7  410.3 v remap18736/Y (AND2x4_ASAP7_75t_SL)
     1    1.6   19.4   23.6  803.3 v remap14610/Y (XNOR2x1_ASAP7_75t_SL)
                            -363.1   slack (VIOLATED)

The cells of that path went from the SRAM pin at y = 48 um up to 113 um,
down to 20 um, up to 130 um and down to the entry at 85 um. The SEC-DED
tree of word 2 sat at x = 147 um, y = 130 um, in the open upper tier above
the check SRAMs, where the check bytes of all four sub-banks meet. The
placer drew the decoders of all four words there, far from both their data
columns and the output registers.

3 Fix
=====

The upper tier of pair 2 was closed to cells. Its rows and taps are removed
after tap insertion, and a placement blockage covers it
(``flow/strand_bank/rows.tcl``). The decoders then sit in the band and in
the channels of their own columns. The starting utilization does not change,
since sign-off counts the whole core.

The runs are compared below.

========= =============== ========= ============= ======== ======= =======
Run       Change          WNS (ps)  TNS (ps)      Hold     Cells   Area
                                                  (ps)             (um2)
========= =============== ========= ============= ======== ======= =======
bank-p1   none            -844.2    -752712.1     -0.4     21491   2814.9
bank-p2   setup repair    -363.1    -229068.1     -0.4     20721   2715.5
bank-p3   tier closed     +25.0     0.0           -0.5     17802   2448.3
========= =============== ========= ============= ======== ======= =======

4 Not checked
=============

The clock is ideal in all three runs, so hold is not meaningful yet. The
repair of bank-p3 reported the input register's clock gate enable 72 ps
late against the tree that is still to come, which the plain report with
ideal clocks does not show (``bank_place_interface.rst``).
