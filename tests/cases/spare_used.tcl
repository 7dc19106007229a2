# Takes into use every spare cell of the groups inside REGION (x0 y0 x1 y1 in um) and writes a copy:
# the first input of each gate (D of a flop) moves from its tie net to the output net of the nearest
# design cell, and an input of that cell moves onto each tie net, as a metal-only change would.
# DESIGN_DB, CASE_DB, REGION; optional SPARE_PREFIX

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
lassign $::env(REGION) x0 y0 x1 y1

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

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# every member of each group with a cell inside the region
set all {}
set inside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }
  regexp {^([0-9]+)_} [string range $name [string length $prefix] end] -> number
  dict lappend all $number $inst
  lassign [centre $inst] x y
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    dict set inside $number 1
  }
}
set groups [dict filter $all script {number members} {dict exists $inside $number}]
if {[dict size $groups] == 0} {
  error "spare_used: no spare cells in $::env(REGION)"
}

# for each group, the nearest combinational design cell with a routed-out output and a free input
set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $prefix* [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set outputs [signal_pins $inst OUTPUT]
  set inputs [signal_pins $inst INPUT]
  if {[llength $outputs] != 1 || [llength $inputs] < 2 || [[lindex $outputs 0] getNet] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  dict for {number members} $groups {
    lassign [centre [lindex $members 0]] gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {![dict exists $anchors $number] || $distance < [lindex [dict get $anchors $number] 0]} {
      dict set anchors $number [list $distance $inst]
    }
  }
}

# inputs onto the design net, and a design input onto each tie net; the flow holds spares and
# their nets against repair, so the hold is lifted on the copy first
set moved 0
dict for {number members} $groups {
  set anchor [lindex [dict get $anchors $number] 1]
  set design_net [[lindex [signal_pins $anchor OUTPUT] 0] getNet]
  set anchor_inputs [signal_pins $anchor INPUT]
  foreach inst [concat $members [list $anchor]] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach inst $members {
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs]} {
      set pin [$inst findITerm D]
      if {$pin eq "NULL"} {
        set pin [lindex $inputs 0]
      }
      $pin disconnect
      $pin connect $design_net
    } else {
      set pin [lindex $anchor_inputs 0]
      set anchor_inputs [lrange $anchor_inputs 1 end]
      $pin disconnect
      $pin connect [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    }
    incr moved
  }
}
puts "spare_used: $moved spares of [dict size $groups] groups in ($x0, $y0) to ($x1, $y1) um taken into use"
write_db $::env(CASE_DB)
