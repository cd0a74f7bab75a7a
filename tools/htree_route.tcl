# ============================================================================
# htree_route.tcl : clock nets' routing layers and lengths
# ============================================================================

# The global router took the trunk down to M2 and M4 in the spine, where
# the buses fill M6, and the bank taps came 86 ps apart on the global
# routes against 3.8 ps on the tree's estimate (run top-sp1). Each H-tree
# net keeps to M6 and M7 within a fifth over its half-perimeter, which
# also routes these nets first, and the two bank tap nets are matched.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set nets [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]] && ![string match *_tap [$net getName]] || [string match htree_*_bank_tap [$net getName]]} {
    lappend nets $net
  }
}
foreach net $nets {
  set length [expr {1.2 * [half_perimeter $net] + 5.0}]
  set_net_routing -layers M6-M7 -max_length $length [$net getName]
}
set_net_routing -match_length 2.0 {htree_west_bank_tap htree_east_bank_tap}
puts "htree_route: [llength $nets] H-tree nets kept to M6 and M7"

# The trees below the taps reach the registers' pins, so the router took
# their nets on the signal layers, and in the spine's west part, where the
# ingress fills M2 to M4, their routes took 270 to 550 ps below the taps on
# the global routes (run top-sp7). They keep to M5 to M7 as well, dropping
# to the pins.
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match htree_* [$net getName]] && [$net getName] ne "clk"} {
    set_net_routing -layers M5-M7 [$net getName]
    incr tree_nets
  }
}
puts "htree_route: $tree_nets tree nets kept to M5 to M7"
