# Each check runs on the latest database unless CHECK_DB (an .odb, or a DEF with CHECK_LEFS)
# or CHECK_NETLIST names another.

ifndef PNR_RUN
include tools/tools.mk
endif
include tools/netsim.mk

NSQ_BUILD ?= $(abspath build/nandseq)
export CHECK_BUILD ?= build/checks
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
NETSIM_THREADS = $(CHECK_THREADS)
CHECK_RUN = taskset -c $(CHECK_CPUS)
CHECK_PNR = $(CHECK_RUN) $(PNR_RUN) -threads $(CHECK_THREADS)

CHECK_RESULTS ?= $(NSQ_BUILD)/flow/results/ihp-sg13g2/nandseq/base
CHECK_STAGES = 3_place 4_cts 5_route 6_final
export CHECK_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_RESULTS)/$(stage).odb)))
CHECK_SYNTH ?= $(NSQ_BUILD)/synth/nandseq.v
CHECK_NETLIST ?=
CHECK_STITCH_LOG ?= $(NSQ_BUILD)/flow/logs/ihp-sg13g2/nandseq/base/3_3_place_gp.log

# kit views: simulation models, slow-corner Liberty, LEFs for a DEF
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_MODELS = $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export CHECK_LIBS = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lef/$(sram).lef)
export CHECK_SDC = constraints/nandseq_func.sdc
export CHECK_RC = $(CHECK_PLATFORM)/setRC.tcl
export CHECK_RCX = $(CHECK_PLATFORM)/rcx_patterns.rules

# limits of the specification
export LATENCY_LIMIT = 3.5
export SKEW_LIMIT = 0.6
export SPARE_PREFIX ?= spare_
export SPARE_DISTANCE = 250
export SPARE_SHARE = 2.0
export DECAP_SHARE = 50
export FANOUT_LIMIT = 8

.PHONY: checks check-scan check-reset check-clock check-spare check-decap check-electrical check-cases bsdl \
  check-bsdl check-bsdl-rev1 check-bsdl-rev2 bsdl-parser

checks: check-scan check-reset check-clock check-spare check-decap check-electrical

# a layout check: the script's exit code and its PASS line both count
layout_check = $(CHECK_PNR) scripts/$(1).tcl > $(CHECK_BUILD)/$(1).log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL)|^  ' $(CHECK_BUILD)/$(1).log; \
  [ $$code -eq 0 ] && grep -q '^PASS' $(CHECK_BUILD)/$(1).log

$(CHECK_BUILD):
	mkdir -p $@

check-scan: | $(CHECK_BUILD)
ifeq ($(CHECK_NETLIST),)
	@DESIGN_DB=$(CHECK_DB) NETLIST=$(CHECK_BUILD)/stitched.v $(CHECK_PNR) scripts/write_netlist.tcl \
	  > $(CHECK_BUILD)/write_netlist.log 2>&1 || (tail -3 $(CHECK_BUILD)/write_netlist.log; \
	  echo "FAIL scan shift: no netlist from '$(CHECK_DB)'"; exit 1)
endif
	@$(CHECK_RUN) python3 scripts/scan_shift.py --netlist $(or $(CHECK_NETLIST),$(CHECK_BUILD)/stitched.v) \
	  --simulate '$(NETSIM_COMMAND)' --models $(CHECK_MODELS) --stitch-log $(CHECK_STITCH_LOG) \
	  --spare-prefix $(SPARE_PREFIX) --work $(CHECK_BUILD)/scan_shift

check-reset: | $(CHECK_BUILD)
	@$(CHECK_RUN) python3 scripts/reset_outputs.py --netlist $(CHECK_SYNTH) --simulate '$(NETSIM_COMMAND)' \
	  --models $(CHECK_MODELS) --work $(CHECK_BUILD)/reset_outputs

check-clock: | $(CHECK_BUILD)
	@$(call layout_check,clock_tree)

check-spare: | $(CHECK_BUILD)
	@$(call layout_check,spare_cells)

check-decap: | $(CHECK_BUILD)
	@$(call layout_check,decap_share)

check-electrical: | $(CHECK_BUILD)
	@$(call layout_check,check_electrical)

