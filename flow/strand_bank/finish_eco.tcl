# ============================================================================
# finish_eco.tcl : hold delay cells and Vt recovery, routed bank
# ============================================================================

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

define_process_corner -ext_model_index 0 X
extract $::env(ECO_WORK)/routed.spef
source $::env(BANK_FLOW)/clock_budgets.tcl

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Routed: setup %.1f ps at SS, hold %.1f ps at FF" \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# ----------------------------------------------------------------------------
# Timing procedures
# ----------------------------------------------------------------------------

# Worst setup slack at the cell and at the drivers of its inputs
proc pin_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold at FF and setup at SS of one end
proc end_slacks {pin} {
  set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
  list $hold $setup
}

# Register ends short of hold at FF
proc short_ends {target} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends $pin
    }
  }
  return $ends
}

# The same cell one threshold up, or NULL at RVT
proc vt_twin {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Data cells only. The tree and the registers keep their clock loads.
proc swappable {inst} {
  if {[$inst isDoNotTouch] || [vt_twin [$inst getMaster]] eq "NULL"} {
    return 0
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  expr {[llength $pins] > 0}
}

# ----------------------------------------------------------------------------
# Hold delay cells
# ----------------------------------------------------------------------------

# Sign-off extracts less capacitance than the flow and read hold up to
# 4.2 ps worse at FF on this layout, so ends aim 6 ps above zero. An
# HB1xp67 in SLVT at the data pin adds about 9 ps at FF for 13 to 21 ps at
# SS, the best ratio among the delay cells. An end gets one only where
# 10 ps of setup are left after it, which covers the 2.3 ps by which
# sign-off reads input paths worse.
set hold_target  6.0
set setup_margin 10.0
set delay_cell   HB1xp67_ASAP7_75t_SL
set delay_cost   20.0

set cells {}
foreach pin [short_ends $hold_target] {
  lassign [end_slacks $pin] hold setup
  if {$setup >= $delay_cost + $setup_margin} {
    dict set cells [get_full_name $pin] [list $hold $setup]
  }
}

set index 0
if {[dict size $cells]} {
  # Fillers and decaps make way for the new cells, and every other cell is
  # locked, so that legalization moves only the new ones.
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      lappend fillers [$master getName]
      odb::dbInst_destroy $inst
    }
  }
  set fillers [lsort -unique $fillers]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set split {}
  dict for {name slacks} $cells {
    set pin   [get_pins $name]
    set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    lappend split [[$iterm getNet] getName]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$index -net_name hold_eco_$index
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets that were split lose their old wires and are routed again.
  foreach name $split {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -verbose 1
  if {[file size $::env(ECO_WORK)/eco_drc.rpt] > 0} {
    error "detailed routing left violations, see $::env(ECO_WORK)/eco_drc.rpt"
  }
  filler_placement $fillers
  global_connect

  extract $::env(ECO_WORK)/eco.spef
  source $::env(BANK_FLOW)/clock_budgets.tcl
}

set file [open $::env(REPORTS_DIR)/5_4_eco_delay_cells.txt w]
puts $file [format "%-36s %14s %14s %14s %14s" end routed_hold_ps routed_setup_ps eco_hold_ps eco_setup_ps]
dict for {name slacks} $cells {
  puts $file [format "%-36s %14.1f %14.1f %14.1f %14.1f" $name {*}$slacks {*}[end_slacks [get_pins $name]]]
}
close $file
puts "Hold delay cells: $index"

# ----------------------------------------------------------------------------
# Hold by threshold
# ----------------------------------------------------------------------------

# Ends still short get the cells of their fast path one threshold up, each
# kept where the end gains and setup keeps the margin.
set raised 0
foreach pin [short_ends $hold_target] {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
  set insts {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
      lappend insts [$block findInst [get_full_name [get_property $point_pin instance]]]
    }
  }
  foreach inst [lreverse $insts] {
    while {[swappable $inst]} {
      set master [$inst getMaster]
      set hold [lindex [end_slacks $pin] 0]
      $inst swapMaster [vt_twin $master]
      if {[lindex [end_slacks $pin] 0] <= $hold || [pin_slack $inst] < $setup_margin} {
        $inst swapMaster $master
        break
      }
      incr raised
    }
    if {[lindex [end_slacks $pin] 0] >= $hold_target} {
      break
    }
  }
}
puts "Hold by threshold: $raised swaps"

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# A data cell moves one threshold up where its setup slack stays above the
# margin at SS. Cells are taken from the most slack down, and each swap is
# timed before the next. The margin is wider than for hold because sign-off
# read the bank's output paths up to 11.6 ps worse than the flow.
set recovery_margin 15.0

proc recover {from margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_$from [[$inst getMaster] getName]] && [swappable $inst]} {
      set slack [pin_slack $inst]
      if {$slack >= $margin} {
        lappend candidates [list $slack $inst]
      }
    }
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst   [lindex $entry 1]
    set master [$inst getMaster]
    $inst swapMaster [vt_twin $master]
    if {[pin_slack $inst] < $margin} {
      $inst swapMaster $master
    } else {
      incr swapped
    }
  }
  puts "Vt recovery from $from: $swapped of [llength $candidates] cells"
}

recover SL $recovery_margin
recover L $recovery_margin

# ----------------------------------------------------------------------------
# Figures and results
# ----------------------------------------------------------------------------

set stage 5_4_eco
source $::env(BANK_FLOW)/summary.tcl

report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/5_4_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/5_4_eco_setup.rpt

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
