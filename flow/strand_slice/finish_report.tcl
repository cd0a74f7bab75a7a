# ============================================================================
# finish_report.tcl : final figures on extracted wires, both corners
# ============================================================================

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. Each corner reads it here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

source $::env(DESIGN_DIR)/clock_budgets.tcl

set stage 6_final
source $::env(DESIGN_DIR)/summary.tcl
