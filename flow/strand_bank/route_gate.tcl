# ============================================================================
# route_gate.tcl : hold touch-up, figures, gate to detailed routing
# ============================================================================

# ----------------------------------------------------------------------------
# Hold left short
# ----------------------------------------------------------------------------

# The repair takes a hold fix back where it costs setup elsewhere on the
# same net, which leaves ends short of hold with setup to spare. Each gets
# a delay cell at its data pin, costing 22 to 30 ps of setup on that end
# alone, and a second round catches ends that need two. Hold reads about
# 4 ps lower once routed, so these ends aim 5 ps past the repair's margin.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
set index 0
for {set round 0} {$round < 2} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 400 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    set pin   [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
    if {$setup > 30} {
      lappend short $pin
    }
  }

  global_route -start_incremental
  foreach pin $short {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name hold_pin_$index -net_name hold_pin_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "Hold left short: $index delay cells"

# ----------------------------------------------------------------------------
# Figures and gate
# ----------------------------------------------------------------------------

# Overflow stops the global router itself, so only setup at the slow
# corner is checked here.
set stage 5_1_grt
source $::env(BANK_FLOW)/summary.tcl

set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$worst < $::env(BANK_ROUTE_START_WNS)} {
  error [format "setup misses by %.1f ps at global route, more than the %s ps that detailed routing may start from" \
           $worst $::env(BANK_ROUTE_START_WNS)]
}