# One BSDL description per revision, written from the boundary register's table once the table
# agrees with the interface specification, the pad order and the revision's own RTL top, with the
# IDCODE of the interface's sentence for that version. Revision 2's RTL is the patched copy that
# make rev2-src writes. The BSDL parser (Debian package urjtag) reads each back for its syntax
# only, and exits 0 whatever it finds, so its lines are judged.
BSDL_FILE ?= doc/nandseq.bsd
BSDL_RTL ?= rtl
BSDL_REV2_FILE ?= doc/nandseq_rev2.bsd
BSDL_REV2_RTL ?= build/rev2/src/rtl
BSDL_REV2_SOURCE ?= build/rev2/src/design.json
BSDL_TABLE ?= tb/nsq_boundary.txt
# the RTL folder that a description names, when a speed grade's RTL is checked against it
BSDL_NAMED_RTL ?=
BSDL_DOCS = scripts/bsdl.py tb/nsq_boundary.txt doc/interface.rst doc/spec.rst doc/integration.rst design.json
BSDL_SOURCES = $(BSDL_DOCS) rtl/nandseq.sv rtl/nsq_bsr.sv rtl/nsq_tap.sv
BSDL_PARSER ?= jtag
BSDL_PARSER_PACKAGE ?= urjtag

bsdl: $(BSDL_FILE) $(BSDL_REV2_FILE)

$(BSDL_FILE): $(BSDL_SOURCES)
	python3 scripts/bsdl.py --revision 1 --rtl $(BSDL_RTL) --output $@

$(BSDL_REV2_FILE): $(BSDL_DOCS) $(BSDL_REV2_SOURCE)
	python3 scripts/bsdl.py --revision 2 --rtl $(BSDL_REV2_RTL) --output $@

# the parser is installed from the distribution when it is missing; without it the check fails
bsdl-parser: | $(CHECK_BUILD)
	@command -v $(BSDL_PARSER) > /dev/null || [ -z "$(BSDL_PARSER_PACKAGE)" ] || ! command -v apt-get > /dev/null || { \
	  echo "bsdl: installing $(BSDL_PARSER_PACKAGE)"; export DEBIAN_FRONTEND=noninteractive; \
	  { apt-get install -y -qq $(BSDL_PARSER_PACKAGE) \
	    || { apt-get update -qq && apt-get install -y -qq $(BSDL_PARSER_PACKAGE); }; } > $(CHECK_BUILD)/bsdl_install.log 2>&1 \
	  || tail -3 $(CHECK_BUILD)/bsdl_install.log; }
	@command -v $(BSDL_PARSER) > /dev/null || { \
	  echo "FAIL bsdl: no BSDL parser $(BSDL_PARSER), so no description was checked"; exit 1; }

# revision, description, RTL folder; BSDL_PART_ARGS names another part with the same TAP
BSDL_PART_ARGS ?=
define bsdl_check
	@python3 scripts/bsdl.py --revision $(1) --rtl $(3) $(if $(BSDL_NAMED_RTL),--named-rtl $(BSDL_NAMED_RTL)) \
	  --table $(BSDL_TABLE) $(BSDL_PART_ARGS) --check $(2)
	@echo "bsdl test $(2)" | $(BSDL_PARSER) -q > $(CHECK_BUILD)/bsdl_parse_rev$(1).log 2>&1; \
	  if grep -q -e '-E-' -e '^error' $(CHECK_BUILD)/bsdl_parse_rev$(1).log \
	    || ! grep -q 'passed BSDL stage correctly' $(CHECK_BUILD)/bsdl_parse_rev$(1).log; then \
	    grep -v 'Multiple opcode patterns' $(CHECK_BUILD)/bsdl_parse_rev$(1).log; \
	    echo "FAIL bsdl: the parser rejects $(2)"; exit 1; fi
	@echo "PASS bsdl: $(2) read by the BSDL parser"
endef

check-bsdl: check-bsdl-rev1 check-bsdl-rev2

check-bsdl-rev1: bsdl-parser | $(CHECK_BUILD)
	$(call bsdl_check,1,$(BSDL_FILE),$(BSDL_RTL))

