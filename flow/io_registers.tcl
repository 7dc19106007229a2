# Each channel's RE# register and DQ capture registers are held near their pads, with the cells
# between them and the pads, so that the DQ capture round trip (RE# register, RE# pad, flash, DQ
# pad, capture register) keeps its setup margin. Left to the placer, the RE# register and its
# inverter followed the channel logic up to 720 um from the pad. Each entry of IO_REGISTER_BOXES
# is a channel, a group (re, or dq with a first and last bit) and a box in microns; the boxes
# must not overlap.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc matching_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# the one driver of an input pin's net
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc input_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  utl::error FLW 941 "[plain_name $inst] has no pin $name"
}

# cells on a path back from a pin to a start cell, at most three cells deep
proc cells_between {start iterm {depth 3}} {
  set driver [driver_of $iterm]
  if {$driver eq ""} {
    return ""
  }
  if {$driver eq $start} {
    return [list]
  }
  if {$depth == 0 || [[$driver getMaster] isSequential]} {
    return ""
  }
  foreach pin [$driver getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set found [cells_between $start $pin [expr {$depth - 1}]]
    if {$found ne "" || [driver_of $pin] eq $start} {
      return [concat [list $driver] $found]
    }
  }
  return ""
}

proc path_cells {start iterm} {
  set cells [cells_between $start $iterm]
  if {$cells eq "" && [driver_of $iterm] ne $start} {
    utl::error FLW 942 "no path from [plain_name $start] to [plain_name [$iterm getInst]]"
  }
  return $cells
}

# The pad bands overlap the boxes, and a cell can be placed only in its own region's rows, so
# each box is cut out of every other region. Region boxes can't be destroyed one by one, so an
# overlapped region is made anew from its pieces and takes its cells along.
proc cut_out {region box} {
  lassign $box cx0 cy0 cx1 cy1
  set block [ord::get_db_block]
  foreach other [$block getRegions] {
    if {[string match io_* [$other getName]]} {
      continue
    }
    set boxes {}
    set cut 0
    foreach boundary [$other getBoundaries] {
      set x0 [$boundary xMin]
      set y0 [$boundary yMin]
      set x1 [$boundary xMax]
      set y1 [$boundary yMax]
      if {$x0 >= $cx1 || $cx0 >= $x1 || $y0 >= $cy1 || $cy0 >= $y1} {
        lappend boxes [list $x0 $y0 $x1 $y1]
        continue
      }
      set cut 1
      foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
          [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
          [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          lappend boxes $piece
        }
      }
    }
    if {!$cut} {
      continue
    }
    set name [$other getName]
    set type [$other getRegionType]
    set insts [$other getRegionInsts]
    foreach inst $insts {
      $other removeInst $inst
    }
    odb::dbRegion_destroy $other
    set remade [odb::dbRegion_create $block $name]
    $remade setRegionType $type
    foreach piece $boxes {
      odb::dbBox_create $remade {*}$piece
    }
    foreach inst $insts {
      $remade addInst $inst
    }
    utl::info FLW 947 "region $name: [llength $boxes] boxes around [$region getName], [llength $insts] cells"
  }
}

proc hold_in {region insts} {
  foreach inst $insts {
    set old [$inst getRegion]
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    $region addInst $inst
  }
}

foreach {channel group x0 y0 x1 y1} $::env(IO_REGISTER_BOXES) {
  set region [odb::dbRegion_create $block io_ch${channel}_[string map {- _} $group]]
  $region setRegionType INCLUSIVE
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  odb::dbBox_create $region {*}$box
  cut_out $region $box

  set cells {}
  if {$group eq "re"} {
    set register [matching_insts "u_core.u_ch$channel.u_io.re_n\$*"]
    if {[llength $register] != 1} {
      utl::error FLW 943 "channel $channel: [llength $register] RE# registers"
    }
    set pad [$block findInst u_pad_ch${channel}_re_n]
    set cells [concat $register [path_cells [lindex $register 0] [input_iterm $pad c2p]]]
  } elseif {[regexp {^dq([0-7])-([0-7])$} $group -> first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      set register [matching_insts "u_core.u_ch$channel.u_io.dq_in_q\\\[$bit\\\]\$*"]
      set isolate [matching_insts "g_isolate_byte\\\[$bit\\\].u_isolate_ch${channel}_dq"]
      if {[llength $register] != 1 || [llength $isolate] != 1} {
        utl::error FLW 944 "channel $channel bit $bit: [llength $register] capture registers, [llength $isolate] isolation cells"
      }
      lappend cells {*}$register {*}$isolate \
        {*}[path_cells [lindex $isolate 0] [input_iterm [lindex $register 0] D]]
    }
  } else {
    utl::error FLW 945 "unknown group $group in IO_REGISTER_BOXES"
  }

  hold_in $region $cells
  utl::info FLW 946 "channel $channel $group: [llength $cells] cells in $x0 $y0 $x1 $y1: [lmap cell $cells {plain_name $cell}]"
}
