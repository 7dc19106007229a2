# Routed timing reads the router's extraction from a copy of the kit's rules with every
# capacitance scaled. The sign-off scales the same rules by 1.12 at the slow corner, but the
# router's extraction gives about 3% more capacitance and less resistance from them, and 1.10
# brought the grade's hundred worst setup endpoints within 50 ps of the sign-off (run record
# "Routed timing of the flow against the sign-off"). The platform sets RCX_RULES after this file.
ROUTED_CAP_FACTOR = 1.10
override export RCX_RULES := $(NSQ_BUILD)/flow/rcx_slow_$(ROUTED_CAP_FACTOR).rules
RCX_SCALE_ERROR := $(shell python3 $(NSQ_ROOT)/scripts/scale_rcx_rules.py \
  $(PLATFORM_DIR_IHP)/rcx_patterns.rules $(ROUTED_CAP_FACTOR) $(RCX_RULES) 2>&1)
ifneq ($(RCX_SCALE_ERROR),)
$(error $(RCX_SCALE_ERROR))
endif

# Repair before detailed routing keeps a margin of setup slack, since the global route's estimate
# read the derivative's scheduler paths 0.9 to 1.4 ns better than the routed timer.
export SETUP_SLACK_MARGIN = 1.0
export PRE_GLOBAL_ROUTE_TCL = $(NSQ_ROOT)/flow/grt_pre.tcl
