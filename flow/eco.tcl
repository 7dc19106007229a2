# setup ECO on the routed database, at the slow corner alone and with the functional sign-off
# constraints: with both corners in one session the port paths read up to 1 ns worse than sign-off
# reads them, and repair spent its rounds there. Hold stays as routing left it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -close_reachable 1

# repair on the router's wires; tdo stays out of reach, since its pad takes most of its budget
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -more_rounds

# the repair takes fill cells out where it needs room; the gaps it leaves are filled again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set violations [finish_route]
utl::info FLW 971 "eco: $violations router violations left"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# the database goes out before extraction, which drops the router's patches
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_dir
write_db $eco_dir/6_1_fill.odb

# the constraints go out as the flow's own, since a written copy names the slow library in
# set_driving_cell and stops the timing view of any other corner
set sdc [open $eco_dir/6_1_fill.sdc w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source $::env(NSQ_FLOW_SDC)"
close $sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
