source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the ECO's extraction, from the rules that the configuration names
set spef [file join $::env(RESULTS_DIR) routed_slack.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# setup slack of every endpoint within 3 ns
set out [open $::env(ROUTED_SLACK) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 3.0] {
  puts $out [format "%.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 981 "routed slack: no endpoint listed"
}
utl::info FLW 980 "routed slack: $count endpoints, rules $::env(RCX_RULES)"
