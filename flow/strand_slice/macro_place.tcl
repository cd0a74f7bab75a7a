# ============================================================================
# macro_place.tcl : bank tiers, spine, SRAM stacks and the spine's fences
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# West column width on the 0.432 um grid where the 0.054 um sites and the
# 0.048 um M5 tracks meet, so that the banks' M5 pins lie on the top's
# tracks. The vertical channel keeps the east banks on that grid too.
set west_column      47.952
set vertical_channel 11.976
set channel_limit    12.0
set spine_range      {30.0 40.0}
set west_pin_band    41.4
set egress_length    120.0

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro_place: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# ----------------------------------------------------------------------------
# Bank tiers
# ----------------------------------------------------------------------------

lassign [master_size strand_bank] bank_width bank_height
set spine [expr {$die_height - 2 * $bank_height}]
if {$spine < [lindex $spine_range 0] || $spine > [lindex $spine_range 1]} {
  error "macro_place: die height $die_height leaves a spine of $spine um"
}
if {$vertical_channel > $channel_limit} {
  error "macro_place: vertical channel of $vertical_channel um"
}

set west_x     $west_column
set east_x     [expr {$west_column + $bank_width + $vertical_channel}]
set north_y    [expr {$bank_height + $spine}]
set array_east [expr {$east_x + $bank_width}]
if {$array_east > $die_width + 0.001} {
  error "macro_place: bank array ends at $array_east um, past the die at $die_width um"
}

# North tier upright and south tier mirrored, so that every interface edge
# faces the spine.
place_macro -macro_name u_bank_0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_bank_1 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name u_bank_2 -location [list $west_x 0]        -orientation MX -exact
place_macro -macro_name u_bank_3 -location [list $east_x 0]        -orientation MX -exact

# ----------------------------------------------------------------------------
# Tag and age SRAMs
# ----------------------------------------------------------------------------

# The SRAMs stand against the west edge, mirrored so that their pins face
# east, in a stack north and a stack south of the west pin band, which is
# centred on the spine. Tags 0 and 1 go north and tag 2 and the age SRAMs
# south, each stack starting at the band so that the pins are near the
# spine. The age SRAMs line up with the tags' pin edge, which puts the VDD
# bumps of x = 30 um over them.
set tag_rams [instances_of fakeram7_256x256]
set age_rams [instances_of fakeregfile_128x64]
if {[llength $tag_rams] != 3 || [llength $age_rams] != 2} {
  error "macro_place: expected 3 tag and 2 age SRAMs, found $tag_rams $age_rams"
}
lassign [master_size fakeram7_256x256]   tag_width tag_height
lassign [master_size fakeregfile_128x64] age_width age_height

set spine_middle [expr {$bank_height + $spine / 2}]
set band_low     [expr {$spine_middle - $west_pin_band / 2}]
set band_high    [expr {$spine_middle + $west_pin_band / 2}]

# The SRAMs' M4 pins are on the 0.048 um M4 tracks when the SRAM's origin
# is.
set m4_pitch 0.048
set site     0.054
set bottom [expr {ceil($band_high / $m4_pitch) * $m4_pitch}]
foreach name [lrange $tag_rams 0 1] {
  place_macro -macro_name $name -location [list 0 $bottom] -orientation MY -exact
  set bottom [expr {$bottom + $tag_height}]
}
if {$bottom > $die_height} {
  error "macro_place: the north SRAM stack ends at $bottom um, past the die"
}

set age_x [expr {floor(($tag_width - $age_width) / $site) * $site}]
set top   [expr {floor($band_low / $m4_pitch) * $m4_pitch}]
foreach name [list [lindex $tag_rams 2] {*}$age_rams] {
  set is_age [expr {$name in $age_rams}]
  set top [expr {$top - ($is_age ? $age_height : $tag_height)}]
  place_macro -macro_name $name -location [list [expr {$is_age ? $age_x : 0}] $top] -orientation MY -exact
}
if {$top < 0} {
  error "macro_place: the south SRAM stack starts at $top um, below the die"
}

