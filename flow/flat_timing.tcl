# ============================================================================
# flat_timing.tcl : flat slice timing with its banks, one corner
# ============================================================================

set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

set insertion_max_ps  595.0
set skew_max_ps       100.0
set tap_spread_max_ps 15.0

# A self-test may tighten the tap limit, never widen it
if {[info exists ::env(FLAT_TAP_SPREAD_MAX_PS)]} {
  if {$::env(FLAT_TAP_SPREAD_MAX_PS) > $tap_spread_max_ps} {
    error "flat_timing: a bank tap limit of $::env(FLAT_TAP_SPREAD_MAX_PS) ps is wider than $tap_spread_max_ps ps"
  }
  set tap_spread_max_ps $::env(FLAT_TAP_SPREAD_MAX_PS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The same five families per threshold as the flow reads. FF has a later
# SIMPLE library beside these, which would replace their delays.
if {$corner ni {SS FF}} {
  error "flat_timing: corner $corner, expected SS or FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$family
  }
}

# The SRAMs of both levels have one typical view, read at either corner
foreach ram {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$ram.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

set bank_netlist [expr {[info exists ::env(FLAT_BANK_NETLIST)] ? $::env(FLAT_BANK_NETLIST) : ""}]
set bank_spef    [expr {[info exists ::env(FLAT_BANK_SPEF)] ? $::env(FLAT_BANK_SPEF) : ""}]

read_verilog $::env(FLAT_NETLIST)
if {$bank_netlist ne ""} {
  read_verilog $bank_netlist
}
if {![link_design -hier -no_black_boxes $design]} {
  error "flat_timing: $design does not link, a cell is in no Liberty file"
}

set banks {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq "strand_bank"} {
    lappend banks [get_full_name $instance]
  }
}
if {[llength $banks] && ($bank_netlist eq "" || $bank_spef eq "")} {
  error "flat_timing: $design holds [llength $banks] banks but no bank netlist and SPEF were given"
}
if {![llength $banks] && $bank_spef ne ""} {
  error "flat_timing: a bank SPEF was given but $design holds no bank"
}

read_spef $::env(FLAT_SPEF)
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# A driver without parasitics passes only where its net has no load, as at
# the unused CON output of a full adder.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line] || [llength $bare] >= 20} {
    continue
  }
  set name   [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts [join $bare \n]
  error "flat_timing: loaded nets without parasitics, first [lindex $bare 0]"
}

# Delays are found once here, so that the warnings of the parasitics are
# told apart from those of the SDC.
with_output_to_variable delay_messages {report_checks -unconstrained -group_path_count 1}
foreach line [split $delay_messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    puts $line
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The bank SRAMs get the 10% derate of the bank's constraints here, since
# the top's SDC names only the top's SRAMs. These are set before the SDC so
# that its SRAM derates stand.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set bank_rams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $bank_rams
set_timing_derate -late  -cell_delay 1.10 $bank_rams

# Port budgets count from the mean arrival on the built tree. A name that
# matches nothing is only a warning, so any warning fails the run.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(FLAT_SDC)}
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "flat_timing: $::env(FLAT_SDC) does not read cleanly"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/hold_ends.rpt

# Figures
set lines {}
set failed 0
proc figure {name value limit ok {note ""}} {
  upvar lines lines failed failed
  set result [expr {$ok eq "" ? "-" : ($ok ? "PASS" : "FAIL")}]
  if {$ok ne "" && !$ok} {
    incr failed
  }
  lappend lines [format "%-28s %12s  %-14s %-5s %s" $name $value $limit $result $note]
}

proc short_ends {report} {
  set file [open $report]
  set count [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return "$count ends short[expr {$count >= 1000 ? ", listing full" : ""}]"
}

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
figure setup_wns_ps [format %.1f $setup_wns] "at least 0" [expr {$setup_wns >= 0}]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]] "at least 0" [expr {$setup_wns >= 0}] \
  [short_ends $out/setup_ends.rpt]
figure hold_wns_ps  [format %.1f $hold_wns]  "at least 0" [expr {$hold_wns >= 0}]
figure hold_tns_ps  [format %.1f [sta::total_negative_slack -min]] "at least 0" [expr {$hold_wns >= 0}] \
  [short_ends $out/hold_ends.rpt]

# ----------------------------------------------------------------------------
# Hold across the bank boundary
# ----------------------------------------------------------------------------

