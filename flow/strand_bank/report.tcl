# ============================================================================
# report.tcl : placed timing, area and scan chains of the bank
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set out   $::env(REPORTS_DIR)

estimate_parasitics -placement

# Worst paths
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

# Scan chain trace
# Each chain is traced from scan_in through buffers and inverters, SI to
# QN, to scan_out. A break or a flop outside the chains stops the flow.
proc next_stop {net} {
  set todo [list $net]
  set found {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained 0
set chains  {}
for {set chain 0} {$chain < 4} {incr chain} {
  set stops  [next_stop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {[llength $stops] == 1 && [lindex $stops 0 0] eq "flop"} {
    incr length
    set stops [next_stop [[[lindex $stops 0 1] findITerm QN] getNet]]
  }
  if {[llength $stops] != 1 || [[lindex $stops 0 1] getName] ne "scan_out\[$chain\]"} {
    error "scan chain $chain breaks after $length flops"
  }
  incr chained $length
  lappend chains $length
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  error "scan chains hold $chained of $flops scan flops"
}

# Summary
set summary [join [list \
  [format "wns_ps        %8.1f" [expr {min(0, [sta::worst_slack -max])}]] \
  [format "tns_ps        %8.1f" [sta::total_negative_slack -max]] \
  [format "hold_ps       %8.1f" [sta::worst_slack -min]] \
  [format "setup_ps      %8.1f" [sta::worst_slack -max]] \
  [format "cells         %8d"   $cells] \
  [format "area_um2      %8.1f" $cell_area] \
  [format "utilization   %8.2f" [expr {100 * $used_area / $core_area}]] \
  [format "scan_chains   %s"    $chains]] \n]
set file [open $out/3_place_summary.txt w]
puts $file $summary
close $file
puts $summary
