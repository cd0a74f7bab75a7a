# ============================================================================
# clock_htree.tcl : clk H-tree to the bank taps, spine and west column
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell  BUFx24_ASAP7_75t_R
set branch_cell BUFx16f_ASAP7_75t_R

# The taps reach the top's registers and clock gates through the tree
# builder's trees, about as long as the bank's own tree behind its pin
# (230 ps at SS), so the bank taps need no delay cells of their own.
set bank_delay_cells 0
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

# Each node sits in the middle of the spine between the clock pins of a
# north and a south bank, and the root midway between the nodes, so the
# four bank taps see the same path. The root drives a trunk buffer for
# each half beside it, and each half has a repeater at its middle, so that
# no trunk net is longer than about 72 um; on the global routes a whole
# half, routed partly on M4, took 133 ps (run top-sp2). Each node drives a
# bank buffer between its two bank pins, the spine tap of its half beside
# it, and a leg through a repeater at its middle: the west leg to the west
# column's tap just inside the column, the east leg to a tap at the spine's
# east end. A buffer at the clk pin drives the rise through the vertical
# channel to the root.
lassign [inst_box u_bank_0] array_west spine_high
lassign [inst_box u_bank_2] - - - spine_low
set spine_y [expr {($spine_low + $spine_high) / 2}]

set bank_pins {}
foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
  dict set bank_pins $bank [[$block findInst $bank] findITerm clk]
}
set west_x [lindex [pin_centre [dict get $bank_pins u_bank_0]] 0]
set east_x [lindex [pin_centre [dict get $bank_pins u_bank_1]] 0]
set root_x [expr {($west_x + $east_x) / 2}]
set west_column_x [expr {$array_west - 3.0}]
set east_end_x    [expr {[[$block getDieArea] xMax] / double($dbu) - 3.0}]
set east_end_from [expr {$east_x + 60.0}]

set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry [place_buffer htree_entry $trunk_cell [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}] [expr {double([$clock_pin_box yMax]) / $dbu + 1.0}]]
set root  [place_buffer htree_root  $trunk_cell $root_x $spine_y]
foreach side {west east} sign {-1 1} node_x [list $west_x $east_x] {
  set ${side}_trunk  [place_buffer htree_${side}_trunk  $trunk_cell  [expr {$root_x + $sign * 3.0}] [expr {$spine_y + 2.0}]]
  set ${side}_middle [place_buffer htree_${side}_middle $trunk_cell  [expr {($root_x + $node_x) / 2}] $spine_y]
  set ${side}_node   [place_buffer htree_${side}_node   $branch_cell $node_x $spine_y]
  set ${side}_banks  [place_buffer htree_${side}_banks  $branch_cell $node_x [expr {$spine_y + 2.0}]]
  set ${side}_spine  [place_buffer htree_${side}_spine  $branch_cell $node_x [expr {$spine_y - 2.0}]]
  set ${side}_gates  [place_buffer htree_${side}_gates  $branch_cell $node_x [expr {$spine_y - 4.0}]]
}
set east_leg  [place_buffer htree_east_leg $branch_cell [expr {($east_x + $east_end_x) / 2}] $spine_y]
set east_end  [place_buffer htree_east_end $branch_cell $east_end_x $spine_y]

