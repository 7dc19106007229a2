source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).odb
set corner $::env(CORNERS)

# the functional constraints that sign-off reads, with ideal clocks before the tree and
# propagated ones after it; wires by the placement's estimate, by the global route's once it is
# stored, and on the routed database by extraction with the platform's nominal rules, which
# sign-off scales for each corner
set built [expr {[string index $::env(ESTIMATE_STAGE) 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ESTIMATE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_route* $::env(ESTIMATE_STAGE)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(LOG_DIR) $::env(ESTIMATE_STAGE)_$corner.spef]
  write_spef $spef
  read_spef $spef
} elseif {[string index $::env(ESTIMATE_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {pins delay} {
  set path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {$path eq ""} {
    return [list NA none]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# each SRAM: the read side (A_DOUT into its capture registers), the input side (address, data,
# byte mask and the enables at the macro), and its clock against its capture registers'
set worst_read {}
foreach inst [get_cells -hierarchical *u_mem] {
  set name [get_full_name $inst]
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  set base [string range $name 0 end-[string length .u_mem]]
  set captures [get_pins -quiet "$base.dout_q\\\[*\\\]\$_DFF_P_/D"]
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
  set read [worst $captures max]
  set input [worst $inputs max]
  set read_hold [worst $captures min]
  set input_hold [worst $inputs min]
  set capture_clock 0.0
  set clocks [get_pins -quiet "$base.dout_q\\\[*\\\]\$_DFF_P_/CLK"]
  foreach pin $clocks {
    set capture_clock [expr {$capture_clock + [arrival $pin]}]
  }
  set capture_clock [expr {$capture_clock / max(1, [llength $clocks])}]
  set clock [arrival [get_pins $name/A_CLK]]
  puts [format "bank stage=%s corner=%s sram=%s captures=%d read_setup=%s input_setup=%s read_hold=%s input_hold=%s clock=%.3f capture_clock=%.3f skew=%+.3f input_end=%s" \
    $::env(ESTIMATE_STAGE) $corner $name [llength $captures] [lindex $read 0] [lindex $input 0] \
    [lindex $read_hold 0] [lindex $input_hold 0] $clock $capture_clock [expr {$clock - $capture_clock}] [lindex $input 1]]
  if {$worst_read eq "" || [lindex $read 0] < [lindex $worst_read 0]} {
    set worst_read [list [lindex $read 0] $captures]
  }
}

# the worst clk paths off the reads, and the worst hold of each clock
set count 0
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string match *dout_q* $end]} {
    continue
  }
  puts [format "clk_path slack=%.3f end=%s start=%s" [get_property $path slack] $end \
    [get_full_name [get_property $path startpoint]]]
  if {[incr count] == 10} {
    break
  }
}
foreach clock {clk host_rx_clk host_tx_clk tck} {
  set path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  if {$path ne ""} {
    puts [format "hold clock=%s slack=%.3f end=%s" $clock [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# the worst read in full, and each group's worst ends
report_checks -path_delay max -to [lindex $worst_read 1] -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_worst_slack -max -digits 3
report_tns -digits 3
