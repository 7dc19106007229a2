# Adds spare groups on a square grid over the core of a placed database and writes a copy.
# Grid points inside HOLE (x0 y0 x1 y1 in um) get no group, and the flow's own spares inside it are
# removed, which leaves cells there too far away.
# DESIGN_DB, CASE_DB; optional PITCH (um), COPIES (cells of each kind in a group), HOLE

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 250}]
set copies [expr {[info exists ::env(COPIES)] ? $::env(COPIES) : 1}]
set hole [expr {[info exists ::env(HOLE)] ? $::env(HOLE) : {}}]
set kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}

# the flow's own groups with a member inside the hole go first, or they would fill it
set removed 0
if {[llength $hole] == 4} {
  lassign $hole hx0 hy0 hx1 hy1
  set inside {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $hx0 && $x <= $hx1 && $y >= $hy0 && $y <= $hy1} {
      regexp {^(spare_[0-9]+)_} [$inst getName] -> group
      dict set inside $group 1
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group] && [dict exists $inside $group]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach group [dict keys $inside] {
    foreach tie {low0 low1} {
      set net [$block findNet ${group}_$tie]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
  puts "spare_grid: [dict size $inside] groups of the flow removed from the hole: [lsort -dictionary [dict keys $inside]]"
}

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set groups 0
for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    if {[llength $hole] == 4} {
      lassign $hole hx0 hy0 hx1 hy1
      if {$x >= $hx0 && $x <= $hx1 && $y >= $hy0 && $y <= $hy1} {
        continue
      }
    }
    set offset 0
    foreach {kind name} $kinds {
      set master [[ord::get_db] findMaster $name]
      for {set n 0} {$n < $copies} {incr n} {
        set inst [odb::dbInst_create $block $master "spare_${groups}_${kind}_$n"]
        $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
      }
    }
    incr groups
  }
}
puts "spare_grid: $groups groups at a pitch of $pitch um"
write_db $::env(CASE_DB)
