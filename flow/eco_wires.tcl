# A wire as a flat list of pieces, each drawn as its own path, as DEF writes them:
#   seg LAYER X1 Y1 EXT1 X2 Y2 EXT2   (EXT is "" for the default half width)
#   via LAYER X Y VIA                  (LAYER is the one the path was on)
#   rect LAYER X Y DX1 DY1 DX2 DY2     (a patch at a point)
proc wire_pieces {wire} {
  set pieces {}
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set points [dict create]
  set last {}
  while 1 {
    set op [odb::dbWireDecoder_next $decoder]
    switch $op {
      0 - 1 - 2 {
        set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
        set last {}
        if {$op != 0} {
          set last [dict get $points [odb::dbWireDecoder_getJunctionValue $decoder]]
        }
      }
      3 {
        utl::error FLW 990 "[[$wire getNet] getName]: virtual wires are not handled"
      }
      4 - 5 {
        if {$op == 4} {
          set point [concat [odb::dbWireDecoder_getPoint $decoder] {{}}]
        } else {
          set point [odb::dbWireDecoder_getPoint_ext $decoder]
        }
        if {$last ne {}} {
          lappend pieces [concat seg $layer $last $point]
        }
        set last $point
        dict set points [odb::dbWireDecoder_getJunctionId $decoder] $last
      }
      6 - 7 {
        if {$op == 6} {
          set via [odb::dbWireDecoder_getVia $decoder]
        } else {
          set via [odb::dbWireDecoder_getTechVia $decoder]
        }
        lappend pieces [list via $layer {*}[lrange $last 0 1] [$via getName]]
        if {[[$via getBottomLayer] getName] eq $layer} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        set last [list {*}[lrange $last 0 1] {}]
        dict set points [odb::dbWireDecoder_getJunctionId $decoder] $last
      }
      8 {
        lappend pieces [list rect $layer {*}[lrange $last 0 1] {*}[odb::dbWireDecoder_getRect $decoder]]
      }
      11 {
        utl::error FLW 991 "[[$wire getNet] getName]: wires with a non-default rule are not handled"
      }
      12 {
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $pieces
}

# the pieces as the net's only wire
proc write_pieces {net pieces} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$pieces eq {}} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  foreach piece $pieces {
    set layer [$tech findLayer [lindex $piece 1]]
    odb::dbWireEncoder_newPath $encoder $layer ROUTED
    switch [lindex $piece 0] {
      seg {
        lassign $piece kind name x1 y1 ext1 x2 y2 ext2
        foreach x [list $x1 $x2] y [list $y1 $y2] ext [list $ext1 $ext2] {
          if {$ext eq {}} {
            odb::dbWireEncoder_addPoint $encoder $x $y
          } else {
            odb::dbWireEncoder_addPoint $encoder $x $y $ext
          }
        }
      }
      via {
        lassign $piece kind name x y via_name
        odb::dbWireEncoder_addPoint $encoder $x $y
        set via [$tech findVia $via_name]
        if {$via ne "NULL"} {
          odb::dbWireEncoder_addTechVia $encoder $via
        } else {
          odb::dbWireEncoder_addVia $encoder [$block findVia $via_name]
        }
      }
      rect {
        lassign $piece kind name x y dx1 dy1 dx2 dy2
        odb::dbWireEncoder_addPoint $encoder $x $y
        odb::dbWireEncoder_addRect $encoder $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

proc piece_layers {tech block piece} {
  if {[lindex $piece 0] ne "via"} {
    return [list [lindex $piece 1]]
  }
  set via [$tech findVia [lindex $piece 4]]
  if {$via eq "NULL"} {
    set via [$block findVia [lindex $piece 4]]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc above_top {tech layers level} {
  foreach name $layers {
    if {[[$tech findLayer $name] getRoutingLevel] > $level} {
      return 1
    }
  }
  return 0
}

# points at which a piece meets others: layer, x, y
proc piece_points {tech block piece} {
  switch [lindex $piece 0] {
    seg {
      lassign $piece kind layer x1 y1 ext1 x2 y2 ext2
      return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
    }
    via {
      lassign $piece kind layer x y
      return [lmap name [piece_layers $tech $block $piece] {list $name $x $y}]
    }
    rect {
      lassign $piece kind layer x y
      return [list [list $layer $x $y]]
    }
  }
}

proc piece_touches {tech block piece point} {
  lassign $point layer x y
  if {[lindex $piece 0] eq "seg"} {
    lassign $piece kind name x1 y1 ext1 x2 y2 ext2
    return [expr {$name eq $layer && (($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
      || ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)))}]
  }
  return [expr {$point in [piece_points $tech $block $piece]}]
}

# for each piece, the pieces that it meets
proc piece_neighbours {tech block pieces} {
  set count [llength $pieces]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      foreach point [piece_points $tech $block [lindex $pieces $i]] {
        if {[piece_touches $tech $block [lindex $pieces $j] $point]} {
          lset neighbours $i [lsort -unique -integer [concat [lindex $neighbours $i] $j]]
          lset neighbours $j [lsort -unique -integer [concat [lindex $neighbours $j] $i]]
          break
        }
      }
    }
  }
  return $neighbours
}
