# ============================================================================
# clock_prepare.tcl : fence off, SRAM clock buffers, H-tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Egress fence
# ----------------------------------------------------------------------------

# The fence served global placement. From here on the detailed placer
# would push every new tree and repair buffer out of the east column, so
# the fence is taken away and its cells stay where they are.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Each tag and age SRAM gets a buffer of its own at
# the lower end of its pin edge, which the builder balances with the
# registers like any other sink.
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "strand_bank"} {
    continue
  }
  # The age SRAMs have a read and a write clock pin, and one buffer takes
  # both.
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend names [[$iterm getMTerm] getName]
      set clock_pin $iterm
    }
  }
  if {![llength $names]} {
    error "clock_prepare: [$inst getName] has no pin on clk"
  }
  lassign [$clock_pin getAvgXY] found x y
  set box  [$inst getBBox]
  set foot [expr {double([$box yMin]) / $dbu + 1.0}]
  set pins [lmap name $names { get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name" }]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [concat {*}$pins] \
    -location [list [expr {double($x) / $dbu}] $foot] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
}
puts "clock_prepare: $index SRAM clock buffers"
detailed_placement

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

source $::env(DESIGN_DIR)/clock_htree.tcl

# The platform estimates clock wires at 51 ohm/um. The trees below the
# taps are routed on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

# Signal wires as at placement
set_wire_rc -signal -layers {M6 M7}
