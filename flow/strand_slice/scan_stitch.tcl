# ============================================================================
# scan_stitch.tcl : top's scan chains, stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# Chains 16 to 19 take the clk flops and chain 20 the ring_clk flops.
set core_chains {16 17 18 19}
set ring_chain  20
set strip_width 10.0

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# A synchronizer's first stage is followed in its chain by its second
# stage, so that its output still reaches one flop only.
proc chain_units {insts} {
  set next_stage {}
  foreach inst $insts {
    if {![string match *_meta* [$inst getName]]} {
      continue
    }
    # The second stage is found by name, since synthesis may put a reset
    # gate or an inverter between the two stages.
    set second [string map {sync_meta sync_last reset_meta reset_last} [$inst getName]]
    set gate [[ord::get_db_block] findInst $second]
    if {$gate ne "NULL"} {
      dict set next_stage $inst $gate
    }
    if {![dict exists $next_stage $inst]} {
      error "scan_stitch: no second stage found behind [$inst getName]"
    }
  }
  set seconds [dict values $next_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $next_stage $inst]} {
      lappend units [list $inst [dict get $next_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Snake through strips of strip_width, north then south, west to east
proc snake_order {units strip_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set strip [expr {int($x / ($strip_width * $dbu))}]
    set rank [expr {$strip % 2 ? $y : -$y}]
    lappend keyed [list $strip $rank $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The port buffers were put in before the chains existed. A chain starts
# behind its scan_in buffer, and the tie that the RTL puts on a top scan_out
# is removed together with its buffer.
proc chain_start {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

proc stitch {index units} {
  set block [ord::get_db_block]
  set previous [chain_start $block $index]
  set length 0
  foreach unit $units {
    foreach inst $unit {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
      incr length
    }
  }

  # A buffer beside the last flop drives the scan_out port on the east
  # edge, which keeps the long wire off the flop's functional net.
  set last [$output getInst]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_driver_$index]
  set port_net [odb::dbNet_create $block scan_out_chain_$index]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $port_net
  remove_unloaded $tied
  puts [format "scan_stitch: chain %2d  %5d flops" $index $length]
}

# The west half gets three chains and the east half one. A chain from one
# column to the other would take a 550 um hop between two flops, which the
# scan input's setup check sees in the functional mode too.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set halves {west {} east {}}
foreach unit [chain_units [dict get $flops clk]] {
  set x [lindex [[lindex $unit 0] getLocation] 0]
  dict lappend halves [expr {$x < $die_middle ? "west" : "east"}] $unit
}
set half_chains [dict create west [lrange $core_chains 0 end-1] east [lrange $core_chains end end]]
dict for {half chains} $half_chains {
  set units [snake_order [dict get $halves $half] $strip_width]
  set total [llength $units]
  set count [llength $chains]
  foreach index $chains {
    set part  [lsearch $chains $index]
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    stitch $index [lrange $units $first $last]
  }
}
set ring_units [snake_order [chain_units [dict get $flops ring_clk]] $strip_width]
stitch $ring_chain $ring_units

# The scan_out drivers take their supplies from the grid's rules.
global_connect
