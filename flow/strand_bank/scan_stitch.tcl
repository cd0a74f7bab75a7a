# ============================================================================
# scan_stitch.tcl : four scan chains stitched by placed location
# ============================================================================

set block  [ord::get_db_block]
set chains 4

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A port buffer at the pin, as the other ports got before the chains existed
proc port_buffer {block name input output bterm} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[$inst getLocation] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain c takes the c-th quarter of the flops from the west, and is ordered
# by nearest neighbour from its scan_in pin.
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set x   [$box xMin]
  set y   [$box yMin]

  set order {}
  while {[llength $left]} {
    set best     0
    set best_gap inf
    set index    0
    foreach flop $left {
      set gap [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$gap < $best_gap} {
        set best     $index
        set best_gap $gap
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach a port.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {(sync|reset)_meta} [[lindex $order $end] getName]]} {
    incr end -1
  }
  set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

  # Stitch
  set net [odb::dbNet_create $block "scan_in_$chain"]
  port_buffer $block "scan_in_buffer_$chain" [port_net $block "scan_in\[$chain\]"] $net $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The scan output was tied low in the netlist. Its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  port_buffer $block "scan_out_buffer_$chain" $net $port_net $scan_out
  if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }

  puts "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------

# The enable gets a port buffer like the other ports. The repair leaves a
# net under case analysis with all its loads, so the case is lifted for one
# repair, which builds the tree behind the buffer.
set port_net [port_net $block scan_en]
set tree_net [odb::dbNet_create $block scan_en_tree]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
port_buffer $block scan_en_buffer $port_net $tree_net [$block findBTerm scan_en]

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