check-bsdl-rev2: bsdl-parser $(BSDL_REV2_SOURCE) | $(CHECK_BUILD)
	$(call bsdl_check,2,$(BSDL_REV2_FILE),$(BSDL_REV2_RTL))

# every check seen to fail on a bad input, and for the reason given
CASE_BUILD = $(CHECK_BUILD)/cases
CASE_PLACED ?= $(CHECK_RESULTS)/3_place.odb
CASE_CLOCKED ?= $(lastword $(wildcard $(foreach stage,4_cts 5_route 6_final,$(CHECK_RESULTS)/$(stage).odb)))
CASE_ROUTED ?= $(lastword $(wildcard $(foreach stage,5_route 6_final,$(CHECK_RESULTS)/$(stage).odb)))
expect_fail = $(MAKE) --no-print-directory -f scripts/checks.mk $(1) CHECK_BUILD=$(CASE_BUILD)/$(2) $(3) \
  > $(CASE_BUILD)/$(2).log 2>&1 && { cat $(CASE_BUILD)/$(2).log; echo "FAIL case $(2): the check passed"; exit 1; }; \
  grep -q '^FAIL' $(CASE_BUILD)/$(2).log && grep -q '$(4)' $(CASE_BUILD)/$(2).log || { cat $(CASE_BUILD)/$(2).log; \
  echo "FAIL case $(2): the check failed for another reason"; exit 1; }; \
  grep -h -e '^FAIL' -e '$(4)' $(CASE_BUILD)/$(2).log | sort -u | sed 's/^/  /'; echo "PASS case $(2): seen to fail"

CASE_TARGETS = case-scan-cut case-scan-hold case-scan-swap case-reset case-clock case-spare case-spare-used case-decap \
  case-electrical case-bsdl case-bsdl-idcode case-bsdl-rtl case-bsdl-parser
.PHONY: $(CASE_TARGETS)
check-cases: $(CASE_TARGETS)

$(CASE_BUILD)/stitched.v:
	mkdir -p $(CASE_BUILD)
	DESIGN_DB=$(CASE_PLACED) NETLIST=$@ $(CHECK_PNR) scripts/write_netlist.tcl > $(CASE_BUILD)/write_netlist.log 2>&1

case-scan-cut: $(CASE_BUILD)/stitched.v
	python3 tests/cases/scan_break.py $< $(CASE_BUILD)/scan_cut.v cut 3 400
	@$(call expect_fail,check-scan,scan_cut,CHECK_NETLIST=$(CASE_BUILD)/scan_cut.v,broken after)

case-scan-hold: $(CASE_BUILD)/stitched.v
	python3 tests/cases/scan_break.py $< $(CASE_BUILD)/scan_hold.v hold 5 300
	@$(call expect_fail,check-scan,scan_hold,CHECK_NETLIST=$(CASE_BUILD)/scan_hold.v,never repeats)

case-scan-swap: $(CASE_BUILD)/stitched.v
	python3 tests/cases/scan_break.py $< $(CASE_BUILD)/scan_swap.v swap 2 3
	@$(call expect_fail,check-scan,scan_swap,CHECK_NETLIST=$(CASE_BUILD)/scan_swap.v,instead of)

case-reset:
	mkdir -p $(CASE_BUILD)
	python3 tests/cases/reset_break.py $(CHECK_SYNTH) $(CASE_BUILD)/reset_we.v 'u_core.u_ch1.u_io.we_n*'
	@$(call expect_fail,check-reset,reset_we,CHECK_SYNTH=$(CASE_BUILD)/reset_we.v,unknown ch1_we_n)

case-clock:
	mkdir -p $(CASE_BUILD)
	@DESIGN_DB=$(CASE_CLOCKED) CASE_DB=$(CASE_BUILD)/clock_delay.odb $(CHECK_PNR) tests/cases/clock_delay.tcl \
	  > $(CASE_BUILD)/clock_delay_make.log 2>&1 || (tail -3 $(CASE_BUILD)/clock_delay_make.log; \
	  echo "FAIL case clock_delay: no database after the clock tree ('$(CASE_CLOCKED)')"; exit 1)
	@$(call expect_fail,check-clock,clock_delay,CHECK_DB=$(CASE_BUILD)/clock_delay.odb,FAIL clock tree: insertion)

