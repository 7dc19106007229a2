# the speed grade's settings with capture strips of 10 um, which its placed capture registers overrun
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config_125.mk
export CAPTURE_DEPTH = 10
