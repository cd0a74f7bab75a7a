# ============================================================================
# pins.tcl : interface pins on the south edge, by SRAM column
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] dx]) / $dbu}]
set pair_pitch [expr {$die_width / 5}]

proc bits {bus first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------

# The supply straps run down to the edge on M5, so no pin goes on a track
# within 0.1 um of one.
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire yMin] <= 0} {
        lappend straps [expr {double([$wire xMin]) / $dbu - 0.1}] [expr {double([$wire xMax]) / $dbu + 0.1}]
      }
    }
  }
}

set m5_tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  lappend m5_tracks [expr {double($x) / $dbu}]
}

# Spread the pins evenly over the free tracks between left and right
proc place_in_section {pins left right} {
  upvar straps straps m5_tracks m5_tracks
  set tracks {}
  foreach x $m5_tracks {
    set free [expr {$x > $left + 0.5 && $x < $right - 0.5}]
    foreach {low high} $straps {
      if {$x > $low && $x < $high} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  if {$step < 2} {
    error "[llength $pins] pins do not fit in $left to $right um"
  }
  set index 0
  foreach pin $pins {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# Data columns
# ----------------------------------------------------------------------------

# Under each data pair its write bus, bytes with their enables, then its
# read bus, both in bit order.
foreach {pair word} {0 0 1 1 3 2 4 3} {
  set write {}
  for {set byte [expr {16 * $word}]} {$byte < 16 * ($word + 1)} {incr byte} {
    lappend write "wr_be\[$byte\]" {*}[bits wr_data [expr {8 * $byte}] 8]
  }
  set read [bits rd_data [expr {128 * $word}] 128]

  set left   [expr {$pair * $pair_pitch}]
  set middle [expr {$left + $pair_pitch / 2}]
  place_in_section $write $left $middle
  place_in_section $read $middle [expr {$left + $pair_pitch}]
}

# ----------------------------------------------------------------------------
# Command, status, clock and scan
# ----------------------------------------------------------------------------

# These sit under the check pair in the middle of the edge.
set middle [concat cmd_valid [bits cmd_op 0 3] [bits cmd_sub 0 2] [bits cmd_row 0 8] \
                   [bits cmd_entry 0 2] cmd_clear cmd_forward \
                   [bits cmd_flip_bits 0 8] [bits cmd_flip_words 0 8] \
                   clk rst_n rd_valid rd_check rd_fixed rd_err rd_poison \
                   scan_en [bits scan_in 0 4] [bits scan_out 0 4]]
place_in_section $middle [expr {2 * $pair_pitch}] [expr {3 * $pair_pitch}]
