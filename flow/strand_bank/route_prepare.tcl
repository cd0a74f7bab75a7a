# ============================================================================
# route_prepare.tcl : budgets and shared SRAM inputs before global routing
# ============================================================================

source $::env(BANK_FLOW)/clock_budgets.tcl
source $::env(BANK_FLOW)/clock_hold_cells.tcl

# ----------------------------------------------------------------------------
# SRAM inputs shared between pairs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# No horizontal layer crosses an SRAM, so a net that reaches the SRAMs of
# two pairs has to run down one channel, along the band and up the other.
# The global router does not find that way and crosses the SRAMs instead,
# so each pair is given a separate buffer in the band below its channel.
set dbu        [$block getDbUnitsPerMicron]
set pair_pitch [expr {double([[$block getDieArea] dx]) / $dbu / 5}]
set band_top   inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu - 3.0)}]
  }
}

set index 0
foreach net [$block getNets] {
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin name] eq $name} {
        dict lappend groups [expr {int(double($x) / $dbu / $pair_pitch)}] $pin
      }
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {pair pins} $groups {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
                  -location [list [expr {($pair + 0.5) * $pair_pitch}] $band_top] \
                  -buffer_name sram_fanout_$index -net_name sram_fanout_$index]
    set_dont_touch $buffer
    incr index
  }
}
puts "SRAM inputs shared between pairs: $index buffers"
if {$index} {
  detailed_placement
}

# SRAM input drivers are set dont_touch. The repairs after global routing
# would otherwise remove some of them and join the loads of two pairs again.
set kept 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      [$driver getInst] setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "SRAM input drivers kept: $kept"
