# ============================================================================
# rows.tcl : closed area over the check SRAMs, starting utilization
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Closed area
# ----------------------------------------------------------------------------

# The upper tier above the check SRAMs takes no cells. Left open, it drew the
# decoders of all four columns into the middle of the bank. Its rows and taps
# go, from the first whole row up, and a blockage keeps the placer out.
set pair_pitch [expr {[$die dx] / 5}]
set left       [expr {2 * $pair_pitch}]
set right      [expr {3 * $pair_pitch}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_base  [expr {[$die yMax] - [[[ord::get_db] findMaster fakeram_256x128] getHeight]}]
set bottom     [expr {int(ceil(double($sram_base) / $row_height)) * $row_height}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match TAPCELL* [[$inst getMaster] getName]] && $x >= $left && $x < $right && $y >= $bottom} {
    odb::dbInst_destroy $inst
  }
}
odb::dbBlockage_create $block $left $bottom $right [$die yMax]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells with their scan flops, taps and macros over the core, as sign-off
# counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "Starting utilization: %.2f%% of %.0f um2" $utilization \
        [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

# The outline is derived for 52%. Outside 50 to 54% it needs deriving anew.
if {$utilization < 50 || $utilization > 54} {
  error "starting utilization [format %.2f $utilization]% is off the 52% that the outline is sized for"
}
