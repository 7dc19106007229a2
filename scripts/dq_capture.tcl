source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(DQ_VIEWS)
set name [expr {[info exists ::env(DQ_NAME)] ? $::env(DQ_NAME) : [file tail $views]}]

set failures 0
proc fail {message} {
  puts "FAIL dq_capture: $message"
  incr ::failures
}

# netlist, functional constraints and parasitics of the views, one corner in the session
set netlist $views/nandseq.v
set bondpad $views/bondpad_70x70.lib
set sdc $views/nandseq_func.sdc
set spef $views/nandseq_$corner.spef
foreach file [list $netlist $bondpad $sdc $spef] {
  if {![file readable $file]} {
    puts "FAIL dq_capture: cannot read $file"
    exit 1
  }
}
read_liberty -corner $corner $bondpad
read_verilog $netlist
link_design nandseq
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The constraints drive every input from sg13g2_buf_8, which gives the DQ pads 8.7 to 10.8 ns
# edges into the 10 pF board load, past the 3.5 ns at which the pad's tables end. tREA already
# holds the flash's own output driver into that load, so the flash is taken here as the kit's
# 16 mA output pad driving it; DQ_DRIVER=constraints keeps the constraints' driver.
set driver [expr {[info exists ::env(DQ_DRIVER)] && $::env(DQ_DRIVER) ne "" ? $::env(DQ_DRIVER) : "sg13g2_IOPadOut16mA"}]
if {$driver ne "constraints"} {
  set_driving_cell -lib_cell $driver -pin pad [get_ports {ch0_dq[*] ch1_dq[*]}]
}

# Mode 3 reads with the words of the interface: RE# falls at edge 0 and rises at edge 2, and DQ is
# captured at edge 4. Mode 0 reads with the TIMING0 word that the database's reset values give
# (DQ_TIMING0), or with a word that a host writes: RE# low phase in [11:8], capture edge in [19:16].
set flight_hold 0.0
set flight_setup 1.0
set constraint_period [get_property [get_clocks clk] period]
set period [expr {[info exists ::env(DQ_PERIOD)] && $::env(DQ_PERIOD) ne "" ? $::env(DQ_PERIOD) : $constraint_period}]
# the flow may hand the word on in decimal
set timing0 [expr {[info exists ::env(DQ_TIMING0)] ? $::env(DQ_TIMING0) : ""}]
if {![regexp {^(0x[0-9A-Fa-f]{1,8}|[1-9][0-9]{0,9})$} $timing0]} {
  puts "FAIL dq_capture: no mode 0 TIMING0 word (DQ_TIMING0 '$timing0')"
  exit 1
}
set mode0_low [expr {max(2, ($timing0 >> 8) & 0xF)}]
set mode0_capture [expr {max(1, ($timing0 >> 16) & 0xF)}]
# mode, RE# low cycles, capture edge, tREA and tRHOH in ns
set modes [list [list 3 2 4 20.0 15.0] [list 0 $mode0_low $mode0_capture 40.0 0.0]]

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells match $pattern"
    return ""
  }
  return $cells
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  fail "no clock pin on [get_full_name $cell]"
  return ""
}

# driver pins of the clock tree from a register's clock pin back to the clock pad
proc clock_drivers {pin} {
  set drivers {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$net eq "" || $driver eq ""} {
      return $drivers
    }
    if {[llength $driver] != 1} {
      return ""
    }
    lappend drivers [get_full_name $driver]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_property $input clocks] ne ""} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# Both registers share the clock tree up to the last common driver, where the early and late
