# ============================================================================
# summary.tcl : timing, area and clock figures of a bank stage
# ============================================================================

# The caller sets stage, for example 4_cts.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Taps, fill and decaps are left out, as sign-off counts cells. Hold
# buffers are those named hold*.
set cells      0
set cell_area  0.0
set hold_cells 0
set hold_area  0.0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# ----------------------------------------------------------------------------
# Timing at each corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

set lines [list [format "%-14s %s" stage $stage]]
foreach scene [sta::scenes] {
  set corner [$scene name]
  set setup  [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set insertion [mean_clock_arrival clk $corner]
  set skew   -
  with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
  regexp {(-?[0-9.]+)\s+setup skew} $text -> skew
  lappend lines \
    [format "%-14s %8.1f" setup_${corner}_ps $setup] \
    [format "%-14s %8.1f" tns_${corner}_ps $tns] \
    [format "%-14s %8.1f" hold_${corner}_ps $hold] \
    [format "%-14s %8.1f" latency_${corner}_ps $insertion] \
    [format "%-14s %8s"   skew_${corner}_ps $skew]
}

lappend lines \
  [format "%-14s %8d"   cells $cells] \
  [format "%-14s %8.1f" area_um2 $cell_area] \
  [format "%-14s %8d"   hold_buffers $hold_cells] \
  [format "%-14s %8.2f" hold_area_pct [expr {100 * $hold_area / $cell_area}]] \
  [format "%-14s %8.2f" slvt_pct [expr {100.0 * $slvt / $cells}]]

set summary [join $lines \n]
set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $file $summary
close $file
puts $summary