# The west column's leg leaves from the root, through repeaters about 100
# um apart, since from the west node it reached the column 120 ps after
# the spine's taps (run top-sp8).
set column_legs {}
set legs [expr {int(ceil(($root_x - $west_column_x) / 100.0))}]
for {set step 1} {$step < $legs} {incr step} {
  lappend column_legs [place_buffer htree_column_leg_$step $trunk_cell [expr {$root_x - ($root_x - $west_column_x) * $step / $legs}] [expr {$spine_y + 4.0}]]
}
set west_column  [place_buffer htree_west_column  $branch_cell $west_column_x $spine_y]
set column_gates [place_buffer htree_column_gates $branch_cell $west_column_x [expr {$spine_y + 2.0}]]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Every sink leaves the clk net, which then drives the root alone. Clock
# gates hang on gate taps of their own, a level ahead of the registers:
# under one tap the registers behind gates came about 120 ps after the
# free ones (run top-sp8). Sinks west of the banks go to the west column's
# taps, registers more than 60 um east of the east node to the east end's
# tap, and the rest to the taps of their half of the spine.
set clock_net [[$block findBTerm clk] getNet]
set sinks {west_column {} column_gates {} west_spine {} west_gates {} east_spine {} east_gates {} east_end {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "strand_bank"} {
    continue
  }
  set x [lindex [pin_centre $iterm] 0]
  set gate [string match ICG* [[$inst getMaster] getName]]
  set side [expr {$x < $root_x ? "west" : "east"}]
  if {$x < $array_west} {
    dict lappend sinks [expr {$gate ? "column_gates" : "west_column"}] $iterm
  } elseif {$gate} {
    dict lappend sinks ${side}_gates $iterm
  } elseif {$x >= $east_end_from} {
    dict lappend sinks east_end $iterm
  } else {
    dict lappend sinks ${side}_spine $iterm
  }
}
[$entry findITerm A] connect $clock_net

set trunk_nets [list \
  [connect htree_rise $entry [list [$root findITerm A]]] \
  [connect htree_trunk $root [list [$west_trunk findITerm A] [$east_trunk findITerm A] [[lindex $column_legs 0] findITerm A]]]]
foreach side {west east} {
  lappend trunk_nets \
    [connect htree_${side}_trunk_net  [set ${side}_trunk]  [list [[set ${side}_middle] findITerm A]]] \
    [connect htree_${side}_middle_net [set ${side}_middle] [list [[set ${side}_node] findITerm A]]]
}
lappend trunk_nets \
  [connect htree_west_node_net $west_node [lmap buffer [list $west_banks $west_spine $west_gates] { $buffer findITerm A }]] \
  [connect htree_east_node_net $east_node [lmap buffer [list $east_banks $east_spine $east_gates $east_leg] { $buffer findITerm A }]] \
  [connect htree_east_leg_net $east_leg [list [$east_end findITerm A]]]
set driver [lindex $column_legs 0]
foreach leg [lrange $column_legs 1 end] {
  lappend trunk_nets [connect [$driver getName]_net $driver [list [$leg findITerm A]]]
  set driver $leg
}
lappend trunk_nets [connect htree_column_leg_net $driver [list [$west_column findITerm A] [$column_gates findITerm A]]]
foreach side {west east} banks {{u_bank_0 u_bank_2} {u_bank_1 u_bank_3}} x [list $west_x $east_x] {
  set driver [set ${side}_banks]
  for {set stage 1} {$stage <= $bank_delay_cells} {incr stage} {
    set delay [place_buffer htree_${side}_bank_delay_$stage $branch_cell [expr {$x + 2.0 * $stage}] [expr {$spine_y + 2.0}]]
    lappend trunk_nets [connect htree_${side}_bank_delay_net_$stage $driver [list [$delay findITerm A]]]
    set driver $delay
  }
  lappend trunk_nets [connect htree_${side}_bank_tap $driver [lmap bank $banks { dict get $bank_pins $bank }]]
}
set tap_nets {}
foreach tap {west_column column_gates west_spine west_gates east_spine east_gates east_end} {
  lappend tap_nets [connect htree_${tap}_tap [set $tap] [dict get $sinks $tap]]
  puts "htree: [llength [dict get $sinks $tap]] sinks on the $tap tap"
}

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------

# The trunk and the bank taps get double width and spacing. The flow keeps
# clock nets above the leaves on M6 and M7, where the clk pin already is.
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

# The tree builder works only below the taps, the clock gates and
# ring_clk. A gated net gets a tree only if it is listed.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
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

# Arrival of the rising edge at each bank clock pin at the slow corner, with
# the trunk estimated on M6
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