case-spare:
	mkdir -p $(CASE_BUILD)
	DESIGN_DB=$(CASE_PLACED) CASE_DB=$(CASE_BUILD)/spare_hole.odb PITCH=250 COPIES=3 HOLE="1100 1100 1700 1700" \
	  $(CHECK_PNR) tests/cases/spare_grid.tcl > $(CASE_BUILD)/spare_hole_make.log 2>&1
	@$(call expect_fail,check-spare,spare_hole,CHECK_DB=$(CASE_BUILD)/spare_hole.odb,FAIL spare cells: largest distance)

# every spare group around the core centre taken into use, which leaves its cells too far from
# an unused group and the unused area under the share
case-spare-used:
	mkdir -p $(CASE_BUILD)
	@DESIGN_DB=$(CASE_ROUTED) CASE_DB=$(CASE_BUILD)/spare_used.odb REGION="700 700 1700 1700" \
	  $(CHECK_PNR) tests/cases/spare_used.tcl > $(CASE_BUILD)/spare_used_make.log 2>&1 || (tail -3 $(CASE_BUILD)/spare_used_make.log; \
	  echo "FAIL case spare_used: no routed database ('$(CASE_ROUTED)')"; exit 1)
	@$(call expect_fail,check-spare,spare_used,CHECK_DB=$(CASE_BUILD)/spare_used.odb,the used spares cause the miss)

case-decap:
	mkdir -p $(CASE_BUILD)
	DESIGN_DB=$(CASE_PLACED) CASE_DB=$(CASE_BUILD)/decap_thin.odb KEEP=0.4 \
	  $(CHECK_PNR) tests/cases/decap_fill.tcl > $(CASE_BUILD)/decap_thin_make.log 2>&1
	@$(call expect_fail,check-decap,decap_thin,CHECK_DB=$(CASE_BUILD)/decap_thin.odb,of the free row space)

case-electrical:
	mkdir -p $(CASE_BUILD)
	@DESIGN_DB=$(CASE_ROUTED) CASE_DB=$(CASE_BUILD)/fanout_load.odb $(CHECK_PNR) tests/cases/fanout_load.tcl \
	  > $(CASE_BUILD)/fanout_load_make.log 2>&1 || (tail -3 $(CASE_BUILD)/fanout_load_make.log; \
	  echo "FAIL case fanout_load: no routed database ('$(CASE_ROUTED)')"; exit 1)
	@$(call expect_fail,check-electrical,fanout_load,CHECK_DB=$(CASE_BUILD)/fanout_load.odb,max fanout u_pad_rst_n/p2c)

case-bsdl: $(BSDL_REV2_SOURCE)
	mkdir -p $(CASE_BUILD)
	python3 tests/cases/boundary_swap.py $(BSDL_TABLE) $(CASE_BUILD)/boundary_swap.txt 2 3
	@$(call expect_fail,check-bsdl,boundary_swap,BSDL_TABLE=$(CASE_BUILD)/boundary_swap.txt,the table has)

# release 1.0's description, then release 1.0's RTL, given to the check of revision 2
case-bsdl-idcode: $(BSDL_REV2_SOURCE)
	mkdir -p $(CASE_BUILD)
	@$(call expect_fail,check-bsdl-rev2,rev1_description,BSDL_REV2_FILE=$(BSDL_FILE),gives IDCODE 0x14E53001)

case-bsdl-rtl: $(BSDL_REV2_SOURCE)
	mkdir -p $(CASE_BUILD)
	@$(call expect_fail,check-bsdl-rev2,rev1_rtl,BSDL_REV2_RTL=$(BSDL_RTL),IDCODE differs from the interface)

case-bsdl-parser:
	mkdir -p $(CASE_BUILD)
	@$(call expect_fail,check-bsdl-rev1,no_parser,BSDL_PARSER=$(CASE_BUILD)/no_parser/jtag BSDL_PARSER_PACKAGE=,no BSDL parser)
