# ============================================================================
# place_gate.tcl : placed design held to constraints, macros, supplies
# ============================================================================

read_db $::env(GATE_DB)
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}

# Constraints
# Unmatched names and unconstrained endpoints are only warnings here, so
# the make rule that runs this script fails on them.
read_sdc $::env(GATE_SDC)
check_setup -verbose

# Macros
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
puts "macros: [expr {[llength $boxes] / 2}] placed legally"

# Supply connections
check_power_grid -net VDD
check_power_grid -net VSS
