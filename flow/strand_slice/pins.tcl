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
# Pin bands
# ----------------------------------------------------------------------------

# The west pins stand in a band centred on the spine, between the north and
# south SRAM stacks, which block M1 to M4 along the west edge. The east
# pins stand at the spine's east end. At two tracks a pin on M4 and M6, the
# 719 west pins need about 39.5 um and the 602 east pins about 33 um, a
# little more than the spine leaves with its margins.
set west_pin_band 41.4
set spine_low  0.0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "strand_bank"} {
    continue
  }
  set box [$inst getBBox]
  set low  [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$low > $die_height / 2} {
    set spine_high [expr {min($spine_high, $low)}]
  } else {
    set spine_low [expr {max($spine_low, $high)}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set band_low  [expr {$spine_middle - $west_pin_band / 2}]
set band_high [expr {$spine_middle + $west_pin_band / 2}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "strand_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $band_high && [$box yMax] / double($dbu) > $band_low} {
    error "pins: [$inst getName] reaches into the west pin band"
  }
}
set west_band [format "left:%.3f-%.3f" $band_low $band_high]
set east_band [format "right:%.3f-%.3f" [expr {$spine_low + 0.5}] [expr {$spine_high - 0.5}]]

# ----------------------------------------------------------------------------
# West edge: ingress, ring in, resets, scan in
# ----------------------------------------------------------------------------

# The pin placer puts each ordered group on one layer, so the buses go in
# groups of 32 bits, which pack onto M4 and M6 of the bands.
proc bit_groups {bus width size} {
  set groups {}
  for {set first 0} {$first < $width} {incr first $size} {
    set names {}
    for {set bit $first} {$bit < min($first + $size, $width)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    lappend groups $names
  }
  return $groups
}

set west_groups [concat \
  [bit_groups in_data 512 32] \
  [bit_groups in_be 64 32] \
  [bit_groups in_hdr 96 32] \
  [list [port_names {in_valid in_link in_crd_req in_crd_fill in_crd_link}]] \
  [list [port_names {ring_in_*}]] \
  [list [port_names {ring_clk ring_rst_n rst_n scan_en}]] \
  [list [port_names {scan_in[*]}]]]
foreach group $west_groups {
  set_io_pin_constraint -pin_names $group -region $west_band
  set_io_pin_constraint -pin_names $group -group -order
}

# ----------------------------------------------------------------------------
# East edge: egress, ring out, scan out
# ----------------------------------------------------------------------------

set east_groups [concat \
  [bit_groups out_data 512 32] \
  [bit_groups out_hdr 48 24] \
  [list [port_names {out_valid out_link out_crd out_crd_link}]]]
foreach group $east_groups {
  set_io_pin_constraint -pin_names $group -region $east_band
  set_io_pin_constraint -pin_names $group -group -order
}

# The ring and scan outputs do not fit at the spine's end as well. They
# stand on M6 just north and south of the spine, over the east banks'
# interface bands, where the banks leave M6 free.
set m6_track 0.016
set m6_step  0.128
set y [expr {$m6_track + ceil(($spine_high + 0.5 - $m6_track) / 0.064) * 0.064}]
foreach name [port_names {ring_out_*}] {
  place_pin -pin_name $name -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $m6_step}]
}
set y [expr {$m6_track + floor(($spine_low - 0.5 - $m6_track) / 0.064) * 0.064}]
foreach name [port_names {scan_out[*]}] {
  place_pin -pin_name $name -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $m6_step}]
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
