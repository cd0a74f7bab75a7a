# ============================================================================
# clock_prepare.tcl : SRAM clock buffers, clock wire values
# ============================================================================

# SRAM clock buffers
# The tree builder would put the SRAMs on a separate macro tree, clocked
# well ahead of the registers. A buffer in front of each SRAM clock pin is
# balanced with the registers like any other sink. It is placed at the
# lower end of the pin edge, nearest the registers, and drives the wire up
# to the clock pin at the top corner.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set index 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set foot [expr {double([[$inst getBBox] yMin]) / $dbu + 1.0}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
    -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] \
    -location [list [expr {double($x) / $dbu}] $foot] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
}
detailed_placement

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and M5, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
