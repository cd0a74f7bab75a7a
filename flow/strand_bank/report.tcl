# ============================================================================
# report.tcl : placed timing and area summary of the bank
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set out   $::env(REPORTS_DIR)

estimate_parasitics -placement

# Paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/3_place_hold.rpt

# Area
# Taps count towards utilization but not towards the cell figures.
set cells      0
set cell_area  0.0
set used_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Summary
set summary [join [list \
  [format "wns_ps        %8.1f" [expr {min(0, [sta::worst_slack -max])}]] \
  [format "tns_ps        %8.1f" [sta::total_negative_slack -max]] \
  [format "hold_ps       %8.1f" [sta::worst_slack -min]] \
  [format "setup_ps      %8.1f" [sta::worst_slack -max]] \
  [format "cells         %8d"   $cells] \
  [format "area_um2      %8.1f" $cell_area] \
  [format "utilization   %8.2f" [expr {100 * $used_area / $core_area}]]] \n]
set file [open $out/3_place_summary.txt w]
puts $file $summary
close $file
puts $summary
