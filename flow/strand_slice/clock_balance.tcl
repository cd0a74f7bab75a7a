# ============================================================================
# clock_balance.tcl : delay in front of early registers, SRAMs and banks
# ============================================================================

# The tree builder balances each tap's tree separately and the gated
# branches not at all. On the global routes the egress's gated registers
# came at 669 to 762 ps, the ingress's at 586 to 657, the free registers
# at about 610 and the banks' registers at 637 to 664 ps (run top-s3a, SS).
# Each leaf net whose latest sink is more than balance_window_ps ahead of
# the slice's latest register gets buffers in front of its sinks, one per
# round, until it is inside the window. A leaf net reaches register clock
# pins or an SRAM's clock buffer. Both bank taps get the same buffers, so
# that the four banks stay together.
#
# The caller propagates the clock and sets balance_estimate to the
# estimate_parasitics arguments of the stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The bank's registers stand 221 to 237 ps behind its clock pin at SS
# (flat timing of the signed-off bank).
set bank_insertion_min_ps 221.0
set bank_insertion_max_ps 237.0
set balance_window_ps     $::env(CLOCK_BALANCE_WINDOW_PS)
set balance_cell          BUFx4_ASAP7_75t_R
set bank_balance_cell     BUFx16f_ASAP7_75t_R
set balance_stages        8

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_of {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc leaf_arrival {net} {
  set latest -1e9
  foreach iterm [sink_pins $net] {
    set arrival [arrival_of $iterm]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc bank_arrivals {} {
  lmap bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
    get_property [get_pins $bank/clk] arrival_max_rise
  }
}

# Inserts one buffer in front of the sinks of net, at their centre or at
# the given point, and returns the new net that drives them.
proc insert_delay {net cell name {point {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [sink_pins $net] {
    lappend pins [sta_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$point eq ""} {
    set point [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
  }
  set inserted [insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
                  -buffer_name $name -net_name ${name}_net]
  set buffer [$block findInst [get_full_name $inserted]]
  if {$buffer eq "NULL"} {
    error "clock_balance: insert_buffer left no instance $name"
  }
  set driven [[$buffer findITerm Y] getNet]
  $driven setSigType CLOCK
  return $driven
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sram_clock_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    dict set leaves [$net getName] $net
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set leaves [[$iterm getNet] getName] [$iterm getNet]
}

set latest -1e9
dict for {name net} $leaves {
  set latest [expr {max($latest, [leaf_arrival $net])}]
}
foreach arrival [bank_arrivals] {
  set latest [expr {max($latest, $arrival + $bank_insertion_max_ps)}]
}
set floor [expr {$latest - $balance_window_ps}]
puts [format "clock_balance: latest register %.1f ps, sinks below %.1f ps get delay" $latest $floor]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set bank_stage 0
while {[tcl::mathfunc::min {*}[bank_arrivals]] + $bank_insertion_min_ps < $floor && $bank_stage < $balance_stages} {
  incr bank_stage
  foreach side {west east} {
    set tap [$block findNet htree_${side}_bank_tap]
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set point [list [expr {double($x) / $dbu + 2.0 * $bank_stage}] [expr {double($y) / $dbu}]]
    unset_dont_touch [get_nets htree_${side}_bank_tap]
    set net [insert_delay $tap $bank_balance_cell htree_${side}_bank_balance_$bank_stage $point]
    # The tap keeps its name, so that the tap report finds it.
    $tap rename htree_${side}_bank_feed_$bank_stage
    $net rename htree_${side}_bank_tap
    set_dont_touch [get_nets [list htree_${side}_bank_feed_$bank_stage htree_${side}_bank_tap]]
  }
  estimate_parasitics {*}$balance_estimate
}
puts [format "clock_balance: %d buffers on each bank tap, banks' registers from %.1f ps" \
        $bank_stage [expr {[tcl::mathfunc::min {*}[bank_arrivals]] + $bank_insertion_min_ps}]]

# ----------------------------------------------------------------------------
# Registers and SRAMs
# ----------------------------------------------------------------------------

# Each round puts one buffer in front of every leaf net still early, and
# the parasitics are estimated once a round.
set added 0
set early [dict keys $leaves]
for {set round 1} {$round <= $balance_stages} {incr round} {
  set still {}
  foreach name $early {
    set net [dict get $leaves $name]
    if {[leaf_arrival $net] >= $floor} {
      continue
    }
    dict set leaves $name [insert_delay $net $balance_cell clock_balance_[incr added]]
    lappend still $name
  }
  set early $still
  if {![llength $early]} {
    break
  }
  estimate_parasitics {*}$balance_estimate
  puts "clock_balance: round $round, [llength $early] leaf nets delayed"
}
set earliest 1e9
dict for {name net} $leaves {
  set earliest [expr {min($earliest, [leaf_arrival $net])}]
}
puts [format "clock_balance: %d buffers, leaf nets from %.1f ps to %.1f ps" $added $earliest $latest]
