# ============================================================================
# ir_spread.tcl : static drop of one rail of the slice, each bank's current
#                 spread along its supply straps
# ============================================================================

# Inputs from the environment:
#   IR_DIR    folder of scripts/ir_spread.py inputs, and of the results
#   IR_LEFS   technology LEF first, then the cells' and SRAMs' LEFs
#   IR_DEF    the top's final DEF
#   IR_RC     the platform's layer RC script (per micron and per cut)
#   IR_NET    VDD or VSS
#   IR_VOLTS  the supply in volts
set dir $::env(IR_DIR)
set net_name $::env(IR_NET)

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
# The bank's abstract with its supply rectangles cut into pieces
read_lef $dir/strand_bank.lef
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The platform gives each metal in kilo-ohms per micron at its minimum
# width and each cut in kilo-ohms. The solver wants ohms per square and per
# cut. A layer that the platform leaves out (M8, M9, V9) takes the value of
# the one below it.
set rc_file [open $::env(IR_RC)]
set per_um {}
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind layer value]} {
    dict set per_um $layer [expr {double($value)}]
  }
}
close $rc_file
if {[dict size $per_um] == 0} {
  error "ir_spread: no layer resistance in $::env(IR_RC)"
}

set last_metal ""
set last_cut ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    if {[dict exists $per_um $name]} {
      set ohms [expr {[dict get $per_um $name] * 1000.0 * [$layer getWidth] / double($dbu)}]
    } elseif {$last_metal ne ""} {
      set ohms $last_metal
    } else {
      continue
    }
    set last_metal $ohms
  } elseif {$type eq "CUT"} {
    if {[dict exists $per_um $name]} {
      set ohms [expr {[dict get $per_um $name] * 1000.0}]
    } elseif {$last_cut ne ""} {
      set ohms $last_cut
    } else {
      continue
    }
    set last_cut $ohms
  } else {
    continue
  }
  $layer setResistance $ohms
  puts [format "ir_spread: %-4s %.3f ohm" $name $ohms]
}

# ----------------------------------------------------------------------------
# Powers and analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

source $dir/powers.tcl
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists ::ir_watts($name)]} {
    psm::set_inst_power $inst [sta::cmd_scene] $::ir_watts($name)
    incr powered
  }
}
if {$powered != [array size ::ir_watts]} {
  error "ir_spread: $powered of [array size ::ir_watts] powered instances found in the layout"
}
puts "ir_spread: $powered instances powered"

analyze_power_grid -net $net_name -vsrc $dir/$net_name.vsrc \
  -voltage_file $dir/$net_name.voltage.csv -enable_em -em_outfile $dir/$net_name.current.csv
puts "ir_spread: finished $net_name"
