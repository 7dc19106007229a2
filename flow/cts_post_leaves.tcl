source [file join [file dirname [info script]] cts_post_rev2.tcl]

# Release 1.0's tree ends the inverted tck tree in leaf inverters. Some stand under the channel 0
# block, up to about 170 um from the boundary cells in the north pad band that they drive, where an
# inv_2 takes the clock slew past 150 ps at typical. Every leaf inverter below inv_4 takes inv_4,
# as revision 2's step gives its leaf buffers buf_4.
set block [ord::get_db_block]
set leaf_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set sized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2}} continue
  $inst swapMaster $leaf_inverter
  incr sized
}
detailed_placement
utl::info FLW 948 "clock leaves: $sized inverters sized to [$leaf_inverter getName]"
