# ============================================================================
# clock_prepare.tcl : fence off, SRAM clock buffers, H-tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Egress fence
# ----------------------------------------------------------------------------

# The fence is removed and its cells stay in place. From here on the
# detailed placer would push every new tree and repair buffer out of the
# east column.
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

# The tree builder would put the SRAMs on a separate macro tree, clocked
# well ahead of the registers. A buffer at the lower end of each tag and
# age SRAM's pin edge is balanced with the registers like any other sink.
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
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate whose registers span more than gate_segment in y is cloned once
# per segment, with CLK, ENA and SE on the same nets, and each clone is
# placed at the centre of its registers. Each egress queue entry is one
# clock gate over 560 registers that run the full height of the east
# column, and the ingress slots' gates reach over 200 um. The tree below
# such a gate took 300 ps (run top-f1), against about 190 ps for the free
# registers.
set gate_segment 100.0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set sinks [lsort -real -index 2 $sinks]
  set span  [expr {double([lindex $sinks end 2] - [lindex $sinks 0 2]) / $dbu}]
  set parts [expr {int(ceil($span / $gate_segment))}]
  if {$parts < 2} {
    continue
  }
  set per_part [expr {int(ceil(double([llength $sinks]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
    if {![llength $group]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$part"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$part"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}
puts "clock_prepare: $clones clock gate clones"
detailed_placement

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

source $::env(DESIGN_DIR)/clock_htree.tcl

# The platform estimates clock wires at 51 ohm/um, but the trees below the
# taps are routed on M4 and M5, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Signal wires as at placement
set_wire_rc -signal -layers {M6 M7}
