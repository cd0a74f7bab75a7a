# ============================================================================
# clock_hold_cells.tcl : HB delay cells free for hold repair
# ============================================================================

# The platform bars every *xp* cell, and with them the HB delay cells. Hold
# repair then builds its delays from buffers, with about twice the cells.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "*xp*_ASAP7*"} {
    lappend barred $pattern
    continue
  }
  foreach cell [get_lib_cells */$pattern] {
    if {![string match HB* [get_name $cell]]} {
      lappend barred [get_name $cell]
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use [get_lib_cells */HB*]
