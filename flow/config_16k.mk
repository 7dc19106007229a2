# the 16 KB derivative: release 1.0's flow with four 1024x32 banks a channel; the build folder,
# netlist and sources are the derivative's (make d16k-*)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

include $(NSQ_ROOT)/flow/timer_16k.mk