# arrivals differ only by the derate; that difference is given back as the timer does for a
# path inside the chip. The smaller of the two edges' differences is taken.
proc common_credit {launch capture} {
  set first [lreverse [clock_drivers $launch]]
  set second [lreverse [clock_drivers $capture]]
  set common ""
  foreach a $first b $second {
    if {$a eq "" || $a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    fail "no common clock driver of [get_full_name $launch] and [get_full_name $capture]"
    return ""
  }
  set pin [get_pins $common]
  set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
  return [list [expr {min($rise, $fall)}] $common]
}

proc arrival_at {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc clock_arrival {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# RE# from its register through the output pad into the board load: the rising edge, early, for
# hold and the falling edge, late, for setup
foreach channel {0 1} {
  set cell [one_cell "u_core.u_ch$channel.u_io.re_n\$*"]
  set port [get_ports -quiet ch${channel}_re_n]
  set pad u_pad_ch${channel}_re_n
  if {$cell eq "" || $port eq ""} {
    fail "ch${channel}_re_n: no register or port"
    continue
  }
  set clock [clock_pin $cell]
  if {$clock eq ""} {
    continue
  }
  set re_clock($channel) $clock
  lassign [clock_arrival $clock] early late
  set fields ""
  foreach {edge delay start} [list rise min $early fall max $late] {
    set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
    set q [expr {$path eq "" ? "" : [arrival_at $path [get_full_name $cell]/Q]}]
    set c2p [expr {$path eq "" ? "" : [arrival_at $path $pad/c2p]}]
    set end [expr {$path eq "" ? "" : [arrival_at $path ch${channel}_re_n]}]
    if {$q eq "" || $c2p eq "" || $end eq ""} {
      fail "ch${channel}_re_n: no $delay $edge path from [get_full_name $clock] through $pad/c2p"
      continue
    }
    set re_out($channel,$edge) [expr {$end - $start}]
    append fields [format " %s=%.3f %s_cq=%.3f %s_logic=%.3f %s_pad=%.3f" $edge $re_out($channel,$edge) \
      $edge [expr {$q - $start}] $edge [expr {$c2p - $q}] $edge [expr {$end - $c2p}]]
  }
  puts [format "re corner=%s channel=%d clock=%.3f:%.3f%s cell=%s" $corner $channel $early $late $fields \
    [get_full_name $cell]]
}

# every DQ bit of both channels, each edge of the pad
set worst_hold ""
set worst_setup ""
foreach channel {0 1} {
  if {![info exists re_out($channel,rise)] || ![info exists re_out($channel,fall)]} {
    continue
  }
  lassign [clock_arrival $re_clock($channel)] re_early re_late
  foreach bit {0 1 2 3 4 5 6 7} {
    set bit_name "ch${channel}_dq\[$bit\]"
    set port [get_ports -quiet $bit_name]
    set p2c [get_pins -quiet u_pad_ch${channel}_dq_$bit/p2c]
    set pad_pin [get_pins -quiet u_pad_ch${channel}_dq_$bit/pad]
    set register [one_cell "u_core.u_ch$channel.u_io.dq_in_q\\\[$bit\\\]\$*"]
    if {$port eq "" || $p2c eq "" || $pad_pin eq ""} {
      fail "$bit_name: no port or pad pins u_pad_ch${channel}_dq_$bit/pad, p2c"
      continue
    }
    if {$register eq ""} {
      continue
    }
    set data [get_pins -quiet [get_full_name $register]/D]
    set clock [clock_pin $register]
    if {$data eq "" || $clock eq ""} {
      fail "$bit_name: no D or clock pin on [get_full_name $register]"
      continue
    }
    lassign [clock_arrival $clock] capture_early capture_late
    set credit [common_credit $re_clock($channel) $clock]
    if {$credit eq ""} {
      continue
    }
    lassign $credit credit common

    set fields ""
    set hold ""
    set setup ""
    foreach edge {rise fall} {
      foreach delay {min max} {
        set path [find_timing_paths -${edge}_from $port -through $p2c -to $data -path_delay $delay]
        set at_pad [expr {$path eq "" ? "" : [arrival_at $path [get_full_name $pad_pin]]}]
        set at_p2c [expr {$path eq "" ? "" : [arrival_at $path [get_full_name $p2c]]}]
        if {$at_pad eq "" || $at_p2c eq ""} {
          fail "$bit_name: no $delay $edge path from the pad through [get_full_name $p2c] to [get_full_name $data]"
          continue
        }
        set pad_arc [expr {$at_p2c - $at_pad}]
        set inside [expr {[get_property $path arrival] - $at_p2c}]
        # library check time, and the uncertainty that the constraints add to it
        if {[catch {list [sta::PathEnd_margin $path] [sta::PathEnd_target_clk_arrival $path]} check]} {
          fail "$bit_name: no $delay check time at [get_full_name $data]: $check"
          continue
        }
        set library [expr {[lindex $check 0] * 1e9}]
        set target [expr {[lindex $check 1] * 1e9}]
        set required [get_property $path required]
        if {$delay eq "min"} {
          set uncertainty [expr {$required - $target - $library}]
          set skew [expr {$capture_late - $re_early - $credit}]
          set re $re_out($channel,rise)
          set terms [expr {$re + $pad_arc + $inside - $skew - $library - $uncertainty}]
          if {$hold eq "" || $terms < [lindex $hold 0]} {
            set hold [list $terms $edge $re $pad_arc $inside $skew [expr {$library + $uncertainty}]]
          }
        } else {
          set uncertainty [expr {$target - $library - $required}]
          set skew [expr {$re_late - $capture_early - $credit}]
          set re $re_out($channel,fall)
          set terms [expr {$re + $pad_arc + $inside + $skew + $library + $uncertainty}]
          if {$setup eq "" || $terms > [lindex $setup 0]} {
            set setup [list $terms $edge $re $pad_arc $inside $skew [expr {$library + $uncertainty}]]
          }
        }
        append fields [format " %s_%s_pad=%.3f %s_%s_path=%.3f %s_%s_check=%.3f%+.3f" $delay $edge $pad_arc \
          $delay $edge $inside $delay $edge $library $uncertainty]
      }
    }
    if {$hold eq "" || $setup eq ""} {
      continue
    }
    # hold terms: RE# rise to the capture register, less skew and check; setup terms: RE# fall to
    # the register, with skew and check
    puts [format "dq corner=%s bit=%s hold_terms=%.3f hold_edge=%s setup_terms=%.3f setup_edge=%s%s\
      pad_slew=%.3f:%.3f capture_clock=%.3f:%.3f credit=%.3f common=%s" $corner $bit_name {*}[lrange $hold 0 1] \
      {*}[lrange $setup 0 1] $fields \
      [get_property $pad_pin slew_max_rise] [get_property $pad_pin slew_max_fall] $capture_early $capture_late \
      $credit $common]
    if {$worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 1]} {
      set worst_hold [concat $bit_name $hold]
    }
    if {$worst_setup eq "" || [lindex $setup 0] > [lindex $worst_setup 1]} {
      set worst_setup [concat $bit_name $setup]
    }
  }
}

# each mode's margins from the worst terms: hold from the RE# rise at the end of the low phase
# plus tRHOH, setup from tREA after the RE# fall, against the capture edge
if {$worst_hold eq "" || $worst_setup eq ""} {
  fail "no DQ path measured at $corner"
} else {
  foreach entry $modes {
    lassign $entry mode low capture tREA tRHOH
    set word "-"
    if {$mode == 0} {
      set word [format 0x%08X $timing0]
    }
    set summary [format "dq_capture mode=%d name=%s corner=%s period=%.3f constraint_period=%.3f driver=%s\
      timing0=%s re_low=%d capture_edge=%d tREA=%.1f tRHOH=%.1f" $mode $name $corner $period $constraint_period \
      $driver $word $low $capture $tREA $tRHOH]
    lassign $worst_hold hold_bit terms hold_edge
    set hold [expr {$low * $period + $tRHOH + 2 * $flight_hold + $terms - $capture * $period}]
    lassign $worst_setup setup_bit terms setup_edge
    set setup [expr {$capture * $period - $tREA - 2 * $flight_setup - $terms}]
    foreach side {hold setup} margin [list $hold $setup] worst [list $worst_hold $worst_setup] {
      lassign $worst bit terms edge re pad_arc inside skew check
      append summary [format " %s=%.3f %s_bit=%s %s_edge=%s %s_re=%.3f %s_pad=%.3f %s_path=%.3f %s_skew=%.3f\
        %s_check=%.3f" $side $margin $side $bit $side $edge $side $re $side $pad_arc $side $inside $side $skew \
        $side $check]
    }
    puts $summary
    if {$hold < 0} {
      fail [format "mode %d capture hold margin %.3f ns at %.3f ns, %s corner, %s %s" $mode $hold $period $corner \
        $hold_bit $hold_edge]
    }
    if {$setup < 0} {
      fail [format "mode %d capture setup margin %.3f ns at %.3f ns, %s corner, %s %s" $mode $setup $period \
        $corner $setup_bit $setup_edge]
    }
  }
}
if {$failures} {
  exit 1
}
