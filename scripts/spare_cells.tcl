set check_name "spare cells"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc check {} {
  set prefix [setting SPARE_PREFIX spare_]
  set distance_limit [setting SPARE_DISTANCE 250]
  set share_limit [setting SPARE_SHARE 2.0]
  # spares closer than this belong to one group
  set link [setting SPARE_LINK 25]
  set physical [setting PHYSICAL_CELLS {sg13g2_fill_* sg13g2_decap_*}]
  set kinds {nand2 sg13g2_nand2_* nor2 sg13g2_nor2_* inv sg13g2_inv_* buf sg13g2_buf_* mux2 sg13g2_mux2_* flop sg13g2_sdf*}

  set database [read_layout]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # standard cells and spares, by master class and name
  set spares {}
  set cells {}
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set skip 0
    foreach pattern $physical {
      if {[string match $pattern [$master getName]]} {
        set skip 1
      }
    }
    if {$skip || ![$inst isPlaced]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match $prefix* [$inst getName]]} {
      lappend spares [list $x $y [$master getName] $inst $area]
      set spare_area [expr {$spare_area + $area}]
    } else {
      lappend cells [list $x $y [$inst getName]]
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {[llength $cells] == 0} {
    fail "no placed standard cells in $database"
  }
  if {[llength $spares] == 0} {
    fail "no spare cells named $prefix* in $database"
  }

  # groups: spares linked by distance
  set count [llength $spares]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $spares $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $spares $j] xj yj
      if {abs($xi - $xj) <= $link && abs($yi - $yj) <= $link} {
        set a $i
        while {$group($a) != $a} { set a $group($a) }
        set b $j
        while {$group($b) != $b} { set b $group($b) }
        set group($b) $a
      }
    }
  }
  set boxes {}
  set members {}
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$group($root) != $root} { set root $group($root) }
    set group($i) $root
    dict lappend members $root $i
    lassign [lindex $spares $i] x y master
    if {[dict exists $boxes $root]} {
      lassign [dict get $boxes $root] x0 y0 x1 y1 masters
      dict set boxes $root [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x)}] [expr {max($y1, $y)}] [concat $masters [list $master]]]
    } else {
      dict set boxes $root [list $x $y $x $y [list $master]]
    }
  }

  # group names from the members' names, else the group's place
  set labels {}
  dict for {root indices} $members {
    set numbers {}
    foreach i $indices {
      set rest [string range [[lindex $spares $i 3] getName] [string length $prefix] end]
      if {[regexp {^([0-9]+)_} $rest -> number]} {
        lappend numbers $number
      }
    }
    set numbers [lsort -unique $numbers]
    if {[llength $numbers] == 1} {
      dict set labels $root $prefix$numbers
    } else {
      lassign [dict get $boxes $root] x0 y0
      dict set labels $root [format "at (%.0f, %.0f)" $x0 $y0]
    }
  }

  # every group holds each kind of gate and a scan flop
  set incomplete {}
  set incomplete_groups {}
  foreach root [dict keys $boxes] {
    lassign [dict get $boxes $root] x0 y0 x1 y1 masters
    set missing {}
    foreach {kind pattern} $kinds {
      if {[lsearch -glob $masters $pattern] < 0} {
        lappend missing $kind
      }
    }
    if {[llength $missing]} {
      dict set incomplete_groups $root 1
      lappend incomplete [format "group %s lacks %s" [dict get $labels $root] [join $missing ", "]]
    }
  }

  # tie nets of each group: the nets on the outputs of its cells without inputs
  set tie_nets {}
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $spares $i 3]
    if {[llength [signal_pins $inst INPUT]] == 0} {
      foreach iterm [signal_pins $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          dict set tie_nets [[$iterm getNet] getName] $group($i)
        }
      }
    }
  }

  # a gate is used when its output has a load or an input is on a net other than its group's
  # ties. A tie cell always has loads, so it is used only when it drives a pin outside its own
  # group. An input on no net is floating, not used.
  set used {}
  set used_groups {}
  set used_area 0.0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $spares $i] x y master inst area
    set inputs [signal_pins $inst INPUT]
    set reasons {}
    set moved {}
    foreach iterm $inputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {![dict exists $tie_nets $name] || [dict get $tie_nets $name] != $group($i)} {
        lappend moved [[$iterm getMTerm] getName]
      }
    }
    if {[llength $moved]} {
      lappend reasons "[join $moved {, }] off the tie nets"
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [$net getBTermCount]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[llength $inputs] == 0} {
          set other_index [lsearch -exact -index 3 $spares $other_inst]
          if {$other_index >= 0 && $group($other_index) == $group($i)} {
            continue
          }
        }
        incr loads
      }
      if {$loads} {
        set where [expr {[llength $inputs] ? "" : " outside the group"}]
        lappend reasons "[[$iterm getMTerm] getName] drives $loads [expr {$loads == 1 ? "pin" : "pins"}]$where"
      }
    }
    if {[llength $reasons]} {
      lappend used [format "used %s (%s) of group %s at (%.1f, %.1f) um: %s" [$inst getName] $master \
        [dict get $labels $group($i)] $x $y [join $reasons ", "]]
      dict set used_groups $group($i) 1
      set used_area [expr {$used_area + $area}]
      lappend cells [list $x $y [$inst getName]]
    }
  }

  # complete groups without used cells
  set counted {}
  dict for {root group_box} $boxes {
    if {![dict exists $used_groups $root] && ![dict exists $incomplete_groups $root]} {
      dict set counted $root $group_box
    }
  }
  if {[dict size $counted] == 0} {
    fail "no complete group without used cells in $database"
  }

  # largest distance from a cell centre to the nearest counted group's outline, and to any group
  set worst {0.0 "" 0 0}
  set worst_placed 0.0
  foreach cell $cells {
    lassign $cell x y name
    set nearest ""
    set nearest_placed ""
    dict for {root group_box} $boxes {
      lassign $group_box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest_placed eq "" || $distance < $nearest_placed} {
        set nearest_placed $distance
      }
      if {[dict exists $counted $root] && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name $x $y]
    }
    set worst_placed [expr {max($worst_placed, $nearest_placed)}]
  }
  set unused_area [expr {$spare_area - $used_area}]
  set design_area [expr {$cell_area + $used_area}]
  set share [expr {100.0 * $unused_area / $design_area}]
  set share_placed [expr {100.0 * $spare_area / $cell_area}]

  puts [format "  spare cells in %s: %d spares in %d groups, %.0f um2 of %.0f um2 of other cells" \
    $database $count [dict size $boxes] $spare_area $cell_area]
  puts "    groups are spares within $link um of each other; a group counts for distance when it is complete and has no used cell"
  puts "    a tie cell counts as used only when it drives a pin outside its own group"
  foreach line $used {
    puts "    $line"
  }
  puts [format "    %d used spares (%.0f um2) in %d groups, %d of %d groups counted" [llength $used] $used_area \
    [dict size $used_groups] [dict size $counted] [dict size $boxes]]
  puts [format "    every spare taken as unused: largest distance %.1f um, spare area %.2f%%" $worst_placed $share_placed]
  lassign $worst distance name x y
  puts [format "    farthest cell %s at (%.0f, %.0f) um, %.1f um from a counted group" [string map {\\ {}} $name] $x $y $distance]
  foreach line [lrange $incomplete 0 9] {
    puts "    $line"
  }
  set figures [format "largest distance %.1f um (limit %s), unused spare area %.2f%% (at least %s%%), %d used spares in %d groups, %d incomplete groups, %s" \
    $distance $distance_limit $share $share_limit [llength $used] [dict size $used_groups] [llength $incomplete] $database]
  if {$distance > $distance_limit || $share < $share_limit || [llength $incomplete]} {
    if {[llength $used] && $worst_placed <= $distance_limit && $share_placed >= $share_limit && [llength $incomplete] == 0} {
      puts "    the used spares cause the miss: with every spare taken as unused the figures meet the limits"
    }
    fail $figures
  }
  puts "PASS spare cells: $figures"
}

run_check