foreach name [concat $tag_rams $age_rams u_bank_0 u_bank_1 u_bank_2 u_bank_3] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# No cell over a bank
foreach x [list $west_x $east_x] {
  foreach y [list 0 $north_y] {
    create_blockage -region [list $x $y [expr {$x + $bank_width}] [expr {$y + $bank_height}]]
  }
}

# The vertical channel holds only the clock's rise. When its blockage was
# taken away before the repair, repeaters went there and a path from the
# spine to the west column ran 60 um south and back (run top-sp6). The
# blockage stays soft, since its rows' end caps are fixed cells, and the
# detailed placer keeps movable cells out of it.
set channel_west [expr {$west_x + $bank_width}]
create_blockage -soft -region [list $channel_west 0 $east_x $bank_height]
create_blockage -soft -region [list $channel_west $north_y $east_x $die_height]

# ----------------------------------------------------------------------------
# Spine fences
# ----------------------------------------------------------------------------

# Global placement starts every cell at the middle of the die, and the
# west column's free sites would take a share of the ingress and egress.
# The ingress and the dispatch registers, which drive the banks' inputs,
# are fenced into the spine's west part, under the west banks, and the
# egress into its east end beside the east pins. Left free, the dispatch
# spread into the west column and the write bus missed by 1030 ps at
# placement (run top-sp4); in a fence of its own at the spine's west end,
# the write bus to the east banks reached their pins 1151 ps after the
# clock on the global routes (run top-sp5). Synthesis flattens the logic,
# so each fence takes its unit's registers and then every gate whose
# outputs reach only the fence or the unit's ports, or whose inputs come
# only from the fence. The fences guide global placement only and are taken
# away after it.

# Nets of higher fanout (enables and selects) are not followed, which keeps
# the search to a few seconds.
set fence_fanout_limit 32

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc drives_only {inst members ports} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match $ports [$bterm getName]]} {
        return 0
      }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc driven_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return 0
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $members [$driver getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc grow_members {members ports {taken {}}} {
  set queue [dict keys $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::fence_fanout_limit} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set gate [$neighbour getInst]
        if {[dict exists $members $gate] || [dict exists $taken $gate] || [[$gate getMaster] isBlock] || [is_register $gate]} {
          continue
        }
        if {[drives_only $gate $members $ports] || [driven_only $gate $members]} {
          dict set members $gate 1
          lappend queue $gate
        }
      }
    }
  }
  return $members
}

proc make_fence {name box members} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap edge $box { expr {round($edge * $dbu)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  dict for {inst flag} $members {
    $group addInst $inst
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $box x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "macro_place: fence %-8s %6d cells, %7.1f um2 in %7.1f um2 (%.1f%%)" \
          $name [dict size $members] $area $box_area [expr {100 * $area / $box_area}]]
}

# Dispatch: the registers that drive the banks' inputs, some of them from
# their inverted output through an inverter, counted for the log
proc register_behind {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [register_behind $input]
      }
    }
  }
  return ""
}

set dispatch {}
foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
  foreach iterm [[$block findInst $bank] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set register [register_behind $net]
    if {$register ne ""} {
      dict set dispatch $register 1
    }
  }
}

set ingress {}
set egress {}
foreach inst [$block getInsts] {
  if {[string match u_ingress.* [$inst getName]]} {
    dict set ingress $inst 1
  } elseif {[string match u_egress.* [$inst getName]]} {
    dict set egress $inst 1
  }
}
puts "macro_place: [dict size $dispatch] dispatch registers"

set ingress [grow_members [dict merge $ingress $dispatch] in_*]
make_fence ingress [list $west_x $bank_height $channel_west $north_y] $ingress

make_fence egress [list [expr {$die_width - $egress_length}] $bank_height $die_width $north_y] \
  [grow_members $egress out_* $ingress]
