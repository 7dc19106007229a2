# Routing of the touched nets with Metal5 and Via4 held at release 1.0's masks. The router moves
# wires of other nets and reroutes any net with wire above its top layer, so the touched nets are
# routed in a scratch session read from DEF, where every other net is special and its wires are
# fixed metal, and only their new wires come back into this database.
# A touched net that had wire on Metal5 keeps that part of its old wire as a stub from its driver,
# which ends open. Routing on from the stub's end was tried and broke the antenna rule on each
# such net, since the new sinks then reach the driver's diffusion only through Metal5.
source [file join [file dirname [info script]] eco_wires.tcl]

set held_top Metal4
set held_dir [file join $::env(OBJECTS_DIR) rev2_held]
set scratch_script [file join [file dirname [info script]] eco_route_scratch.tcl]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $held_top] getRoutingLevel]

# The part of an old wire that stays: the path from the driver's pin to every piece above the
# top layer, and the segment on which each of their vias lands. The rest of the old wire went
# to a pin that has left the net.
proc held_stub {tech block net pieces level} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    utl::error FLW 992 "rev2: [$net getName] has wire above the top layer and no driving pin"
  }
  set box [$driver getBBox]

  set count [llength $pieces]
  set neighbours [piece_neighbours $tech $block $pieces]

  # search from the pieces on the driver's pin
  set parent [dict create]
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    foreach point [piece_points $tech $block [lindex $pieces $i]] {
      lassign $point layer x y
      if {$layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set parent $i -1
        lappend queue $i
        break
      }
    }
  }
  while {$queue ne {}} {
    set queue [lassign $queue i]
    foreach j [lindex $neighbours $i] {
      if {![dict exists $parent $j]} {
        dict set parent $j $i
        lappend queue $j
      }
    }
  }

  set keep [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set layers [piece_layers $tech $block [lindex $pieces $i]]
    if {![above_top $tech $layers $level]} continue
    if {![dict exists $parent $i]} {
      utl::error FLW 993 "rev2: [$net getName] has wire above the top layer that its driver does not reach"
    }
    for {set j $i} {$j >= 0} {set j [dict get $parent $j]} {
      dict set keep $j 1
    }
  }

  # landing segments below the held vias, and patches on what stays
  foreach i [dict keys $keep] {
    set piece [lindex $pieces $i]
    set held_via [expr {[lindex $piece 0] eq "via" && [above_top $tech [piece_layers $tech $block $piece] $level]}]
    foreach j [lindex $neighbours $i] {
      set kind [lindex $pieces $j 0]
      if {$kind eq "rect" || ($held_via && $kind eq "seg")} {
        dict set keep $j 1
      }
    }
  }
  set stub {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $keep $i]} {
      lappend stub [lindex $pieces $i]
    }
  }
  return $stub
}

# each touched net loses its wire, but for the stub that holds its Metal5 and Via4
set stubs [dict create]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pieces [wire_pieces $wire]
  set above 0
  foreach piece $pieces {
    incr above [above_top $tech [piece_layers $tech $block $piece] $top_level]
  }
  set stub {}
  if {$above} {
    set stub [held_stub $tech $block $net $pieces $top_level]
    utl::info FLW 994 "rev2: $name keeps [llength $stub] of [llength $pieces] wire pieces, $above above $held_top"
  }
  dict set stubs $name $stub
  write_pieces $net $stub
}

# scratch session on the patched DEF
file mkdir $held_dir
set nets_file [open [file join $held_dir nets.txt] w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
write_def [file join $held_dir patched.def]
set ::env(HELD_DIR) $held_dir
set ::env(HELD_TOP_LAYER) $held_top
set scratch_log [file join $::env(LOG_DIR) 5_5_rev2_held.log]
set start [clock milliseconds]
if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $scratch_script >& $scratch_log} message]} {
  utl::error FLW 995 "rev2: the scratch routing failed ($message), see $scratch_log"
}
utl::info FLW 996 "rev2: scratch routing took [expr {([clock milliseconds] - $start) / 1000.0}] s, log $scratch_log"
set summary [open [file join $held_dir summary.txt]]
puts [read $summary]
close $summary

# the new wires join the stubs
set routed [open [file join $held_dir wires.txt]]
set spliced 0
while {[gets $routed line] >= 0} {
  lassign $line name pieces
  if {![dict exists $touched $name]} {
    utl::error FLW 997 "rev2: the scratch session routed $name, which is not a touched net"
  }
  set stub {}
  if {[dict exists $stubs $name]} {
    set stub [dict get $stubs $name]
  }
  write_pieces [$block findNet $name] [concat $stub $pieces]
  incr spliced
}
close $routed
utl::info FLW 998 "rev2: wires of $spliced nets spliced in"
