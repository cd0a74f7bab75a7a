# ============================================================================
# strand_bank.func.sdc : data bank constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Shift is off in this mode. The shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Top-to-bank interface
# ----------------------------------------------------------------------------

# Every input ends at the input register and every output starts at the
# output register. Of the 889 ps transfer the bank keeps 222 ps and the top
# level 667 ps, the same at all four instances.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 667 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min   0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 667 [all_outputs]
set_output_delay {*}$outside -min   0 [all_outputs]
