# the 125 MHz speed grade: release 1.0's flow and macro placement with the core clock at 8.0 ns;
# the build folder, netlist and sources are the grade's (make g125-*)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NSQ_ROOT)/flow/nandseq_125_flow.sdc

# revision 2's post-tree step, with the leaf buffers at buf_4; the grade's tree has no leaf inverters
export POST_CTS_TCL = $(NSQ_ROOT)/flow/cts_post_rev2.tcl

# each SRAM's read capture registers in a strip along its pin edge
export PRE_GLOBAL_PLACE_TCL = $(NSQ_ROOT)/flow/regions_125.tcl
export CAPTURE_DEPTH = 30

# each channel's RE# register and DQ capture registers in a box by their pads, as revision 2's
export IO_REGISTER_BOXES = 0 re 1330 2215 1560 2294 0 dq0-7 1780 2000 2120 2294 \
  1 re 2215 1100 2294 1330 1 dq0-7 2215 500 2294 1100

# the routed timer of the derivative, so that the ECO repairs what the sign-off reads
include $(NSQ_ROOT)/flow/timer_16k.mk
