# ============================================================================
# views.tcl : abstract or one corner's timing view of the bank
# ============================================================================

# One corner is loaded per session. With several, every view took the slow
# corner's clock-to-output, which hides hold misses at the top level.
set view $::env(VIEW)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# ----------------------------------------------------------------------------
# Pin wires
# ----------------------------------------------------------------------------

# The abstract draws each M5 pin 0.084 um long and the bank wire that
# continues it as an obstruction. A top-level wire ending on the pin then
# has its end-of-line keep-out on that obstruction, and the top's routing
# check marked 4598 pins (run top-so3). Every obstruction shape that
# overlaps or abuts a pin on its layer belongs to the pin's net, so it is
# moved into the pin's port.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc move_pin_wires {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  # Signal pin shapes by layer, binned by whole um of x
  set pin ""
  set layer ""
  set section ""
  set bins {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section pin
    } elseif {$section eq "pin" && [regexp {USE (POWER|GROUND) ;} $line]} {
      set section supply
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END } $line]} {
      set section ""
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      for {set bin [expr {int(floor($x0))}]} {$bin <= int(floor($x1))} {incr bin} {
        dict lappend bins $layer,$bin [list $pin [list $x0 $y0 $x1 $y1]]
      }
    }
  }

  # Obstruction shapes that touch a pin
  set kept {}
  set moved {}
  set section ""
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^  END} $line]} {
      set section ""
    } elseif {$section eq "obs" && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set box [list $x0 $y0 $x1 $y1]
      set owners {}
      for {set bin [expr {int(floor($x0)) - 1}]} {$bin <= int(floor($x1)) + 1} {incr bin} {
        if {![dict exists $bins $layer,$bin]} {
          continue
        }
        foreach entry [dict get $bins $layer,$bin] {
          lassign $entry owner pin_box
          if {[overlaps $box $pin_box] && $owner ni $owners} {
            lappend owners $owner
          }
        }
      }
      if {[llength $owners] > 1} {
        error "views: an obstruction on $layer at $box touches the pins $owners"
      }
      if {[llength $owners] == 1} {
        dict lappend moved [lindex $owners 0] "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
        continue
      }
    }
    lappend kept $line
  }

  # Each pin's moved shapes join its first port
  set out {}
  set pin ""
  foreach line $kept {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {$line eq "    END" && [dict exists $moved $pin]} {
      lappend out {*}[dict get $moved $pin]
      set pin ""
    }
    lappend out $line
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "views: [llength [join [dict values $moved]]] lines of pin wires moved into [dict size $moved] pins"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# A blanket obstruction on each layer covered the M5 pins on the interface
# edge, and the top's router found no access to any of them. The shapes are
# kept as drawn within 2 um of the edge and the rest is closed.
if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $::env(OUT)
  move_pin_wires $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The SDC has no set_driving_cell, whose delay would enter every arc of the
# clock port. scan_en is left free, so the scan arcs stay in the view and
# the top holds it per mode.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]

read_spef $::env(SPEF)

write_timing_model -library_name strand_bank_$view -cell_name strand_bank $::env(OUT)
report_checks -path_delay min_max -digits 1 > [file rootname $::env(OUT)].rpt
