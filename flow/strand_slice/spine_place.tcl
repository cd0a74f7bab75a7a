# ============================================================================
# spine_place.tcl : east port buffers, feed-through gates, read merge
# ============================================================================

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc edge_bterms {side} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    if {($side eq "east" && [$box xMax] >= [$die xMax] - $dbu) || ($side eq "west" && [$box xMin] <= [$die xMin] + $dbu)} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# ----------------------------------------------------------------------------
# East port buffers
# ----------------------------------------------------------------------------

# Global placement leaves the buffers of the east ports with their loads,
# up to 120 um from the pins, so each goes next to its port. A scan chain's
# last flop drives its scan_out port directly and stays where the chain put
# it.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set die_east [[$block getDieArea] xMax]
  set moved 0
  foreach bterm [edge_bterms east] {
    set pin_box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![is_buffer $inst]} {
        continue
      }
      $inst setLocation [expr {$die_east - [$master getWidth] - 1000}] [expr {[$pin_box yMin] - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts "spine_place: $moved port buffers moved to their east pins"
}

# ----------------------------------------------------------------------------
# Feed-through gates
# ----------------------------------------------------------------------------

# The interface gives out_valid as the AND of a registered valid and the
# input out_crd_link, and the two port budgets leave about 106 ps for that
# path. Global placement put the gate beside the valid's register, 128 um
# south of the pins (run top-f1). A gate that drives an output's buffer and
# reads an input's buffer goes next to that output buffer; the registered
# input, which has the whole cycle, takes the long wire. The west edge has
# two such outputs, in_crd_req and in_crd_fill, behind in_link.
proc place_feedthrough_gates {} {
  set moved 0
  foreach bterm [concat [edge_bterms east] [edge_bterms west]] {
    if {[$bterm getIoType] ne "OUTPUT"} {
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
    set from_port 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL" && [is_buffer $source] && [[[$source findITerm A] getNet] getBTerms] ne ""} {
        set from_port 1
      }
    }
    if {!$from_port} {
      continue
    }
    lassign [$buffer getLocation] x y
    set pin_box [$bterm getBBox]
    if {[$pin_box xMin] <= [[[ord::get_db_block] getDieArea] xMin]} {
      $gate setLocation [expr {$x + [[$buffer getMaster] getWidth] + 500}] $y
    } else {
      $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - 500}] $y
    }
    puts "spine_place: feed-through gate [$gate getName] moved beside the buffer of [$bterm getName]"
    incr moved
  }
  puts "spine_place: $moved feed-through gates moved beside their output buffers"
}

# ----------------------------------------------------------------------------
# Read merge
# ----------------------------------------------------------------------------

# The read buses of the banks that face each other across the spine (0 over
# 2, 1 over 3) are merged first, and a pin of the north bank stands at the
# same x as the same pin of the south bank. Each gate that reads exactly
# one facing pair's read data goes to the middle of the spine at those
# pins, so that one wire a bit leaves for the egress.
proc place_read_merge {} {
  set block [ord::get_db_block]
  set bank_box [[$block findInst u_bank_2] getBBox]
  set spine_low  [$bank_box yMax]
  set spine_high [[[$block findInst u_bank_0] getBBox] yMin]
  set middle [expr {($spine_low + $spine_high) / 2}]

  # Timing-driven global placement already put buffers behind some pins,
  # so a pin's net is followed through them.
  set read_nets {}
  foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} pair {west east west east} {
    foreach iterm [[$block findInst $bank] getITerms] {
      if {![string match rd_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set source [list $bank $pair [expr {([$box xMin] + [$box xMax]) / 2}]]
      set queue [list [$iterm getNet]]
      while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        dict set read_nets $net $source
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ![dict exists $read_nets $out]} {
              lappend queue $out
            }
          }
        }
      }
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_buffer $inst]} {
      continue
    }
    set banks {}
    set pairs {}
    set xs {}
    set others 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      if {[dict exists $read_nets $net]} {
        lassign [dict get $read_nets $net] bank pair x
        if {$bank ni $banks} {
          lappend banks $bank
        }
        if {$pair ni $pairs} {
          lappend pairs $pair
        }
        lappend xs $x
      }
    }
    if {[llength $banks] != 2 || [llength $pairs] != 1} {
      continue
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$middle - [$master getHeight] / 2}]
    incr moved
  }
  puts "spine_place: $moved read merge gates moved between the pins of facing banks"
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The fences guide global placement only. With them the detailed placer
# moved every other cell out of the spine's fenced parts, the repeaters of
# the buses among them.
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
