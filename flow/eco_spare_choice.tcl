# Chooses revision 2's two spare groups on the start database. Group A gives the mux2 of
# STATUS[18]; group B gives the mux2 of STATUS[19], the inv and nand2 of ID bit 1 and the tie-low
# of ID bit 0. Groups, used cells and distances are counted as the spare check counts them
# (scripts/spare_cells.tcl), so that the pair chosen is the one that leaves the smallest largest
# distance from a cell to a complete unused group. Among pairs within SPARE_DISTANCE, the one
# nearest the edited logic is taken. REV2_SPARE_CANDIDATES limits the groups that may be taken.

proc spare_box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

# the three nearest groups of a point, as {distance group} pairs
proc spare_nearest {x y boxes skip} {
  set near {}
  dict for {group box} $boxes {
    if {$group eq $skip} continue
    lappend near [list [spare_box_distance $x $y $box] $group]
  }
  return [lrange [lsort -real -index 0 $near] 0 2]
}

proc spare_first_outside {near taken} {
  foreach pair $near {
    if {[lindex $pair 1] ni $taken} {
      return [lindex $pair 0]
    }
  }
  return Inf
}

proc choose_spare_groups {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set link 25.0
  set limit 250.0
  set physical {sg13g2_fill_* sg13g2_decap_*}
  set kinds {sg13g2_nand2_* sg13g2_nor2_* sg13g2_inv_* sg13g2_buf_* sg13g2_mux2_* sg13g2_sdf*}

  # cells and spares
  set cells {}
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![$inst isPlaced]} continue
    set skip 0
    foreach pattern $physical {
      if {[string match $pattern [$master getName]]} {
        set skip 1
      }
    }
    if {$skip} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list $x $y [$inst getName] [$master getName]]
    } else {
      lappend cells [list $x $y]
    }
  }

  # groups: spares linked within 25 um, named by their members' number
  set count [llength $spares]
  for {set i 0} {$i < $count} {incr i} {
    set root($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $spares $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $spares $j] xj yj
      if {abs($xi - $xj) <= $link && abs($yi - $yj) <= $link} {
        set a $i
        while {$root($a) != $a} { set a $root($a) }
        set b $j
        while {$root($b) != $b} { set b $root($b) }
        set root($b) $a
      }
    }
  }
  set boxes {}
  set masters {}
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set r $i
    while {$root($r) != $r} { set r $root($r) }
    lassign [lindex $spares $i] x y name master
    regexp {^(spare_[0-9]+)_} $name -> label
    dict lappend names $r $label
    dict lappend masters $r $master
    if {[dict exists $boxes $r]} {
      lassign [dict get $boxes $r] x0 y0 x1 y1
      dict set boxes $r [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set boxes $r [list $x $y $x $y]
    }
  }

  # only complete groups count for distance, and a group is a candidate only when it holds the
  # cells that the edits take, tied as the flow ties them, and alone under its name
  set counted {}
  set candidates {}
  set wanted [expr {[info exists ::env(REV2_SPARE_CANDIDATES)] ? $::env(REV2_SPARE_CANDIDATES) : {}}]
  dict for {r box} $boxes {
    set complete 1
    foreach pattern $kinds {
      if {[lsearch -glob [dict get $masters $r] $pattern] < 0} {
        set complete 0
      }
    }
    if {!$complete} continue
    dict set counted $r $box
    set labels [lsort -unique [dict get $names $r]]
    if {[llength $labels] != 1} continue
    set label [lindex $labels 0]
    if {[llength $wanted] && $label ni $wanted} continue
    set tied 1
    foreach {cell pin net} {mux2 A0 low0 mux2 A1 low1 mux2 S low1 inv A low0 nand2 A low0 nand2 B low0 tie0 L_LO low0} {
      set inst [$block findInst ${label}_$cell]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"
          || [[[$inst findITerm $pin] getNet] getName] ne "${label}_$net"} {
        set tied 0
        break
      }
    }
    if {$tied} {
      dict set candidates $r $label
    }
  }
  if {[dict size $candidates] < 2} {
    utl::error FLW 975 "rev2: [dict size $candidates] spare groups can serve the edits, two are needed"
  }

  # each cell's three nearest counted groups; the cells taken from a group are counted from the
  # other groups
  set nearest_by_group {}
  set worst_by_group {}
  foreach cell $cells {
    lassign $cell x y
    set near [spare_nearest $x $y $counted ""]
    set first [lindex $near 0 1]
    dict lappend nearest_by_group $first $near
    set distance [lindex $near 0 0]
    if {![dict exists $worst_by_group $first] || $distance > [dict get $worst_by_group $first]} {
      dict set worst_by_group $first $distance
    }
  }
  set worst_list {}
  dict for {r distance} $worst_by_group {
    lappend worst_list [list $distance $r]
  }
  set worst_list [lsort -real -decreasing -index 0 $worst_list]
  set taken_cells {}
  dict for {r label} $candidates {
    set points {}
    foreach cell {tie0 nand2 inv mux2} {
      set box [[$block findInst ${label}_$cell] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [list $cell [spare_nearest $x $y $counted $r]]
    }
    dict set taken_cells $r $points
  }

  # where the edited logic is
  set logic {}
  foreach {role pins} {
    a {u_core.u_encoder.reply_data\[18\]$_DFF_PN0_}
    b {u_core.u_encoder.reply_data\[19\]$_DFF_PN0_ u_core.u_encoder.reply_data\[1\]$_DFF_PN0_ _45660_}
  } {
    set places {}
    foreach name $pins {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 976 "rev2: no instance $name"
      }
      set box [$inst getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    dict set logic $role $places
  }

  # every ordered pair: group A serves bit 18 with its mux2, group B the rest
  set best {}
  foreach a [dict keys $candidates] {
    foreach b [dict keys $candidates] {
      if {$a == $b} continue
      set taken [list $a $b]
      set worst 0.0
      foreach entry $worst_list {
        if {[lindex $entry 1] ni $taken} {
          set worst [lindex $entry 0]
          break
        }
      }
      foreach r $taken {
        if {[dict exists $nearest_by_group $r]} {
          foreach near [dict get $nearest_by_group $r] {
            set worst [expr {max($worst, [spare_first_outside $near $taken])}]
          }
        }
      }
      foreach {r cells_taken} [list $a {mux2} $b {mux2 inv nand2 tie0}] {
        foreach point [dict get $taken_cells $r] {
          lassign $point cell near
          if {$cell in $cells_taken} {
            set worst [expr {max($worst, [spare_first_outside $near $taken])}]
          }
        }
      }
      set reach 0.0
      foreach {r role} [list $a a $b b] {
        foreach place [dict get $logic $role] {
          set reach [expr {$reach + [spare_box_distance {*}$place [dict get $boxes $r]]}]
        }
      }
      set within [expr {$worst <= $limit}]
      # within the limit the nearest pair wins, else the smallest largest distance
      set key [expr {$within ? [list 0 $reach $worst] : [list 1 $worst $reach]}]
      if {$best eq {} || [lindex $key 0] < [lindex $best 0 0]
          || ([lindex $key 0] == [lindex $best 0 0] && ([lindex $key 1] < [lindex $best 0 1]
          || ([lindex $key 1] == [lindex $best 0 1] && [lindex $key 2] < [lindex $best 0 2])))} {
        set best [list $key $a $b $worst $reach]
      }
    }
  }
  lassign $best key a b worst reach
  set label_a [dict get $candidates $a]
  set label_b [dict get $candidates $b]
  utl::info FLW 977 [format "rev2: %d candidate groups, %d pairs; %s (bit 18) and %s (bits 19, 1, 0) leave a largest distance of %.1f um (limit %.0f) and lie %.1f um from the edited cells" \
    [dict size $candidates] [expr {[dict size $candidates] * ([dict size $candidates] - 1)}] $label_a $label_b $worst $limit $reach]
  if {$worst > $limit} {
    utl::warn FLW 978 [format "rev2: no pair of spare groups keeps every cell within %.0f um; the best leaves %.1f um, and the spare check will fail" $limit $worst]
  }
  return [list $label_a $label_b $worst]
}
