source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)

# the hand-off's constraints and parasitics at this corner, one corner in the session
read_sdc $handoff/nandseq_func.sdc
read_spef $handoff/nandseq_$corner.spef

# registers whose D input the ECO rewired
set endpoints {
  u_core.u_encoder.reply_data\[18\]$_DFF_PN0_/D
  u_core.u_encoder.reply_data\[19\]$_DFF_PN0_/D
  u_core.u_encoder.reply_data\[1\]$_DFF_PN0_/D
  u_core.u_encoder.reply_data\[0\]$_DFF_PN0_/D
  u_tap.dr_shift\[28\]$_DFFE_PN0P_/D
  u_tap.dr_shift\[29\]$_DFFE_PN0P_/D
}
set missing 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL endpoints: no pin $name"
    incr missing
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {$path eq ""} {
      puts "FAIL endpoints: no $delay path to $name"
      incr missing
      set slacks [linsert $slacks end -]
      continue
    }
    lappend slacks [format %.3f [get_property $path slack]]
    lappend slacks [get_full_name [get_property $path startpoint]]
  }
  lassign $slacks setup setup_from hold hold_from
  puts [format "endpoint %-6s %-44s setup %8s ns from %s, hold %8s ns from %s" $corner [string map {\\ {}} $name] \
    $setup $setup_from $hold $hold_from]
}
if {$missing} {
  exit 1
}