# Paths into a bank pass one of its input pins, and paths out of it one of
# its output pins. A bank timed alone is checked at its ports.
proc worst_hold {label args} {
  upvar out out
  with_output_to_variable text {report_checks -path_delay min {*}$args -group_path_count 1 -digits 1}
  set file [open $out/boundary.rpt a]
  puts $file "==== $label\n$text"
  close $file
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

proc data_inputs {objects} {
  set kept {}
  foreach object $objects {
    if {[get_property $object name] ne "clk"} {
      lappend kept $object
    }
  }
  return $kept
}

file delete $out/boundary.rpt
set crossings {}
if {[llength $banks]} {
  foreach bank [lsort $banks] {
    lappend crossings ${bank}_in  [list -through [data_inputs [get_pins $bank/* -filter "direction == input"]]]
    lappend crossings ${bank}_out [list -through [get_pins $bank/* -filter "direction == output"]]
  }
} else {
  lappend crossings ports_in  [list -from [data_inputs [all_inputs]]]
  lappend crossings ports_out [list -to [all_outputs]]
}
foreach {label selection} $crossings {
  set slack [worst_hold $label {*}$selection]
  if {$slack eq ""} {
    figure hold_${label}_ps - "at least 0" 0 "no path found"
  } else {
    figure hold_${label}_ps $slack "at least 0" [expr {$slack >= 0}]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Insertion at a sink is the mean of its early and late arrival, so the 5%
# derates cancel. Flops and SRAM clock pins are held to the same limits.
report_clock_latency -clock clk -digits 1 > $out/clock.rpt
report_clock_skew -clock clk -digits 1 >> $out/clock.rpt
report_clock_skew -hold -clock clk -digits 1 >> $out/clock.rpt

set sinks {}
set rams  0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  lappend sinks [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  set instance [get_property $pin instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    incr rams
  }
}
if {[llength $sinks] == $rams} {
  error "flat_timing: no flop on the rising edge of clk"
}
if {!$rams} {
  error "flat_timing: no SRAM clock pin on the rising edge of clk"
}
set sinks [lsort -real -index 0 $sinks]
set first [lindex $sinks 0]
set last  [lindex $sinks end]
set skew  [expr {[lindex $last 0] - [lindex $first 0]}]
figure insertion_min_ps [format %.1f [lindex $first 0]] - "" [lindex $first 1]
figure insertion_max_ps [format %.1f [lindex $last 0]] "at most [format %g $insertion_max_ps]" \
  [expr {[lindex $last 0] <= $insertion_max_ps}] [lindex $last 1]
figure skew_ps [format %.1f $skew] "at most [format %g $skew_max_ps]" [expr {$skew <= $skew_max_ps}] \
  "[llength $sinks] sinks, $rams of them SRAM clock pins"

# ----------------------------------------------------------------------------
# Bank taps
# ----------------------------------------------------------------------------

# Late arrivals of the rising edge, as the H-tree script reads them on the
# tree's estimate, so that its report and this one compare. The limit holds
# at SS alone.
if {[llength $banks] && $corner eq "SS"} {
  set taps {}
  foreach bank [lsort $banks] {
    set pin [get_pins $bank/clk]
    lappend taps [list $bank/clk [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set late   [lsort -real [lmap tap $taps { lindex $tap 2 }]]
  set spread [expr {[lindex $late end] - [lindex $late 0]}]

  set file [open $out/bank_taps.rpt w]
  puts $file "$design $corner [file tail $::env(FLAT_SDC)] [file tail $::env(FLAT_SPEF)]"
  puts $file [format "%-14s %12s %12s" pin "early (ps)" "late (ps)"]
  foreach tap $taps {
    puts $file [format "%-14s %12.1f %12.1f" {*}$tap]
  }
  puts $file [format "%-14s %25.1f   limit %g" spread $spread $tap_spread_max_ps]
  close $file

  figure bank_tap_spread_ps [format %.1f $spread] "at most [format %g $tap_spread_max_ps]" \
    [expr {$spread <= $tap_spread_max_ps}] \
    "late [format %.1f [lindex $late 0]] to [format %.1f [lindex $late end]] at [llength $taps] bank clk pins"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set header [format "%-28s %12s  %-14s %-5s %s" figure value limit result note]
set summary [join [concat [list "$design $corner [file tail $::env(FLAT_SDC)]" $header] $lines] \n]
set file [open $out/summary.txt w]
puts $file $summary
close $file
puts $summary
puts "flat_timing: $failed figures fail"
exit [expr {$failed ? 1 : 0}]
