# ============================================================================
# strand_slice.shift.sdc : scan shift constraints of the slice top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 10 ns.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag and age SRAMs have a typical view only, so their cell delays get
# 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# West edge (clk)
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports -filter "direction == input"  in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]

set_input_delay  {*}$core_clock -max 4000 $ingress_inputs
set_input_delay  {*}$core_clock -min    0 $ingress_inputs
set_output_delay {*}$core_clock -max 4000 $ingress_outputs
set_output_delay {*}$core_clock -min    0 $ingress_outputs

# ----------------------------------------------------------------------------
# East edge (clk)
# ----------------------------------------------------------------------------

set egress_inputs  [get_ports -filter "direction == input"  out_*]
set egress_outputs [get_ports -filter "direction == output" out_*]

set_input_delay  {*}$core_clock -max 4000 $egress_inputs
set_input_delay  {*}$core_clock -min    0 $egress_inputs
set_output_delay {*}$core_clock -max 4000 $egress_outputs
set_output_delay {*}$core_clock -min    0 $egress_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
for {set chain 0} {$chain <= 20} {incr chain} {
  set clock [expr {$chain < 20 ? $core_clock : $ring_clock}]
  set_input_delay  {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min    0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min    0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_clock -min    0 [get_ports scan_en]
set_input_delay  {*}$ring_clock -max 4000 [get_ports scan_en] -add_delay
set_input_delay  {*}$ring_clock -min    0 [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous to both clocks. Each meets only the
# first stage of a two-flop synchronizer, so the path is bounded to the
# functional core period of 889 ps and has no hold check.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ring crossings
# ----------------------------------------------------------------------------

# The request reaches the CSR through a synchronizer, and the ring node holds
# the write flag, register and write data steady while the request is high.
# Each path is bounded to the functional core period and has no hold check.
set ring_to_core [get_pins {u_csr.u_request_sync.sync_meta*/D u_csr.held_write*/D u_csr.held_register*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# The acknowledge and the core reset state reach the ring node through
# synchronizers, and the CSR holds the read data and the no-register flag
# steady while the acknowledge is high. Each path is bounded to the
# functional core period and has no hold check.
set core_to_ring [get_pins {u_ring_node.u_acknowledge_sync.sync_meta*/D u_ring_node.u_core_reset_sync.sync_meta*/D u_ring_node.response_data*/D u_ring_node.response_status*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
