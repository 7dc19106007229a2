# revision 2: release 1.0's flow, floorplan and pad ring; the build folder, netlist and sources
# are revision 2's (make rev2-*)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NSQ_ROOT)/flow/nandseq_rev2_flow.sdc
export POST_CTS_TCL = $(NSQ_ROOT)/flow/cts_post_rev2.tcl

# release 1.0's pad bands, and each channel's RE# register and DQ capture registers in a box by
# their pads (channel, group, box in um): channel 0's above its microcode SRAM and east of it,
# channel 1's in the east band beside its banks
export PRE_GLOBAL_PLACE_TCL = $(NSQ_ROOT)/flow/regions_rev2.tcl
export IO_REGISTER_BOXES = 0 re 1330 2215 1560 2294 0 dq0-7 1780 2000 2120 2294 \
  1 re 2215 1100 2294 1330 1 dq0-7 2215 500 2294 1100

# the routed timer of the derivative, so that the ECO repairs what the sign-off reads
include $(NSQ_ROOT)/flow/timer_16k.mk
