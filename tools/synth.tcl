# ============================================================================
# synth.tcl : gatesyn synthesis of a slice partition
# ============================================================================

set design  $::env(DESIGN)
set out     $::env(SYNTH_OUT)
set lib_dir $::env(LIB_DIR)

file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so it sets the units and gives the flops and tie cells.
# The macros come last because their Liberty is in ns and pF.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib [concat $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Small cells barred as in the layout flow. Scan flops and clock gates are
# put in by the layout flow and the RTL only. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $design -ignore_assertions {*}$rtl_options {*}$::env(RTL_FILES)

# Registers stay one for one with the RTL and keep its polarity, so that the
# sign-off structure check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC)

# An always-enabled gate would be folded away without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

report_results              > $out/synth_results.txt
report_estimate             > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_cell_usage -flat     > $out/synth_cells.txt
write_netlist $out/synth.v

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# The SLVT share of all cells must stay under 35%.
array set count {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    incr count($vt)
    incr total
  }
}

set report [open $out/synth_vt.txt w]
foreach vt {R L SL} {
  puts $report [format "%-4s %7d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
close $report

if {$count(SL) >= 0.35 * $total} {
  puts stderr "Error: SLVT cells are [format %.1f [expr {100.0 * $count(SL) / $total}]]% of the netlist, 35% allowed"
  exit 1
}
