# ============================================================================
# pdn.tcl : slice power grid from M1 rails to bumps
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 reaches only the columns, the channels and the SRAMs, since the banks
# block M1 to M5.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
# The SRAMs' grids and halos end at x = 34.25 um, and cut the strap at
# 33.9 um beside them, so the rows east of the SRAMs began 10.4 um from their
# nearest strap. With each bank's current spread along its straps, their
# first cells dropped 2.40% on VDD and 2.29% on VSS (run top-ir2). One pair
# more runs the whole height just east of the halos.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 34.5 \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4

# Bump mesh
# M8 and M9 carry no signal, so both rails alternate every 4 um on them,
# 1.8 um wide, under the deck's limit of 2 um. With bumps every 40 um,
# staggered by 20 um, every fifth strap of a rail lies under a row of its
# bumps. One strap of each rail every 40 um dropped 20 mV in the mesh alone
# in the west column, whose SRAMs draw two thirds of the top's power.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen packs V6 and V8 arrays tighter than the rule deck allows, so the
# cut pitch is set by hand on those two.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The banks bring their supply up on M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells strand_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M6}

# Each SRAM gets dedicated M5, M6 and M7 straps joined to the mesh above.
# The core grid's M5 straps, 10.8 um apart, met the M4 rails of an age SRAM
# only once, and its 8 mW ran through that one strap and dropped 19% (run
# top-so1). The age SRAMs draw as much as a tag SRAM on a quarter of the
# area, so their straps are twice as dense. There is no halo in y, so the
# rows next to an SRAM keep the core grid's straps down to its edge.
define_pdn_grid -name tag_rams -voltage_domains CORE -macro \
  -cells fakeram7_256x256 -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid tag_rams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid tag_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid tag_rams -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid tag_rams -layers {M4 M5}
add_pdn_connect -grid tag_rams -layers {M5 M6}
add_pdn_connect -grid tag_rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tag_rams -layers {M7 M8}

define_pdn_grid -name age_rams -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid age_rams -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid age_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid age_rams -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid age_rams -layers {M4 M5}
add_pdn_connect -grid age_rams -layers {M5 M6}
add_pdn_connect -grid age_rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid age_rams -layers {M7 M8}
