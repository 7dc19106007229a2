# The 16 KB derivative's settings with its bank blocks 30 um from the side edges as well as from the
# pad edges, which would put their halos into the host transmit band on the west and the TAP band
# on the south; scripts/check_floorplan.py must fail on the setting and on the placement made
# with 80 um.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config_16k.mk
export BANK_SIDE_INSET = 30
