# ============================================================================
# views.tcl : abstract or one corner's timing view of the bank
# ============================================================================

# One corner is loaded per session. With several, every view took the slow
# corner's clock-to-output, which hides hold misses at the top level.
set view $::env(VIEW)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# A blanket obstruction on each layer covered the M5 pins on the interface
# edge, and the top's router found no access to any of them. The shapes are
# kept as drawn within 2 um of the edge and the rest is closed.
if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The SDC has no set_driving_cell, whose delay would enter every arc of the
# clock port. scan_en is left free, so the scan arcs stay in the view and
# the top holds it per mode.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]

read_spef $::env(SPEF)

write_timing_model -library_name strand_bank_$view -cell_name strand_bank $::env(OUT)
report_checks -path_delay min_max -digits 1 > [file rootname $::env(OUT)].rpt
