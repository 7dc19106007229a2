# supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring on the two top metals fed by the pads, mesh of the same, Metal1 rails; the ring's
# lines are 8 um wide and run the length of the core, so they stand 5 um apart, the kit's space
# for TopMetal2 lines wider than 5 um over a parallel run of more than 50 um (TM2.bR); the outer
# line then ends 2.6 um short of the IO cells, whose TopMetal2 stays 47.5 um off their core edge
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 2.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs in R0: their Metal4 supply pins run north-south, so Metal5 straps cross them
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # names are read as patterns, and tie cells carry the macro's name with a suffix
  set pattern "^[string map {. \\.} [$inst getName]]\$"
  if {[$inst getOrient] eq "R0"} {
    lappend upright $pattern
  } else {
    lappend turned $pattern
  }
}
define_pdn_grid -macro -name sram_upright -instances $upright -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# SRAMs in R270: the pins run east-west, so TopMetal1 straps cross them with stacked vias
define_pdn_grid -macro -name sram_turned -instances $turned -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 4.0 -pitch 25.2 -offset 14.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
