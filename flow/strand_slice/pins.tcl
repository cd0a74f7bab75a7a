# ============================================================================
# pins.tcl : pin sides of the slice by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {pattern {direction ""}} {
  set names {}
  foreach port [get_ports $pattern] {
    if {$direction eq "" || [get_property $port direction] eq $direction} {
      lappend names [get_name $port]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# West band
# ----------------------------------------------------------------------------

# The SRAMs along the west edge block M1 to M4, so the west pins go in the
# band between the north and south SRAM stacks.
set band_low  0.0
set band_high $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "strand_bank"} {
    continue
  }
  set box [$inst getBBox]
  set low  [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$high <= $die_height / 2} {
    set band_low [expr {max($band_low, $high)}]
  } else {
    set band_high [expr {min($band_high, $low)}]
  }
}
set west_band [format "left:%.3f-%.3f" [expr {$band_low + 1}] [expr {$band_high - 1}]]

# ----------------------------------------------------------------------------
# West edge: ingress, ring in, resets, scan in
# ----------------------------------------------------------------------------

set west_groups [list \
  [port_names {in_*}] \
  [port_names {ring_in_*}] \
  [port_names {ring_clk ring_rst_n rst_n scan_en}] \
  [port_names {scan_in[*]}]]
foreach group $west_groups {
  set_io_pin_constraint -pin_names $group -region $west_band
  set_io_pin_constraint -pin_names $group -group -order
}

# ----------------------------------------------------------------------------
# East edge: egress, ring out, scan out
# ----------------------------------------------------------------------------

set east_groups [list \
  [port_names {out_*}] \
  [port_names {ring_out_*}] \
  [port_names {scan_out[*]}]]
foreach group $east_groups {
  set_io_pin_constraint -pin_names $group -region right:*
  set_io_pin_constraint -pin_names $group -group -order
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# clk enters at the middle of the bank array's south edge, under the
# vertical channel, on M7 like the trunk above it.
set bank_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "strand_bank"} {
    set box [$inst getBBox]
    lappend bank_xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set array_middle [expr {([tcl::mathfunc::min {*}$bank_xs] + [tcl::mathfunc::max {*}$bank_xs]) / 2}]
place_pin -pin_name clk -layer M7 -location [list $array_middle 0] -force_to_die_boundary
