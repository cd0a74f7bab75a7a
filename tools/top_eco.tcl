# ============================================================================
# top_eco.tcl : setup, hold, slew and capacitance repair on the routed top
# ============================================================================

# The top's global routes are taken without repair (flow/strand_slice/route.mk),
# so what they leave is mended here on extracted wires. repair_routed_timing
# repairs in rounds, routes and extracts again after each, first routes late
# long nets again on faster layers, and takes back a round that loses.

# ----------------------------------------------------------------------------
# Design and parasitics at both corners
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
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_WORK)/routed.spef
read_spef -corner slow $::env(ECO_WORK)/routed.spef
read_spef -corner fast $::env(ECO_WORK)/routed.spef

# The flow's budgets: port budgets from the built tree and scan_en free.
# The HB delay cells stay barred, as the platform bars them: freed, they
# served the slew repair too and were strung along the long buses (run
# top-e1).
source $::env(DESIGN_FLOW)/clock_budgets.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc figures {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" $label \
          [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
          [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] / 1000.0}] \
          [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
figures Routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make way for new cells and are laid again at the end.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    lappend fillers [$master getName]
    odb::dbInst_destroy $inst
  }
}
set fillers [lsort -unique $fillers]

# -more_rounds adds rounds on top of ECO_ROUNDS while they gain, and
# -all_gains routes a round for any gain. With the three rounds alone the
# repair ended where the routes began (-157.5 ps, run top-s8), since a round
# had to close timing or gain 0.2% of the period; with both it took setup
# to -72.6 ps and the slew misses from 779 to 519 in 15 rounds (run top-t6).
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds -all_gains -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]

filler_placement $fillers
global_connect

# The repair leaves its working parasitics in the session; the figures are
# read on a fresh extraction.
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_WORK)/repaired.spef
read_spef -corner slow $::env(ECO_WORK)/repaired.spef
read_spef -corner fast $::env(ECO_WORK)/repaired.spef
figures Repaired

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)

set summary [open $::env(REPORTS_DIR)/5_4_eco_summary.txt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "%-14s %10.1f" setup_slow_ps [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "%-14s %10.1f" tns_slow_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $summary [format "%-14s %10.1f" hold_fast_ps [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $summary [format "%-14s %10d" slew_misses [sta::max_slew_violation_count]]
puts $summary [format "%-14s %10d" cap_misses [sta::max_capacitance_violation_count]]
close $summary
