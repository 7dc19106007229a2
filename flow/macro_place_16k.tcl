lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set channel $::env(BANK_CHANNEL)
set gap $::env(BANK_GAP)
set pad_inset $::env(BANK_PAD_INSET)
set side_inset $::env(BANK_SIDE_INSET)
set band $::env(PAD_BAND_DEPTH)
set strip $::env(CAPTURE_DEPTH)

proc macro_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "macro $name is missing from the netlist"
  }
  return $inst
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc keep_clear {reason x0 y0 x1 y1} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  utl::info FLW 903 [format "no cells %s: %.1f %.1f %.1f %.1f" $reason $x0 $y0 $x1 $y1]
}

# channel 0: banks R0 in a 2 x 2 block at the northwest, pins facing south
set banks0 {}
foreach bank {0 1 2 3} {
  lappend banks0 [macro_inst u_core.u_ch0.u_buf.u_bank$bank.u_mem]
}
set bank_w [macro_width [lindex $banks0 0]]
set bank_h [macro_height [lindex $banks0 0]]
set block0_x [expr {$core_lx + $side_inset}]
set block0_top [expr {$core_uy - $pad_inset}]
set upper_y [expr {$block0_top - $bank_h}]
set lower_y [expr {$upper_y - $channel - $bank_h}]
set right_x [expr {$block0_x + $bank_w + $gap}]
set block0_east [expr {$right_x + $bank_w}]
put [lindex $banks0 0] $block0_x $upper_y R0
put [lindex $banks0 1] $right_x $upper_y R0
put [lindex $banks0 2] $block0_x $lower_y R0
put [lindex $banks0 3] $right_x $lower_y R0

# Rows between a block's halo and its pad edge would hold a few cells cut off from the core, so
# that strip is kept for the wires along it. The upper banks' wires leave the block through the
# gap between its columns, and cells packed at the gap's mouth, between the lower banks' capture
# strips, overflowed the global route there.
keep_clear "between block and pads" [expr {$block0_x - $halo}] [expr {$block0_top + $halo}] \
  [expr {$block0_east + $halo}] $core_uy
keep_clear "at the mouth of the gap" [expr {$right_x - $gap}] [expr {$lower_y - $halo - $strip}] $right_x $lower_y

# channel 1: banks R270 in a 2 x 2 block at the southeast, pins facing west
set banks1 {}
foreach bank {0 1 2 3} {
  lappend banks1 [macro_inst u_core.u_ch1.u_buf.u_bank$bank.u_mem]
}
set block1_east [expr {$core_ux - $pad_inset}]
set block1_y [expr {$core_ly + $side_inset}]
set east_x [expr {$block1_east - $bank_h}]
set west_x [expr {$east_x - $channel - $bank_h}]
set upper1_y [expr {$block1_y + $bank_w + $gap}]
set block1_top [expr {$upper1_y + $bank_w}]
put [lindex $banks1 0] $east_x $upper1_y R270
put [lindex $banks1 1] $east_x $block1_y R270
put [lindex $banks1 2] $west_x $upper1_y R270
put [lindex $banks1 3] $west_x $block1_y R270
keep_clear "between block and pads" [expr {$block1_east + $halo}] [expr {$block1_y - $halo}] \
  $core_ux [expr {$block1_top + $halo}]
keep_clear "at the mouth of the gap" [expr {$west_x - $halo - $strip}] [expr {$upper1_y - $gap}] $west_x $upper1_y

# microcode SRAMs in the northeast square, inside the two flash bands: channel 1's along the east
# band with its top at the north band, channel 0's along the north band west of channel 1's
# capture strip
set ucode0 [macro_inst u_core.u_ch0.u_seq.u_ucode.u_mem]
set ucode1 [macro_inst u_core.u_ch1.u_seq.u_ucode.u_mem]
set ucode_w [macro_width $ucode0]
set ucode_h [macro_height $ucode0]
set ucode_top [expr {$core_uy - $band - $halo}]
set ucode1_x [expr {$core_ux - $band - $halo - $ucode_h}]
put $ucode1 $ucode1_x [expr {$ucode_top - $ucode_w}] R270
put $ucode0 [expr {$ucode1_x - $strip - 2 * $halo - $ucode_w}] [expr {$ucode_top - $ucode_h}] R0

foreach inst [concat $banks0 $banks1 [list $ucode0 $ucode1]] {
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
}
utl::info FLW 904 [format "corridor between the blocks' near corners: %.1f x %.1f um" \
  [expr {$west_x - $block0_east}] [expr {$lower_y - $block1_top}]]
