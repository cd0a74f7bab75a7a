# ============================================================================
# macros.tcl : bank SRAM columns, two tiers of facing pairs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set data_master  [[ord::get_db] findMaster fakeram_256x128]
set data_width   [expr {double([$data_master getWidth]) / $dbu}]
set data_height  [expr {double([$data_master getHeight]) / $dbu}]
set check_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Five pairs across the die, data words 0 and 1, check bytes, words 2 and 3.
# The left SRAM of a pair is mirrored so that both face the channel between
# them. Sub-banks 0 and 1 are in the lower tier and 2 and 3 in the upper.
set pair_pitch [expr {$die_width / 5}]
set upper_tier [expr {$die_height - $data_height}]

# Stacked SRAMs stand two M4 pitches apart. The lowest read pin (rd_out[0])
# lies 0.048 um above the SRAM's edge, and abutted, the SRAM below blocks M4
# right up to it, where 0.072 um of wide-metal spacing is needed. One pitch
# clears the pin but leaves the two blockages too close to each other. Whole
# pitches keep the pins of both tiers on the M4 tracks.
set stack_gap  0.096
set lower_tier [expr {$upper_tier - $data_height - $stack_gap}]

proc place_sram {inst pair sub_bank y pitch width} {
  if {$sub_bank % 2 == 0} {
    set x           [expr {$pair * $pitch}]
    set orientation MY
  } else {
    set x           [expr {($pair + 1) * $pitch - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Instance names keep the backslashes of escaped Verilog names.
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {g_subbank\\?\[(\d)\\?\].*g_data\\?\[(\d)\\?\]} $name -> sub_bank word
      set pair [lindex {0 1 3 4} $word]
      set tier [expr {$sub_bank < 2 ? $lower_tier : $upper_tier}]
      place_sram $inst $pair $sub_bank $tier $pair_pitch $data_width
    }
    fakeram_256x64 {
      # All four check SRAMs stack in the lower tier of the middle pair.
      # The upper tier above them stays empty.
      regexp {g_subbank\\?\[(\d)\\?\]} $name -> sub_bank
      set y [expr {$lower_tier + ($sub_bank < 2 ? 0 : $check_height + $stack_gap)}]
      place_sram $inst 2 $sub_bank $y $pair_pitch $data_width
    }
  }
}
