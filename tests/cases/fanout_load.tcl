# Hangs COUNT more buffer inputs on the net of one driver pin of a routed database, and writes a copy.
# DESIGN_DB, CASE_DB; optional DRIVER (instance/pin), COUNT
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set driver [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : "u_pad_rst_n/p2c"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 12}]

lassign [split $driver /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  error "fanout_load: no instance $inst_name"
}
set net [[$inst findITerm $pin_name] getNet]
if {$net eq "NULL"} {
  error "fanout_load: $driver drives no net"
}
lassign [$inst getLocation] x y

set master [[ord::get_db] findMaster sg13g2_buf_1]
for {set i 0} {$i < $count} {incr i} {
  set load [odb::dbInst_create $block $master "case_fanout_load_$i"]
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  [$load findITerm A] connect $net
}
puts "fanout_load: $count buffer inputs more on [$net getName]"
write_db $::env(CASE_DB)
