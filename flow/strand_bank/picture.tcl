# ============================================================================
# picture.tcl : image of a placed or routed bank DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Cells and macros, with signal and clock wires if asked, without supply
# straps and blockages
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
save_image -width 640 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Blockages/Placement false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  $::env(IMAGE)
