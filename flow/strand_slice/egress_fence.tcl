# ============================================================================
# egress_fence.tcl : cells that the east column's fence must hold
# ============================================================================

# The detailed placer keeps every cell that is not in the fence's group
# outside it. Port and repair buffers join no group by themselves, and
# without these procedures the buffers of the east ports and egress nets
# were legalized into the channels, up to 300 um away.

proc egress_fence {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getName] eq "egress"} {
      return $region
    }
  }
  error "egress_fence: no region named egress"
}

proc fence_box {region} {
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    error "egress_fence: the fence has [llength $boxes] boxes, expected 1"
  }
  return [lindex $boxes 0]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc join_fence {inst region} {
  set group [lindex [$region getGroups] 0]
  $group addInst $inst
  $region addInst $inst
}

# Buffers of the ports on the east edge go next to their port and join the
# fence. A scan chain's last flop drives its scan_out port directly and
# stays where the chain put it.
proc fence_port_buffers {} {
  set block  [ord::get_db_block]
  set region [egress_fence]
  set box    [fence_box $region]
  set moved 0
  foreach bterm [$block getBTerms] {
    set pin_box [$bterm getBBox]
    if {[$pin_box xMin] < [$box xMin] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![is_buffer $inst]} {
        continue
      }
      set x [expr {[$box xMax] - [$master getWidth] - 1000}]
      set y [expr {[$pin_box yMin] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      join_fence $inst $region
      incr moved
    }
  }
  puts "egress_fence: $moved port buffers moved to their east pins"
}

# Every buffer or inverter whose placed centre lies inside the fence joins
# it. Other logic that was placed there belongs elsewhere and is moved out.
proc fence_inside_cells {} {
  set block  [ord::get_db_block]
  set region [egress_fence]
  set box    [fence_box $region]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
      continue
    }
    if {[$inst isFixed] || ![is_buffer $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      join_fence $inst $region
      incr joined
    }
  }
  puts "egress_fence: $joined cells inside the east column joined its fence"
}

# A gate that drives an east output's buffer and reads an east input's
# buffer is moved next to that output buffer, and the registered input,
# which has the whole cycle, takes the long wire. The interface gives
# out_valid as the AND of a registered valid and out_crd_link, and the two
# port budgets leave about 106 ps for that path. Global placement put the
# gate beside the valid's register, 128 um south of the pins (run top-f1).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# After the tree the fence is gone (clock_prepare.tcl), and the east ports
# are those within the east column's width of the die's east edge.
set ::east_column_width 14052

proc place_feedthrough_gates {} {
  set block  [ord::get_db_block]
  set region NULL
  foreach candidate [$block getRegions] {
    if {[$candidate getName] eq "egress"} {
      set region $candidate
    }
  }
  if {$region ne "NULL"} {
    set east [[fence_box $region] xMin]
  } else {
    set east [expr {[[$block getDieArea] xMax] - $::east_column_width}]
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$bterm getBBox] xMin] < $east || [$bterm getNet] eq "NULL"} {
      continue
    }
    set buffer [driver_of [$bterm getNet]]
    if {$buffer eq "NULL" || ![is_buffer $buffer]} {
      continue
    }
    set gate [driver_of [[$buffer findITerm A] getNet]]
    if {$gate eq "NULL" || [is_buffer $gate] || [[$gate getMaster] isSequential]} {
      continue
    }
    # The repair may put buffers between the input's port buffer and the
    # gate, so the input is followed back through buffers to a port.
    set from_port 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 4 && !$from_port} {incr depth} {
        set source [driver_of $net]
        if {$source eq "NULL" || ![is_buffer $source]} {
          break
        }
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
        if {[$net getBTerms] ne ""} {
          set from_port 1
        }
      }
    }
    if {!$from_port} {
      continue
    }
    lassign [$buffer getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - 500}] $y
    if {$region ne "NULL" && [$gate getGroup] eq "NULL"} {
      join_fence $gate $region
    }
    puts "egress_fence: feed-through gate [$gate getName] moved beside the buffer of [$bterm getName]"
    incr moved
  }
  puts "egress_fence: $moved feed-through gates moved to their east pins"
}
