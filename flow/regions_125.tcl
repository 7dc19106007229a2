# the 125 MHz speed grade: release 1.0's pad bands, and each SRAM's read capture registers held in
# a strip along the macro's pin edge, so that the read path from A_DOUT, which leaves about 0.67 ns
# at 8.0 ns for a 512x32 bank, takes no wire across a neighbouring macro. The strip starts a halo
# from the macro and is CAPTURE_DEPTH deep; where it lies in a bank block's channel, the channel's
# soft blockage is removed.
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(CAPTURE_DEPTH) * $dbu)}]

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
    R0 { set strip [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]] }
    R270 { set strip [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1] }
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
