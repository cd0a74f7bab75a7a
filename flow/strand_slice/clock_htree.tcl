# ============================================================================
# clock_htree.tcl : clk H-tree to the bank taps and the columns
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell  BUFx24_ASAP7_75t_R
set branch_cell BUFx16f_ASAP7_75t_R

# The bank taps get a chain of delay buffers. The column taps reach the
# top's registers through the local trees and the clock gates, about
# 130 ps more than the bank's insertion behind its pin (run top-c3).
set bank_delay_cells 3
set tap_skew_limit 15.0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}

# A buffer goes on the row under the point, snapped to the site grid, and is
# fixed there so that later legalization moves the other cells.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set px [expr {[$box xMin] + ($px - [$box xMin]) / $site * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $px [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "htree: no row under $name at ($x, $y)"
}

proc connect {net_name driver loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Fixed points
# ----------------------------------------------------------------------------

# Each node is placed in the horizontal channel between the clock pins of
# a north and a south bank, with the root midway between the nodes, so the
# four bank taps see the same path. Each node drives a bank buffer between
# the two bank pins and a column buffer just outside the array on the
# channel's axis, so a column tap is one buffer and one leg behind the
# node. The local tree below the tap then stands for the bank's insertion
# (230 ps at SS). The clock gates hang on a separate buffer beside the
# column buffer, because the tree builder does not balance gated branches
# against free ones. A buffer at the clk pin drives the rise to the root.
lassign [inst_box u_bank_0] array_west north_low
lassign [inst_box u_bank_3] east_low south_low array_east
set channel_y [expr {([lindex [inst_box u_bank_2] 3] + $north_low) / 2}]

set bank_pins {}
foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
  dict set bank_pins $bank [[$block findInst $bank] findITerm clk]
}
set west_x [lindex [pin_centre [dict get $bank_pins u_bank_0]] 0]
set east_x [lindex [pin_centre [dict get $bank_pins u_bank_1]] 0]
set root_x [expr {($west_x + $east_x) / 2}]
set west_column_x [expr {$array_west - 3.0}]
set east_column_x [expr {$array_east + 3.0}]

set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry       [place_buffer htree_entry       $trunk_cell [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}] [expr {double([$clock_pin_box yMax]) / $dbu + 1.0}]]
set root        [place_buffer htree_root        $trunk_cell  $root_x $channel_y]
set west_node   [place_buffer htree_west_node   $branch_cell $west_x $channel_y]
set east_node   [place_buffer htree_east_node   $branch_cell $east_x $channel_y]
set west_banks  [place_buffer htree_west_banks  $branch_cell $west_x [expr {$channel_y + 2.0}]]
set east_banks  [place_buffer htree_east_banks  $branch_cell $east_x [expr {$channel_y + 2.0}]]
set west_column [place_buffer htree_west_column $branch_cell $west_column_x $channel_y]
set east_column [place_buffer htree_east_column $branch_cell $east_column_x $channel_y]
set west_gates  [place_buffer htree_west_gates  $branch_cell $west_column_x [expr {$channel_y + 2.0}]]
set east_gates  [place_buffer htree_east_gates  $branch_cell $east_column_x [expr {$channel_y + 2.0}]]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Every sink leaves the clk net, which then drives the root alone. Sinks
# west of the root go to the west column and the rest to the east column,
# clock gates to the gate taps and all else to the register taps.
set clock_net [[$block findBTerm clk] getNet]
set sinks {west {} east {} west_gates {} east_gates {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "strand_bank"} {
    continue
  }
  set side [expr {[lindex [pin_centre $iterm] 0] < $root_x ? "west" : "east"}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend sinks ${side}_gates $iterm
  } else {
    dict lappend sinks $side $iterm
  }
}
[$entry findITerm A] connect $clock_net

set trunk_nets [list \
  [connect htree_rise $entry [list [$root findITerm A]]] \
  [connect htree_trunk $root [list [$west_node findITerm A] [$east_node findITerm A]]] \
  [connect htree_west_leg $west_node [lmap buffer [list $west_banks $west_column $west_gates] { $buffer findITerm A }]] \
  [connect htree_east_leg $east_node [lmap buffer [list $east_banks $east_column $east_gates] { $buffer findITerm A }]] \
]
foreach side {west east} banks {{u_bank_0 u_bank_2} {u_bank_1 u_bank_3}} x [list $west_x $east_x] {
  set driver [set ${side}_banks]
  for {set stage 1} {$stage <= $bank_delay_cells} {incr stage} {
    set delay [place_buffer htree_${side}_bank_delay_$stage $branch_cell [expr {$x + 2.0 * $stage}] [expr {$channel_y + 2.0}]]
    lappend trunk_nets [connect htree_${side}_bank_delay_net_$stage $driver [list [$delay findITerm A]]]
    set driver $delay
  }
  lappend trunk_nets [connect htree_${side}_bank_tap $driver [lmap bank $banks { dict get $bank_pins $bank }]]
}
set west_tap [connect htree_west_tap $west_column [dict get $sinks west]]
set east_tap [connect htree_east_tap $east_column [dict get $sinks east]]
set west_gate_tap [connect htree_west_gate_tap $west_gates [dict get $sinks west_gates]]
set east_gate_tap [connect htree_east_gate_tap $east_gates [dict get $sinks east_gates]]

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------

# The trunk and the bank taps get double width and spacing on M6 and M7,
# where the flow keeps clock nets above the leaves and the clk pin is.
create_ndr -name htree -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat $trunk_nets [list $clock_net]] {
  assign_ndr -ndr htree -net [$net getName]
}
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_nets clk]

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The tree builder works only below the column taps, the clock gates and
# ring_clk. A gated net gets a tree only if it is listed.
set tree_nets [list [$west_tap getName] [$east_tap getName] [$west_gate_tap getName] [$east_gate_tap getName] \
                 [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
                       -apply_ndr none -buf_list $::env(TOP_TREE_BUFFERS)]

# ----------------------------------------------------------------------------
# Tap arrivals
# ----------------------------------------------------------------------------

# Rising arrivals at SS, with the trunk estimated on M6
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_htree_taps.rpt w]
puts $report [format "%-10s %12s" bank "arrival (ps)"]
set arrivals {}
foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
  set arrival [get_property [get_pins $bank/clk] arrival_max_rise]
  lappend arrivals $arrival
  puts $report [format "%-10s %12.1f" $bank $arrival]
}
set tap_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $report [format "%-10s %12.1f   limit %.1f" skew $tap_skew $tap_skew_limit]
close $report
puts "htree: bank taps within [format %.1f $tap_skew] ps"
if {$tap_skew > $tap_skew_limit} {
  error "htree: the bank taps are [format %.1f $tap_skew] ps apart, $tap_skew_limit allowed"
}
