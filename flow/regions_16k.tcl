# The derivative's bank blocks stand 30 um from their pad edges, so the north band, which holds
# channel 0's boundary cells, runs east of channel 0's block, and the east band, channel 1's, runs
# north of channel 1's block. The west and south bands are release 1.0's. Each SRAM's read capture
# registers are held in a strip along its pin edge, as for the 125 MHz grade.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set depth $::env(PAD_BAND_DEPTH)
set halo $::env(MACRO_HALO)

proc bank_block {channel} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach bank {0 1 2 3} {
    set box [[[ord::get_db_block] findInst u_core.u_ch$channel.u_buf.u_bank$bank.u_mem] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lmap v [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]] {expr {$v / double($dbu)}}
}

# boundary cells run clockwise from the southwest corner: 22 on the west, 27 on the north,
# 27 on the east and 9 on the south
set bsr_first {west 0 north 22 east 49 south 76}
set bsr_last {west 21 north 48 east 75 south 84}

set block0 [bank_block 0]
set block1 [bank_block 1]
set bands [dict create \
  west [list $core_lx $core_ly [expr {$core_lx + $depth}] $core_uy] \
  north [list [expr {[lindex $block0 2] + $halo}] [expr {$core_uy - $depth}] $core_ux $core_uy] \
  east [list [expr {$core_ux - $depth}] [expr {[lindex $block1 3] + $halo}] $core_ux $core_uy] \
  south [list $core_lx $core_ly $core_ux [expr {$core_ly + $depth}]]]

set units [dict create \
  west {u_core.u_host_rx.* u_core.u_host_tx.*} \
  north [expr {[info exists ::env(NORTH_BAND_UNITS)] ? $::env(NORTH_BAND_UNITS) : {}}] \
  east [expr {[info exists ::env(EAST_BAND_UNITS)] ? $::env(EAST_BAND_UNITS) : {}}] \
  south {u_tap.* u_reset_tap.*}]

dict for {side box} $bands {
  set region [odb::dbRegion_create $block band_$side]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set member 0
    foreach pattern [dict get $units $side] {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {[regexp {^u_bsr\.(?:chain|g_cell)\[([0-9]+)\]} $name -> index]} {
      set member [expr {$index >= [dict get $bsr_first $side] && $index <= [dict get $bsr_last $side]}]
    }
    if {$member} {
      $region addInst $inst
      incr count
    }
  }
  utl::info FLW 930 [format "pad band %s: %d cells in %.1f %.1f %.1f %.1f" $side $count {*}$box]
}

# capture strips: one halo from the pin edge, CAPTURE_DEPTH deep
set halo_dbu [expr {round($halo * $dbu)}]
set strip_depth [expr {round($::env(CAPTURE_DEPTH) * $dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set base [string range $name 0 end-[string length .u_mem]]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  # the pins lie on the master's bottom edge: south of the macro at R0, west of it at R270
  switch [$inst getOrient] {
    R0 { set strip [list $x0 [expr {$y0 - $halo_dbu - $strip_depth}] $x1 [expr {$y0 - $halo_dbu}]] }
    R270 { set strip [list [expr {$x0 - $halo_dbu - $strip_depth}] $y0 [expr {$x0 - $halo_dbu}] $y1] }
    default { utl::error FLW 931 "$name: no capture strip for orientation [$inst getOrient]" }
  }
  set region [odb::dbRegion_create $block capture_[string map {. _} $base]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  set count 0
  foreach cell [$block getInsts] {
    set cell_name [string map {\\ {}} [$cell getName]]
    if {[regexp "^[string map {. \\.} $base]\\.dout_q\\\[\[0-9\]+\\\]\\\$_DFF_P_\$" $cell_name]} {
      $region addInst $cell
      incr count
    }
  }
  if {$count != 32} {
    utl::error FLW 932 "$name: $count capture registers, not 32"
  }
  lappend strips $strip
  utl::info FLW 933 "capture strip of $name: $count registers in [format {%.1f %.1f %.1f %.1f} {*}[lmap v $strip {expr {$v / double($dbu)}}]]"
}

# soft blockages under a strip
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach strip $strips {
    if {[overlaps $area $strip]} {
      odb::dbBlockage_destroy $blockage
      utl::info FLW 934 "soft blockage [format {%.1f %.1f %.1f %.1f} {*}[lmap v $area {expr {$v / double($dbu)}}]] removed under a capture strip"
      break
    }
  }
}

source [file join [file dirname [info script]] io_registers.tcl]
