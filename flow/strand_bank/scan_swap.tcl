# ============================================================================
# scan_swap.tcl : swap every flop for its scan twin
# ============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Flop swap
# DFFHQNx1 to x3 have the scan twins SDFHx1 to x3, with SE and SI added.
# The database swaps masters only between equal pin sets, so each flop is
# recreated under the same name. SI stays open until the chains are
# stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# Flops left unswapped
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join $left {, }]"
}
puts "Scan swap: $swapped flops"
