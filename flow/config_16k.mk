# the 16 KB derivative: release 1.0's flow with four 1024x32 banks a channel; the build folder,
# netlist and sources are the derivative's (make d16k-*)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(NSQ_ROOT)/flow/nandseq_rev2_flow.sdc

SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# Banks 30 um from their pad edges and 80 um from the side edges, which leaves about 213 x 211 um
# between the two blocks' near corners; the floorplan check takes the derivative's inset range
# wherever BANK_PAD_INSET is set.
export MACRO_PLACEMENT_TCL = $(NSQ_ROOT)/flow/macro_place_16k.tcl
export BANK_PAD_INSET = 30
export BANK_SIDE_INSET = 80

# flash bands beside the blocks, and each SRAM's read capture registers in a strip at its pins
export PRE_GLOBAL_PLACE_TCL = $(NSQ_ROOT)/flow/regions_16k.tcl
export CAPTURE_DEPTH = 30
export NORTH_BAND_UNITS = u_core.u_ch0.u_io.*
export EAST_BAND_UNITS = u_core.u_ch1.u_io.*

# each channel's RE# register and DQ capture registers in a box by their pads: channel 0's in the
# north band, channel 1's RE# and bits 0 to 3 north of its block, bits 4 to 7 south of it
export IO_REGISTER_BOXES = 0 re 1330 2150 1545 2294 0 dq0-7 1600 2196 2294 2294 \
  1 re 2200 1322 2294 1385 1 dq0-3 2200 1385 2294 1470 1 dq4-7 1900 350 2294 407

# spare groups as release 1.0's, with the pad-side points of the blocks dropped and a second flop
# in each group, since the blocks leave fewer points: one flop gave 1.53% of the cell area
export PRE_RESIZE_TCL = $(NSQ_ROOT)/flow/spare_cells_16k.tcl

# the banks clocked one tree stage early, then release 1.0's steps after the tree
export POST_CTS_TCL = $(NSQ_ROOT)/flow/cts_post_16k.tcl
export EARLY_CLOCK_MACROS = u_core.u_ch?.u_buf.u_bank?.u_mem

include $(NSQ_ROOT)/flow/timer_16k.mk
