# openroad -gui -no_init -exit scripts/congestion_map.tcl, with LAYOUT_LEFS, LAYOUT_DEF, MAP_CSV,
# MIN_ROUTING_LAYER and MAX_ROUTING_LAYER set; QT_QPA_PLATFORM=offscreen
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the flow's layers and reserves; the map is this router's, not the flow's
source [file join [file dirname [file normalize [info script]]] .. flow fastroute.tcl]
global_route -allow_congestion -congestion_iterations 100
gui::dump_heatmap Routing $::env(MAP_CSV)
