# ============================================================================
# clock_align.tcl : delay cells ahead of the early taps
# ============================================================================

# Each tap whose registers arrive, on average, more than the window ahead
# of the latest tap gets delay cells in front of it. On run top-s4b the
# east column's free registers came first, 431.8 ps against 624.3 ps at
# the latest, and they capture the read buses of the west banks.
set align_cell   BUFx4_ASAP7_75t_R
set align_step   18.0
set align_window $::env(CLOCK_ALIGN_WINDOW_PS)
set align_taps   {htree_west_column htree_west_gates htree_east_column htree_east_gates}

proc tap_registers {buffer} {
  set found {}
  set queue [list [[$buffer findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# Register means per tap
set block [ord::get_db_block]
set means {}
foreach name $align_taps {
  set buffer [$block findInst $name]
  set sum 0.0
  set count 0
  foreach pin [tap_registers $buffer] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count} {
    dict set means $name [expr {$sum / $count}]
    puts [format "clock_align: %-20s %6d registers, mean %6.1f ps" $name $count [expr {$sum / $count}]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $means]]

# Delay cells
set added 0
dict for {name mean} $means {
  set cells [expr {int(($latest - $mean - $align_window) / $align_step + 0.5)}]
  if {$cells < 1} {
    continue
  }
  set buffer [$block findInst $name]
  set input  [$buffer findITerm A]
  set feed   [$input getNet]
  lassign [$buffer getLocation] x y
  unset_dont_touch [get_cells $name]
  unset_dont_touch [get_nets [$feed getName]]
  $input disconnect
  set driver_net $feed
  for {set stage 1} {$stage <= $cells} {incr stage} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $align_cell] ${name}_align_$stage]
    $cell setLocation [expr {$x - 600 * $stage}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_align_net_$stage]
    $driver_net setSigType CLOCK
    [$cell findITerm Y] connect $driver_net
    incr added
  }
  $input connect $driver_net
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [$feed getName]]
  puts [format "clock_align: %-20s %2d delay cells for %.1f ps" $name $cells [expr {$latest - $mean}]]
}
puts "clock_align: $added delay cells, taps aligned to [format %.1f $latest] ps"
set_dont_touch [get_cells *_align_*]
detailed_placement
