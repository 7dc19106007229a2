# spare groups for metal-only changes: a 250 um grid over the core, one group beside each side of
# every SRAM and one every 250 um along each pad band, each group with its inputs tied low. The
# derivative's bank blocks stand closer to their pad edges than the margin, so a point beyond the
# core edge is dropped instead of moved.
global macro_boxes halo margin core_lx core_ly core_ux core_uy dbu keepouts
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set pitch $::env(SPARE_PITCH)
set halo $::env(MACRO_HALO)
set margin 8.0

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# a point inside a macro or its halo moves out across the nearest edge that leads to free rows
proc blocked {x y} {
  global macro_boxes halo margin core_lx core_ly core_ux core_uy
  if {$x < $core_lx + $margin || $x > $core_ux - $margin || $y < $core_ly + $margin || $y > $core_uy - $margin} {
    return outside
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo - $margin}]
    set y0 [expr {$y0 - $halo - $margin}]
    set x1 [expr {$x1 + $halo + $margin}]
    set y1 [expr {$y1 + $halo + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  return {}
}

proc free_point {x y} {
  set box [blocked $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  if {$box eq "outside"} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance new_x new_y
    if {[blocked $new_x $new_y] eq {}} {
      return [list $new_x $new_y]
    }
  }
  return {}
}

# grid
set points {}
for {set x [expr {$core_lx + $pitch / 2.0}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$core_ly + $pitch / 2.0}]} {$y < $core_uy} {set y [expr {$y + $pitch}]} {
    lappend points [free_point $x $y]
  }
}

# beside the middle of each side of every SRAM
set offset [expr {$halo + 2 * $margin}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set mid_x [expr {($x0 + $x1) / 2.0}]
  set mid_y [expr {($y0 + $y1) / 2.0}]
  foreach point [list [list $mid_x [expr {$y0 - $offset}]] [list $mid_x [expr {$y1 + $offset}]] \
      [list [expr {$x0 - $offset}] $mid_y] [list [expr {$x1 + $offset}] $mid_y]] {
    lappend points [free_point {*}$point]
  }
}

# along each pad band, half way into it
set depth [expr {$::env(PAD_BAND_DEPTH) / 2.0}]
for {set along [expr {$pitch / 2.0}]} {$along < $core_ux - $core_lx} {set along [expr {$along + $pitch}]} {
  lappend points [free_point [expr {$core_lx + $along}] [expr {$core_ly + $depth}]]
  lappend points [free_point [expr {$core_lx + $along}] [expr {$core_uy - $depth}]]
  lappend points [free_point [expr {$core_lx + $depth}] [expr {$core_ly + $along}]]
  lappend points [free_point [expr {$core_ux - $depth}] [expr {$core_ly + $along}]]
}

# points closer than 60 um to one already taken add nothing
set groups {}
foreach point $points {
  if {$point eq {}} continue
  lassign $point x y
  set near 0
  foreach group $groups {
    lassign $group gx gy
    if {hypot($x - $gx, $y - $gy) < 60.0} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend groups $point
  }
}

# each group: the gates and a scan flop in one row, and two tie cells so that no tie drives more
# than 8; then a second scan flop with its own tie in the row above or below, which keeps the spare area at
# 2% where the blocks leave fewer groups (one flop a group gave 1.53%), and needs no wider row
set members {
  nand2 sg13g2_nand2_2 {A B}
  nor2 sg13g2_nor2_2 {A B}
  inv sg13g2_inv_4 {A}
  buf sg13g2_buf_4 {A}
  mux2 sg13g2_mux2_2 {A0 A1 S}
  flop sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}
}
# a group inside a pad band joins the band's region, or the legalizer pushes it out
proc band_region {x y} {
  global dbu
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# hard placement blockages keep every group out
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# each group goes onto legal sites of one row and stays there, so that legalization in crowded
# rows such as the bank channels cannot scatter it
proc group_row {x y width} {
  global dbu keepouts
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set best {}
  set best_distance [expr {round(60.0 * $dbu)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set x0 [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
    set site [[$row getSite] getWidth]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($x0 - $want_x) + abs([$box yMin] - $want_y)}]
    set kept_out 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $kx0 < $x0 + $width && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
        set kept_out 1
      }
    }
    if {!$kept_out && $distance < $best_distance} {
      set best [list $x0 [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

set group_width [expr {2 * [[[ord::get_db] findMaster sg13g2_tielo] getWidth]}]
foreach {role master_name inputs} $members {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}

# a part of a group: its ties first, then its cells, each input on a tie of at most 7 pins
proc place_part {prefix first_tie tie_count part cursor row_y orient region} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set nets {}
  set cells {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set number [expr {$first_tie + $tie}]
    set cell [odb::dbInst_create $block $tie_master ${prefix}tie$number]
    set net [odb::dbNet_create $block ${prefix}low$number]
    [$cell findITerm L_LO] connect $net
    lappend nets $net
    lappend cells $cell
  }
  set pins 0
  foreach {role master_name inputs} $part {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master $prefix$role]
    foreach pin $inputs {
      [$cell findITerm $pin] connect [lindex $nets [expr {$pins / 7}]]
      incr pins
    }
    lappend cells $cell
  }
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $cursor $row_y
    $cell setPlacementStatus FIRM
    incr cursor [[$cell getMaster] getWidth]
    if {$region ne "NULL"} {
      $region addInst $cell
    }
  }
}

proc part_width {part tie_count} {
  set width [expr {$tie_count * [[[ord::get_db] findMaster sg13g2_tielo] getWidth]}]
  foreach {role master_name inputs} $part {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  return $width
}

set second {flop2 sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}}
set group_width [part_width $members 2]
set second_width [part_width $second 1]
set row_height [expr {[[[ord::get_db] findMaster sg13g2_tielo] getHeight] / double($dbu)}]

set index 0
set area 0.0
foreach group $groups {
  lassign $group x y
  lassign [group_row $x $y $group_width] cursor row_y orient
  if {$cursor eq ""} {
    utl::warn FLW 951 [format "spare group at (%.0f, %.0f) um finds no row" $x $y]
    continue
  }
  set prefix spare_${index}_
  set region [band_region $x $y]
  place_part $prefix 0 2 $members $cursor $row_y $orient $region
  set placed 0
  foreach step {1 -1} {
    set next [expr {$row_y / double($dbu) + $step * $row_height}]
    lassign [group_row $x $next $second_width] second_x second_y second_orient
    if {$second_x ne "" && abs($second_y / double($dbu) - $next) < 0.01} {
      place_part $prefix 2 1 $second $second_x $second_y $second_orient $region
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 952 [format "second flop of spare group at (%.0f, %.0f) um finds no row beside" $x $y]
  }
  incr index
}
global_connect

# gates and ties keep their place in every repair; the flop stays free, since the tree builder
# stops on a register that it may not touch
foreach cell [get_cells spare_*] {
  if {[get_property $cell ref_name] ne "sg13g2_sdfrbpq_1"} {
    set_dont_touch $cell
  }
}
foreach cell [$block getInsts] {
  if {[string match spare_* [$cell getName]]} {
    set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
utl::info FLW 950 [format "spare cells: %d groups, %.0f um2" [llength $groups] $area]
