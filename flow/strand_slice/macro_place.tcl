# ============================================================================
# macro_place.tcl : bank array, SRAMs, blockages and the egress fence
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# West column width on the 0.054 um site grid. The vertical channel puts
# the east banks' M5 pins on the 0.048 um M5 tracks.
set west_column      85.536
set vertical_channel 11.976
set channel_limit    12.0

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
# Bank array
# ----------------------------------------------------------------------------

lassign [master_size strand_bank] bank_width bank_height
set horizontal_channel [expr {$die_height - 2 * $bank_height}]
if {$horizontal_channel < 0 || $horizontal_channel > $channel_limit} {
  error "macro_place: die height $die_height leaves a horizontal channel of $horizontal_channel um"
}

set west_x  $west_column
set east_x  [expr {$west_column + $bank_width + $vertical_channel}]
set north_y [expr {$bank_height + $horizontal_channel}]
set array_east [expr {$east_x + $bank_width}]
if {$array_east > $die_width} {
  error "macro_place: bank array ends at $array_east um, past the die at $die_width um"
}

# North banks upright, south banks mirrored, so that every interface edge
# faces the horizontal channel.
place_macro -macro_name u_bank_0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_bank_1 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name u_bank_2 -location [list $west_x 0]        -orientation MX -exact
place_macro -macro_name u_bank_3 -location [list $east_x 0]        -orientation MX -exact

# ----------------------------------------------------------------------------
# Tag and age SRAMs
# ----------------------------------------------------------------------------

# The SRAMs are placed against the west edge, mirrored so that their pins
# face east. Tags 0 and 1 sit at the north end and tag 2 and the age SRAMs
# at the south end, which leaves a band beside the horizontal channel for
# the ingress and the west pins.
set tag_rams [instances_of fakeram7_256x256]
set age_rams [instances_of fakeregfile_128x64]
if {[llength $tag_rams] != 3 || [llength $age_rams] != 2} {
  error "macro_place: expected 3 tag and 2 age SRAMs, found $tag_rams $age_rams"
}
lassign [master_size fakeram7_256x256]   tag_width tag_height
lassign [master_size fakeregfile_128x64] age_width age_height

set north_stack [lrange $tag_rams 0 1]
set south_stack [list [lindex $tag_rams 2] {*}$age_rams]

# The SRAMs' M4 pins are on the 0.048 um M4 tracks when the SRAM's origin
# is, so the north stack starts a little below the die edge. Abutting, the
# M4 wire from tag 0's lowest pin ran 0.048 um above tag 1's obstruction,
# and the router left that spacing violation in every run (runs top-so3 to
# top-so5), so the two stand ten tracks apart.
set m4_pitch 0.048
set stack_gap [expr {10 * $m4_pitch}]
set top [expr {floor($die_height / $m4_pitch) * $m4_pitch + $stack_gap}]
foreach name $north_stack {
  set top [expr {$top - $stack_gap - $tag_height}]
  place_macro -macro_name $name -location [list 0 $top] -orientation MY -exact
}

# The age SRAMs line up with the tags' pin edge rather than the die's west
# edge, which puts the column of VDD bumps at x = 30 um over them. Against
# the west edge they dropped 2.73% of VDD, 29 um from the nearest VDD bump
# (run top-so3).
set age_x [expr {floor(($tag_width - $age_width) / 0.054) * 0.054}]
set bottom 0.0
foreach name [lreverse $south_stack] {
  set is_age [expr {$name in $age_rams}]
  set height [expr {$is_age ? $age_height : $tag_height}]
  place_macro -macro_name $name -location [list [expr {$is_age ? $age_x : 0}] $bottom] -orientation MY -exact
  set bottom [expr {$bottom + $height}]
}

foreach name [concat $north_stack $south_stack] {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
  [$block findInst $bank] setPlacementStatus FIRM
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

# Global placement stays out of both channels, which are kept for
# repeaters and the clock tree. Repair and legalization may still use them.
set channel_west [expr {$west_x + $bank_width}]
create_blockage -soft -region [list $channel_west 0 $east_x $die_height]
create_blockage -soft -region [list $west_x $bank_height $array_east $north_y]

# ----------------------------------------------------------------------------
# Egress fence
# ----------------------------------------------------------------------------

# The egress is fenced into the east column, next to the east pins.
# Global placement starts every cell at the middle of the die, and the bank
# array then pushes them all into the larger west column. Synthesis
# flattens the logic, so the fence takes the egress registers and then
# every gate whose outputs reach only the fence or the east outputs, or
# whose inputs come only from the fence.
proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc drives_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match out_* [$bterm getName]]} {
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

set members {}
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} {
    dict set members $inst 1
  }
}
set queue [dict keys $members]
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach neighbour [$net getITerms] {
      set gate [$neighbour getInst]
      if {[dict exists $members $gate] || [[$gate getMaster] isBlock] || [is_register $gate]} {
        continue
      }
      if {[drives_only $gate $members] || [driven_only $gate $members]} {
        dict set members $gate 1
        lappend queue $gate
      }
    }
  }
}

set egress_region [odb::dbRegion_create $block egress]
odb::dbBox_create $egress_region [expr {round($array_east * $dbu)}] 0 [$die xMax] [$die yMax]
$egress_region setRegionType INCLUSIVE
set egress_group [odb::dbGroup_create $egress_region egress]
dict for {inst flag} $members {
  $egress_group addInst $inst
  $egress_region addInst $inst
}
puts "macro_place: [dict size $members] cells fenced into the east column"
