export DESIGN_NAME = nandseq
export DESIGN_NICKNAME = nandseq
export PLATFORM = ihp-sg13g2

NSQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NSQ_BUILD ?= $(NSQ_ROOT)/build/nandseq
include $(NSQ_ROOT)/tools/tools.mk
export OPENROAD_EXE := $(PNR_EXE)
export NUM_CORES ?= 8

# synthesis is run outside the flow, which takes its netlist
export VERILOG_FILES = $(NSQ_BUILD)/synth/nandseq.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(NSQ_ROOT)/flow/nandseq_flow.sdc
export NSQ_FLOW_SDC = $(SDC_FILE)

# libraries, slow and fast corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# pads, never used as buffers; one flop kind before the scan swap
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_sdfrbp_* sg13g2_sdfbbp_1
export DONT_BUFFER_PORTS = 1

# die and core, both set by the pad ring: 24 pads of 80 um and 2 um fillers a side, 17 um at
# each corner, 180 um corners and 140 um for bond pads and seal ring; the core 25.6 um inside the pads
export DIE_AREA = 0 0 2640 2640
export CORE_AREA = 345.6 347.76 2294.4 2294.46

# pad ring, each side in the specification's order, clockwise from the southwest corner
export FOOTPRINT_TCL = $(NSQ_ROOT)/flow/pad_ring.tcl
export IO_PAD_GAP = 2
export IO_CORNER_GAP = 17
export IO_WEST_PINS = u_pad_host_rx_ready u_pad_host_rx_valid \
  u_pad_host_rx_data_0 u_pad_host_rx_data_1 u_pad_host_rx_data_2 u_pad_host_rx_data_3 \
  u_pad_host_rx_clk \
  u_pad_host_rx_data_4 u_pad_host_rx_data_5 u_pad_host_rx_data_6 u_pad_host_rx_data_7 \
  u_pad_vdd_w0 u_pad_vss_w0 \
  u_pad_host_tx_data_0 u_pad_host_tx_data_1 u_pad_host_tx_data_2 u_pad_host_tx_data_3 \
  u_pad_host_tx_clk \
  u_pad_host_tx_data_4 u_pad_host_tx_data_5 u_pad_host_tx_data_6 u_pad_host_tx_data_7 \
  u_pad_host_tx_valid u_pad_host_tx_ready
export IO_NORTH_PINS = u_pad_iovss_n0 u_pad_iovdd_n0 u_pad_ch0_wp_n u_pad_ch0_rb_n \
  u_pad_ch0_ce_n_0 u_pad_ch0_ce_n_1 u_pad_ch0_ce_n_2 u_pad_ch0_ce_n_3 \
  u_pad_vdd_n0 u_pad_ch0_cle u_pad_ch0_ale u_pad_ch0_we_n u_pad_ch0_re_n u_pad_vss_n0 \
  u_pad_ch0_dq_0 u_pad_ch0_dq_1 u_pad_ch0_dq_2 u_pad_ch0_dq_3 \
  u_pad_iovdd_n1 u_pad_iovss_n1 \
  u_pad_ch0_dq_4 u_pad_ch0_dq_5 u_pad_ch0_dq_6 u_pad_ch0_dq_7
export IO_EAST_PINS = u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_ch1_wp_n u_pad_ch1_rb_n \
  u_pad_ch1_ce_n_0 u_pad_ch1_ce_n_1 u_pad_ch1_ce_n_2 u_pad_ch1_ce_n_3 \
  u_pad_vdd_e0 u_pad_ch1_cle u_pad_ch1_ale u_pad_ch1_we_n u_pad_ch1_re_n u_pad_vss_e0 \
  u_pad_ch1_dq_0 u_pad_ch1_dq_1 u_pad_ch1_dq_2 u_pad_ch1_dq_3 \
  u_pad_iovdd_e1 u_pad_iovss_e1 \
  u_pad_ch1_dq_4 u_pad_ch1_dq_5 u_pad_ch1_dq_6 u_pad_ch1_dq_7
export IO_SOUTH_PINS = u_pad_iovss_s0 u_pad_irq_n \
  u_pad_slot_id_0 u_pad_slot_id_1 u_pad_slot_id_2 \
  u_pad_vdd_s0 u_pad_vss_s0 \
  u_pad_tdo u_pad_tdi u_pad_tms u_pad_tck u_pad_trst_n \
  u_pad_iovdd_s0 u_pad_vdd_s1 u_pad_vss_s1 \
  u_pad_test_mode u_pad_scan_en u_pad_host_rst_n u_pad_rst_n \
  u_pad_iovss_s1 u_pad_iovdd_s1 u_pad_vdd_s2 u_pad_vss_s2 u_pad_clk
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# macros, rows and blockages
export PRE_FLOORPLAN_TCL = $(NSQ_ROOT)/flow/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(NSQ_ROOT)/flow/macro_place.tcl
export MACRO_HALO = 20
export BANK_CHANNEL = 80
export BANK_GAP = 40
export TAPCELL_TCL = $(NSQ_ROOT)/flow/rows.tcl

# power grid
export PDN_TCL = $(NSQ_ROOT)/flow/pdn.tcl

# scan: swap after the floorplan, stitch by location after global placement
export POST_FLOORPLAN_TCL = $(NSQ_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(NSQ_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export SYNC_FIRST_STAGE = \.meta(\\?\[[0-9]+\\?\])?\$$

# placement: pad-facing registers and boundary cells in bands along their sides
export PRE_GLOBAL_PLACE_TCL = $(NSQ_ROOT)/flow/regions.tcl
export PAD_BAND_DEPTH = 100
export PLACE_DENSITY = 0.60

# spare groups after global placement
export PRE_RESIZE_TCL = $(NSQ_ROOT)/flow/spare_cells.tcl
export SPARE_PITCH = 250
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0

# routing layers; TopMetal1 and TopMetal2 carry the grid. Tracks on the cells' grid and a
# reserve that falls from Metal2 upward
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(NSQ_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(NSQ_ROOT)/flow/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# clock tree: a buf_16 trunk from the clk pad to the core centre, then the tree builder from its
# end; leaves of 8 for the fanout limit, skew bounded, no buffer distance (100 um was taken as
# 151 um and gave a 31-level tree with 3.6 ns of insertion)
export PRE_CTS_TCL = $(NSQ_ROOT)/flow/cts_pre.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STAGES = 4
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3

# the two TDO registers take tck from the pad through one inverter of their own
export TDO_CLOCK_CELL = sg13g2_inv_4

# constraints are read again behind the tree, and repair keeps hold margin for the SRAMs; the
# post-tree step (flow/cts_post_leaves.tcl) runs revision 2's, which runs flow/cts_post.tcl and
# sizes the leaf buffers to buf_4, and then sizes the leaf inverters to inv_4, since a leaf sized
# for a short net can drive boundary cells across a pad band
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NSQ_ROOT)/flow/cts_post_leaves.tcl
export HOLD_SLACK_MARGIN = 0.1

# decap before detailed routing, plain fill after it: decap cells as fill break M1.b
export PRE_DETAIL_ROUTE_TCL = $(NSQ_ROOT)/flow/decap.tcl
export DECAP_SHARE = 60
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# timing ECO on the routed database
export ECO_SETUP_MARGIN = 0.05
