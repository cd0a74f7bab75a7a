# ============================================================================
# clock_hold_cells.tcl : HB delay cells free for hold repair
# ============================================================================

# The platform bars every *xp* cell, which includes the HB delay cells, and
# hold repair then needs about twice the cells and area in buffers. The bar
# is expanded cell by cell without the HB cells and written back to
# DONT_USE_CELLS, where the stage's later set_dont_use reads it.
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
