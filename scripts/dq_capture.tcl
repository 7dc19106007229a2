source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# constraints and parasitics, the hand-off's unless given; one corner in the session
if {[info exists ::env(DQ_SDC)]} {
  set sdc $::env(DQ_SDC)
  set spef $::env(DQ_SPEF)
} else {
  set sdc $::env(HANDOFF_DIR)/nandseq_func.sdc
  set spef $::env(HANDOFF_DIR)/nandseq_$corner.spef
}
foreach file [list $sdc $spef] {
  if {![file readable $file]} {
    puts "FAIL dq_capture: cannot read $file"
    exit 1
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set pad_pin [expr {[info exists ::env(DQ_PAD_PIN)] ? $::env(DQ_PAD_PIN) : "p2c"}]
set data_pin [expr {[info exists ::env(DQ_DATA_PIN)] ? $::env(DQ_DATA_PIN) : "D"}]
set failures 0

proc fail {message} {
  puts "FAIL dq_capture: $message"
  incr ::failures
}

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

proc latency {pin} {
  return [format "%.3f:%.3f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# the path from the pad output to the register input, split into cells and wires; the pad arc
# in front of it is kept apart
proc segment {from to delay edge} {
  set path [find_timing_paths -through $from -${edge}_to $to -path_delay $delay]
  if {$path eq ""} {
    return ""
  }
  set inside 0
  set cells {}
  set cell_delay 0.0
  set delay_cell_delay 0.0
  set pad_delay ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$pin eq $from} {
      set pad_delay [expr {$arrival - $previous}]
      set start $arrival
      set inside 1
    } elseif {$inside && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set type [get_property $cell ref_name]
      lappend cells "[get_full_name $cell]:$type"
      set arc [expr {$arrival - $previous}]
      set cell_delay [expr {$cell_delay + $arc}]
      if {[string match sg13g2_dlygate* $type]} {
        set delay_cell_delay [expr {$delay_cell_delay + $arc}]
      }
    }
    set previous $arrival
  }
  if {!$inside} {
    return ""
  }
  set total [expr {$previous - $start}]
  return [list $total $cell_delay $delay_cell_delay $pad_delay $cells]
}

# RE# output registers
foreach channel {0 1} {
  set cell [one_cell "u_core.u_ch$channel.u_io.re_n\$*"]
  if {$cell ne ""} {
    set re_clock($channel) [clock_pin $cell]
    puts "re_register corner=$corner channel=$channel cell=[get_full_name $cell]"
  }
}

# every DQ bit of both channels
set least ""
set least_cells ""
foreach channel {0 1} {
  foreach bit {0 1 2 3 4 5 6 7} {
    set name "ch${channel}_dq\[$bit\]"
    set from [get_pins -quiet u_pad_ch${channel}_dq_$bit/$pad_pin]
    set register [one_cell "u_core.u_ch$channel.u_io.dq_in_q\\\[$bit\\\]\$*"]
    if {$from eq ""} {
      fail "$name: no pin u_pad_ch${channel}_dq_$bit/$pad_pin"
      continue
    }
    if {$register eq ""} {
      continue
    }
    set to [get_pins -quiet [get_full_name $register]/$data_pin]
    if {$to eq ""} {
      fail "$name: no pin [get_full_name $register]/$data_pin"
      continue
    }

    set fields {}
    foreach delay {min max} {
      set chosen ""
      foreach edge {rise fall} {
        set result [segment $from $to $delay $edge]
        if {$result eq ""} {
          fail "$name: no $delay $edge path from [get_full_name $from] to [get_full_name $to]"
          continue
        }
        set total [lindex $result 0]
        if {$chosen eq "" || ($delay eq "min" && $total < [lindex $chosen 0]) \
              || ($delay eq "max" && $total > [lindex $chosen 0])} {
          set chosen [concat $result $edge]
        }
      }
      if {$chosen eq ""} {
        continue
      }
      lassign $chosen total cell_delay delay_cell_delay pad_delay cells edge
      set chosen_$delay $chosen
      append fields [format " %s=%.3f %s_edge=%s %s_cells=%.3f %s_dly=%.3f %s_pad=%.3f" $delay $total \
        $delay $edge $delay $cell_delay $delay $delay_cell_delay $delay $pad_delay]
    }
    if {![info exists chosen_min] || ![info exists chosen_max]} {
      unset -nocomplain chosen_min chosen_max
      continue
    }

    set cells [lindex $chosen_min 4]
    set delay_cells [llength [lsearch -all -glob $cells *:sg13g2_dlygate*]]
    set capture [latency [clock_pin $register]]
    set launch [latency $re_clock($channel)]
    puts "dq corner=$corner bit=$name$fields delay_cells=$delay_cells capture_clock=$capture re_clock=$launch\
      cells=[join $cells ,]"
    lassign $chosen_min total cell_delay
    if {$least eq "" || $total < [lindex $least 0]} {
      set least [list $total $name]
    }
    if {$least_cells eq "" || $cell_delay < [lindex $least_cells 0]} {
      set least_cells [list $cell_delay $name]
    }
    unset chosen_min chosen_max
  }
}

if {$least ne ""} {
  puts [format "dq_least corner=%s min=%.3f bit=%s min_cells=%.3f cells_bit=%s" $corner {*}$least {*}$least_cells]
} else {
  fail "no DQ path measured"
}

# Hold side of the mode 3 capture at edge 4 with an RE# low phase of 2, as the specification
# budgets it: tRHOH 15 ns and the fast round trip less skew and hold, 2.0 ns, plus the least
# delay measured here. DQ_PERIOD gives another clock period.
if {$corner eq "fast" && $least ne ""} {
  set period [expr {[info exists ::env(DQ_PERIOD)] ? $::env(DQ_PERIOD) : [get_property [get_clocks clk] period]}]
  set margin [expr {2 * $period + 15.0 + 2.0 + [lindex $least 0] - 4 * $period}]
  puts [format "dq_hold period=%.3f margin=%.3f without_path=%.3f" $period $margin \
    [expr {$margin - [lindex $least 0]}]]
  if {$margin < 0} {
    fail [format "mode 3 capture hold margin %.3f ns at %.3f ns" $margin $period]
  }
}
if {$failures} {
  puts "FAIL dq_capture: $failures failures at $corner"
  exit 1
}
