# Revision 2 as a metal-only functional ECO on release 1.0's final routed database:
# STATUS[18] and STATUS[19] read the synchronized R/B# of channel 0 and 1, ID reads 0x4E530002
# and IDCODE 0x24E53001. Two spare groups are taken, chosen by flow/eco_spare_choice.tcl, and
# existing cells are rewired where a constant changes. No cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REV2_START)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_spare_choice.tcl]
lassign [choose_spare_groups $block] spare_a spare_b spare_distance

# each edit: instance, pin, the net the pin is on in release 1.0 ("-" for none), its new net.
# Net names are those of release 1.0's database as make rebuilds it; every old connection is
# checked before anything changes, so a database with other names stops the stage.
#
# reply_data is the register reply, loaded from the read mux reg_rdata while reg_read is high.
# _05460_ is the decode of address 0x01 (STATUS) and _19089_ that of 0x00 (ID), _19088_ its
# complement; _19215_, _19221_ and _19101_ are the read mux outputs of bits 18, 19 and 1, whose
# STATUS and ID terms are 0 in release 1.0.
set edits [string map [list SPARE_A $spare_a SPARE_B $spare_b] {
  {SPARE_A_mux2 A0 SPARE_A_low0 _19215_}
  {SPARE_A_mux2 A1 SPARE_A_low1 u_core.u_ch0.u_io.u_rb_sync.q}
  {SPARE_A_mux2 S SPARE_A_low1 _05460_}
  {SPARE_A_mux2 X - rev2_reply_data_18}
  {u_core.u_encoder.reply_data\[18\]$_DFF_PN0_ D _19215_ rev2_reply_data_18}

  {SPARE_B_mux2 A0 SPARE_B_low0 _19221_}
  {SPARE_B_mux2 A1 SPARE_B_low1 u_core.u_ch1.u_io.u_rb_sync.q}
  {SPARE_B_mux2 S SPARE_B_low1 _05460_}
  {SPARE_B_mux2 X - rev2_reply_data_19}
  {u_core.u_encoder.reply_data\[19\]$_DFF_PN0_ D _19221_ rev2_reply_data_19}

  {SPARE_B_inv A SPARE_B_low0 _19101_}
  {SPARE_B_inv Y - rev2_reply_data_1_n}
  {SPARE_B_nand2 A SPARE_B_low0 rev2_reply_data_1_n}
  {SPARE_B_nand2 B SPARE_B_low0 _19088_}
  {SPARE_B_nand2 Y - rev2_reply_data_1}
  {u_core.u_encoder.reply_data\[1\]$_DFF_PN0_ D _19101_ rev2_reply_data_1}

  {_45660_ B1 _19089_ SPARE_B_low0}

  {u_tap.dr_shift\[28\]$_DFFE_PN0P_ D _24641_ _24643_}
  {u_tap.dr_shift\[29\]$_DFFE_PN0P_ D _24643_ _24641_}
  {_51213_ A _24642_ _24502_}
  {_51211_ B _24502_ _24642_}
}]
# bit 18: reply_data[18] <= STATUS selected ? channel 0 R/B# : the old mux output
# bit 19: the same with channel 1
# bit 1: reply_data[1] <= old | ID selected, as NAND(NOT old, NOT ID selected)
# bit 0: the ID term of bit 0's AND-OR-invert gate goes to a tie-low net
# IDCODE bits 28 and 29: the capture term moves from bit 28's NAND to bit 29; bit 28 keeps
#   hold and shift through the inverter that served bit 29, whose input takes bit 28's terms

proc net_or_none {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -
  }
  return [$net getName]
}

# every edit is checked against the start database first
set touched {}
foreach edit $edits {
  lassign $edit inst_name pin old new
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "rev2: no instance $inst_name in $::env(REV2_START)"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "rev2: $inst_name has no pin $pin"
  }
  set now [net_or_none $iterm]
  if {$now ne $old} {
    utl::error FLW 983 "rev2: $inst_name/$pin is on $now, where the edit expects $old"
  }
  if {$old ne "-"} {
    dict set touched $old 1
  }
  if {![string match rev2_* $new] && [$block findNet $new] eq "NULL"} {
    utl::error FLW 984 "rev2: no net $new"
  }
  dict set touched $new 1
}

# wires of every net, to count what the router changes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return [list [$wire length] [$wire count]]
  }
  return [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [wire_signature $net]
}

# REV2_HELD_MASKS=1 routes the touched nets below Metal5 in a scratch session
# (flow/eco_route_held.tcl). Its stubs of old Metal5 wire leave two weak drivers over the slow
# corner's slew limit, so the default routes the touched nets again on every layer.
set held_masks [expr {[info exists ::env(REV2_HELD_MASKS)] && $::env(REV2_HELD_MASKS) eq "1"}]
if {!$held_masks} {
  global_route -start_incremental
}

# the spares and their tie nets are dont_touch, so that no repair takes them: each edited cell
# and net is released for its edit and held again after it
set held {}
foreach edit $edits {
  lassign $edit inst_name pin old new
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
  }
  set objects [list $inst $net]
  if {$old ne "-"} {
    lappend objects [$block findNet $old]
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "-"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  set held {}
  utl::info FLW 985 "rev2: $inst_name/$pin $old -> $new"
}

# only the nets whose pins changed are routed again
utl::info FLW 986 "rev2: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
if {$held_masks} {
  source [file join [file dirname [info script]] eco_route_held.tcl]
} else {
  foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_rev2_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# the router's count of changed wires, the edited nets apart
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_signature $net]} {
    lappend others $name
  }
}
utl::info FLW 987 "rev2: [llength $others] other nets with changed wires[expr {[llength $others] ? {: } : {}}][join [lrange $others 0 49] {, }]"

global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/rev2_antennas.log

# the database goes out before extraction
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source $::env(NSQ_FLOW_SDC)"
close $sdc

# timing of the changed paths on the router's wires, at the slow corner
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef [file join $::env(RESULTS_DIR) 5_5_rev2.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
foreach pin {u_core.u_encoder.reply_data\[18\]$_DFF_PN0_/D u_core.u_encoder.reply_data\[19\]$_DFF_PN0_/D
  u_core.u_encoder.reply_data\[1\]$_DFF_PN0_/D u_core.u_encoder.reply_data\[0\]$_DFF_PN0_/D
  u_tap.dr_shift\[28\]$_DFFE_PN0P_/D u_tap.dr_shift\[29\]$_DFFE_PN0P_/D} {
  report_checks -to [get_pins $pin] -path_delay max -format end
  report_checks -to [get_pins $pin] -path_delay min -format end
}
set_false_path -to [get_ports tdo]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
