# Scratch session of the held routing (flow/eco_route_held.tcl): the patched DEF, every net but
# the touched ones special with its wires as special wires, and the touched nets routed up to
# HELD_TOP_LAYER. Their new wires go to wires.txt, one net a line.
source [file join [file dirname [info script]] eco_wires.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(HELD_DIR) patched.def]
set block [ord::get_db_block]

set nets_file [open [file join $::env(HELD_DIR) nets.txt]]
set touched [dict create]
foreach name [split [string trim [read $nets_file]] \n] {
  dict set touched $name 1
}
close $nets_file

# wires as fixed metal; a touched net keeps its stub so, and stays a signal net
set held 0
set shape_count 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  if {![dict exists $touched [$net getName]]} {
    $net setSpecial
    incr held
  }
}
utl::info FLW 999 "held routing: $held nets held with $shape_count shapes, [dict size $touched] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(HELD_TOP_LAYER)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_rev2_drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(HELD_TOP_LAYER) -verbose 1

set wires [open [file join $::env(HELD_DIR) wires.txt] w]
set unrouted {}
set layers [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set pieces [wire_pieces $wire]
  foreach piece $pieces {
    dict incr layers [lindex $piece [expr {[lindex $piece 0] eq "via" ? 4 : 1}]]
  }
  puts $wires [list $name $pieces]
}
close $wires
set top_level [[[ord::get_db_tech] findLayer $::env(HELD_TOP_LAYER)] getRoutingLevel]
dict for {name count} $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    set via [[ord::get_db_tech] findVia $name]
    set layer [$via getTopLayer]
  }
  if {[$layer getRoutingLevel] > $top_level} {
    utl::error FLW 980 "held routing: $count new pieces on $name, above $::env(HELD_TOP_LAYER)"
  }
}
if {$unrouted ne {}} {
  utl::error FLW 989 "held routing: no wire on [join $unrouted {, }]"
}

set summary [open [file join $::env(HELD_DIR) summary.txt] w]
puts $summary "held routing: $held nets held, [dict size $touched] routed, pieces by layer and via: [lsort -stride 2 $layers]"
close $summary
