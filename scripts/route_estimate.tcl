source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).odb

# the flow's global route on a stage before its own, with the same layers, reserves and effort
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(LOG_DIR)/congestion_$::env(ESTIMATE_STAGE).rpt
