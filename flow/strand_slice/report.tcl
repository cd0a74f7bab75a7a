# ============================================================================
# report.tcl : placed timing, area and east fence of the slice
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   $::env(REPORTS_DIR)

source [file join [file dirname [info script]] place_estimates.tcl]
estimate_parasitics -placement

# Worst setup paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $out/3_place_ends.rpt

# Region area
# The top's region is the die less the four banks and the two channels.
proc um2 {box dbu} {
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "strand_bank"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 4} {
  error "report: [llength $banks] bank instances, expected 4"
}
set xs {}
set ys {}
foreach box $banks {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
# Every bank edge appears twice in the sorted lists.
set array_west  [lindex $xs 0]
set array_east  [lindex $xs end]
set array_south [lindex $ys 0]
set array_north [lindex $ys end]
set channel_x0  [lindex $xs 3]
set channel_x1  [lindex $xs 4]
set channel_y0  [lindex $ys 3]
set channel_y1  [lindex $ys 4]
set banks_area 0.0
foreach box $banks {
  set banks_area [expr {$banks_area + [um2 $box $dbu]}]
}
set channels_area [expr {(double($channel_x1 - $channel_x0) * ($array_north - $array_south) \
                        + double($channel_y1 - $channel_y0) * ($array_east - $array_west) \
                        - double($channel_x1 - $channel_x0) * ($channel_y1 - $channel_y0)) / $dbu / $dbu}]
set region_area [expr {[um2 $die $dbu] - $banks_area - $channels_area}]

# Cells, utilization and fence
set cells     0
set cell_area 0.0
set used_area 0.0
set fenced    0
set strays    0
set fence_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "egress"} {
    set fence_box [lindex [$region getBoundaries] 0]
  }
}
if {$fence_box eq ""} {
  error "report: no egress fence"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "strand_bank"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_channel [expr {($x > $channel_x0 && $x < $channel_x1) || \
                        ($y > $channel_y0 && $y < $channel_y1 && $x > $array_west && $x < $array_east)}]
  if {!$in_channel} {
    set used_area [expr {$used_area + $area}]
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst getGroup] ne "NULL"} {
    incr fenced
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]] && \
            $x >= [$fence_box xMin] && $x <= [$fence_box xMax]} {
    incr strays
  }
}

# Summary
set summary [join [list \
  [format "wns_ps        %8.1f" [expr {min(0, [sta::worst_slack -max])}]] \
  [format "tns_ps        %8.1f" [sta::total_negative_slack -max]] \
  [format "setup_ps      %8.1f" [sta::worst_slack -max]] \
  [format "cells         %8d"   $cells] \
  [format "area_um2      %8.1f" $cell_area] \
  [format "region_um2    %8.1f" $region_area] \
  [format "utilization   %8.2f" [expr {100 * $used_area / $region_area}]] \
  [format "fenced        %8d"   $fenced] \
  [format "fence_strays  %8d"   $strays]] \n]
set file [open $out/3_place_summary.txt w]
puts $file $summary
close $file
puts $summary
