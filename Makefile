# hahndorf-nandseq: RTL to layout
# Each stage keeps its database under $(BUILD) and runs again only when the content of its
# inputs changed, as scripts/content_stamp.sh records them.

include tools/tools.mk

# protocol models (make model), outside CI, and the implementation checks (make checks)
include model/model.mk
include scripts/checks.mk
include tools/equiv.mk
include ci.mk
.DEFAULT_GOAL := all

BUILD ?= build/nandseq
export NSQ_BUILD := $(abspath $(BUILD))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the flow configuration, the flow's constraints, the functional constraints that synthesis and
# the ECO read, and the prefix of each mode's constraints: release 1.0's unless a speed grade's
# targets (g125-*) give others
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC ?= flow/nandseq_flow.sdc
FUNC_SDC ?= constraints/nandseq_func.sdc
MODE_SDC_PREFIX ?= nandseq
SIGNOFF_CONFIG ?= signoff/nandseq.toml
FLOW_EXTRA_INPUTS ?= flow/cts_post_rev2.tcl flow/cts_post_leaves.tcl
THREADS ?= 8
PYTHON_EXE ?= python3
CPUS ?= 0-7

FLOW = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(NSQ_BUILD)/flow NUM_CORES=$(THREADS)
RESULTS = $(NSQ_BUILD)/flow/results/ihp-sg13g2/nandseq/base
REPORTS = $(NSQ_BUILD)/flow/reports/ihp-sg13g2/nandseq/base
STAMPS = $(NSQ_BUILD)/stamps
STAMP = scripts/content_stamp.sh
NETLIST = $(NSQ_BUILD)/synth/nandseq.v

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk \
  constraints/nandseq_common.sdc constraints/nandseq_ports.sdc constraints/nandseq_func.sdc \
  $(filter-out constraints/nandseq_func.sdc,$(FUNC_SDC))
FLOORPLAN_INPUTS = $(NETLIST) flow/config.mk flow/nandseq_flow.sdc constraints/nandseq_common.sdc \
  $(filter-out flow/config.mk flow/nandseq_flow.sdc,$(FLOW_CONFIG) $(FLOW_SDC)) $(FLOW_EXTRA_INPUTS) \
  constraints/nandseq_ports.sdc \
  flow/floorplan_pre.tcl flow/pad_ring.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/regions.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS = $(STAMPS)/cts
ROUTE_INPUTS = $(STAMPS)/grt flow/decap.tcl
FINISH_INPUTS = $(STAMPS)/route
ECO_SCRIPT ?= flow/eco.tcl
ECO_INPUTS = $(STAMPS)/route $(sort flow/eco.tcl $(ECO_SCRIPT))
ECO_RESULTS = $(NSQ_BUILD)/flow/results/ihp-sg13g2/nandseq/eco

# revision 2: patched sources, synthesis, and the ECO variant of the flow
REV2 = build/rev2
export NSQ_REV2 := $(abspath $(REV2))
REV2_SRC = $(REV2)/src
REV2_PATCHES = $(wildcard eco/rev2_*.patch)
REV2_NETLIST = $(NSQ_REV2)/synth/nandseq.v
REV2_RESULTS = $(NSQ_REV2)/flow/results/ihp-sg13g2/nandseq/eco
REV2_RTL_FILES = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
DIE_SIDE = 2640
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: all synth floorplan place cts grt route finish eco gds picture handoff check-handoff density signoff check layout-check early ci clean FORCE
all: place

# synthesis
synth: $(NETLIST)
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)
$(NETLIST): $(STAMPS)/synth
	mkdir -p $(dir $@)
	taskset -c $(CPUS) $(SYNTH_RUN) $(dir $@) $(FUNC_SDC) $(RTL_FILES) > $(dir $@)synth.log 2>&1 \
	  || (tail -20 $(dir $@)synth.log; exit 1)

# floorplan: pad ring, macros, rows, power grid, scan swap
floorplan: $(RESULTS)/2_floorplan.odb
$(STAMPS)/floorplan: $(NETLIST) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# placement through global placement, scan stitch, repair and detailed placement
place: $(RESULTS)/3_place.odb $(NSQ_BUILD)/3_place.def
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(FLOW) do-place
$(NSQ_BUILD)/3_place.def: $(RESULTS)/3_place.odb
	DESIGN_DB=$< DESIGN_DEF=$@ $(PNR_RUN) scripts/write_def.tcl

# later stages
cts: $(RESULTS)/4_cts.odb
$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS)
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts

# global routing and its repair, judged before detailed routing starts
grt: $(RESULTS)/5_1_grt.odb
$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(GRT_INPUTS)
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(REPORTS)/congestion*.rpt
	$(FLOW) do-5_1_grt
	@if ls $(REPORTS)/congestion*.rpt > /dev/null 2>&1; then echo "global route overflow:"; grep -h comment $(REPORTS)/congestion*.rpt; fi

# decap, detailed routing with antenna repair, fill cells
route: $(RESULTS)/5_route.odb
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(RESULTS)/6_final.odb
$(STAMPS)/finish: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(FINISH_INPUTS)
$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(FLOW) do-finish

# timing ECO on the routed database, then the final stages of the eco variant
eco: $(ECO_RESULTS)/6_final.odb
$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS)
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco
	$(FLOW) run CORNERS=slow ECO_SDC=$(CURDIR)/$(FUNC_SDC) \
	  RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_report

# FILL_ARGS: options of the own fill for a layout that needs them (the 16 KB derivative's)
FILL_ARGS ?=
# sealed GDS of the eco variant, TopMetal fill by the kit's script, then our own fill of Metal1 to
# Metal5, Activ and GatPoly (the kit's Activ fill takes over half an hour on this die, and its
# metal fill leaves the core below the local density), then the kit's density rules
gds: $(NSQ_BUILD)/nandseq.gds
$(NSQ_BUILD)/gds/sealring.gds:
	mkdir -p $(dir $@)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$@ \
	  > $(dir $@)sealring.log 2>&1
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(NSQ_BUILD)/gds/sealring.gds
	$(FLOW) FLOW_VARIANT=eco SEAL_GDS=$(NSQ_BUILD)/gds/sealring.gds do-gds
$(NSQ_BUILD)/gds/topmetal_fill.gds: $(ECO_RESULTS)/6_final.gds
	taskset -c $(CPUS) $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal $< \
	  > $(NSQ_BUILD)/gds/topmetal_fill.log 2>&1
$(NSQ_BUILD)/nandseq.gds: $(NSQ_BUILD)/gds/topmetal_fill.gds scripts/fill_chip.py
	taskset -c $(CPUS) python3 scripts/fill_chip.py --input $< --output $@ $(FILL_ARGS) > $(NSQ_BUILD)/gds/fill_chip.log 2>&1 \
	  || (tail -5 $(NSQ_BUILD)/gds/fill_chip.log; exit 1)
	cat $(NSQ_BUILD)/gds/fill_chip.log

# picture of the routed chip with its seal ring, before fill; doc/images/routed.png is a copy
picture: $(NSQ_BUILD)/routed.png
$(NSQ_BUILD)/routed.png: $(ECO_RESULTS)/6_final.gds scripts/layout_picture.py
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/layout_picture.py --layout $< \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --output $@ --width 1200

# hand-off views: the sealed GDS, the final netlists, the abstract LEF, the constraints by mode
# as the final layout was timed, and the parasitics and a timing view at each corner, each corner
# in a session of its own so that no view takes another corner's clock-to-output
# of the layout in BUILD: release 1.0's here, revision 2's by make rev2-handoff
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS = $(NSQ_BUILD)/flow/results/ihp-sg13g2/nandseq/$(HANDOFF_VARIANT)
HANDOFF_GDS = $(NSQ_BUILD)/nandseq.gds
HANDOFF_BSDL ?= doc/nandseq.bsd
HANDOFF = $(NSQ_BUILD)/handoff_$(HANDOFF_VARIANT)
HANDOFF_WORK = $(NSQ_BUILD)/handoff_work_$(HANDOFF_VARIANT)
HANDOFF_MODES = func shift mbist bscan

# corner and capacitance factor, as sign-off extracts them: maximum RC at slow, minimum at fast
HANDOFF_CORNERS = slow:1.12 typ:1.0 fast:0.88

# boundary-scan description, as make bsdl writes it
BSDL_FILE ?= doc/nandseq.bsd

HANDOFF_VIEWS = nandseq.gds nandseq.v nandseq_supplies.v nandseq.lef bondpad_70x70.lib nandseq.bsd \
  $(foreach mode,$(HANDOFF_MODES),nandseq_$(mode).sdc constraints/$(MODE_SDC_PREFIX)_$(mode).sdc) \
  $(foreach entry,$(HANDOFF_CORNERS),nandseq_$(firstword $(subst :, ,$(entry))).spef nandseq_$(firstword $(subst :, ,$(entry))).lib)

HANDOFF_RUN = $(FLOW) FLOW_VARIANT=$(HANDOFF_VARIANT) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) run

handoff: $(HANDOFF_GDS) $(HANDOFF_RESULTS)/6_final.odb
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF)/nandseq.gds
	cp constraints/*.sdc $(HANDOFF)/constraints/
	for mode in $(HANDOFF_MODES); do \
	  { echo 'set ::clock_tree_built 1'; \
	    echo "source [file join [file dirname [file normalize [info script]]] constraints $(MODE_SDC_PREFIX)_$$mode.sdc]"; \
	    echo 'set_propagated_clock [all_clocks]'; } > $(HANDOFF)/nandseq_$$mode.sdc; \
	done
	$(HANDOFF_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -5 $(HANDOFF_WORK)/netlist.log; exit 1; }
	for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; \
	  HANDOFF_CORNER=$$corner HANDOFF_CAP_FACTOR=$${entry#*:} HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_LEFS="$(CHECK_LEFS)" HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def HANDOFF_RCX=$(CHECK_RCX) \
	    taskset -c $(CPUS) openroad -exit -no_init -threads $(THREADS) scripts/handoff_spef.tcl \
	    > $(HANDOFF_WORK)/spef_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spef_$$corner.log; exit 1; }; \
	  $(HANDOFF_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_corner.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner > $(HANDOFF_WORK)/$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	done
	cp views/bondpad_70x70.lib $(HANDOFF)/
	cp $(HANDOFF_BSDL) $(HANDOFF)/nandseq.bsd
	for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF)/$$view ] || { echo "handoff: $$view not written"; exit 1; }; \
	done
	ls -l $(HANDOFF) $(HANDOFF)/constraints

# The DQ capture of mode 3 and mode 0 reads on a database's hand-off views, at each corner: the RE#
# register and its output pad into the board load, the DQ pad arcs and paths to the capture
# registers, and the clock at both ends, give the hold and setup margins of each mode's capture
# edge. DQ_VIEWS and DQ_NAME name the views (revision 2's unless given), DQ_PERIOD the clock period
# (the views' constraints' unless given). Mode 3 takes the interface's words; mode 0 takes the
# TIMING0 reset value of the database's RTL (DQ_RTL), or a word that a host writes (DQ_TIMING0).
# The flash drives DQ as the kit's 16 mA output pad would (DQ_DRIVER=constraints takes the
# constraints' board driver instead). A negative margin, or a corner that did not run through,
# fails. Each mode gets its own verdict line.
DQ_VIEWS ?= $(NSQ_REV2)/handoff_eco
DQ_NAME ?= rev2
DQ_PERIOD ?=
DQ_DRIVER ?=
DQ_RTL ?= $(REV2_SRC)/rtl
DQ_TIMING0 ?=
DQ_TIMING0_WORD = $(or $(DQ_TIMING0),$(shell sed -n "s/.*TIMING0_RESET = 20'h\([0-9A-Fa-f_]*\);.*/0x\1/p" $(DQ_RTL)/nsq_config.sv | tr -d _))
DQ_CAPTURE_ROOT ?= $(NSQ_BUILD)/dq_capture
DQ_CAPTURE_LOG = $(DQ_CAPTURE_ROOT)/$(DQ_NAME)_$(or $(DQ_PERIOD),constraints)$(if $(DQ_DRIVER),_$(DQ_DRIVER))$(if $(DQ_TIMING0),_$(DQ_TIMING0))
DQ_CAPTURE_CORNERS = $(foreach entry,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(entry))))
DQ_CAPTURE_MODES = 3 0
dq-capture:
	rm -rf $(DQ_CAPTURE_LOG)
	mkdir -p $(DQ_CAPTURE_LOG)
	@verdict=0; \
	for corner in $(DQ_CAPTURE_CORNERS); do \
	  DQ_VIEWS=$(abspath $(DQ_VIEWS)) DQ_NAME=$(DQ_NAME) DQ_PERIOD=$(DQ_PERIOD) DQ_DRIVER=$(DQ_DRIVER) \
	    DQ_TIMING0=$(DQ_TIMING0_WORD) \
	    $(FLOW) WORK_HOME=$(DQ_CAPTURE_LOG)/flow FLOW_VARIANT=dq_capture LOG_DIR=$(DQ_CAPTURE_LOG) run \
	    CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/dq_capture.tcl RUN_LOG_NAME_STEM=run_$$corner \
	    > $(DQ_CAPTURE_LOG)/$$corner.log 2>&1 || verdict=1; \
	  grep -e '^re ' -e '^dq_capture ' -e '^FAIL' -e Error $(DQ_CAPTURE_LOG)/$$corner.log \
	    || { tail -5 $(DQ_CAPTURE_LOG)/$$corner.log; verdict=1; }; \
	done; \
	for mode in $(DQ_CAPTURE_MODES); do \
	  mode_verdict=0; \
	  if grep -h '^FAIL dq_capture: ' $(DQ_CAPTURE_LOG)/*.log | grep -v -q ': mode [0-9] capture '; then mode_verdict=1; fi; \
	  figures=$$(for corner in $(DQ_CAPTURE_CORNERS); do grep -h "^dq_capture mode=$$mode " $(DQ_CAPTURE_LOG)/$$corner.log; done \
	    | awk '{ for (i = 2; i <= NF; i++) { split($$i, field, "="); value[field[1]] = field[2] } \
	        if (!n || value["hold"] < hold) { hold = value["hold"]; hold_corner = value["corner"] } \
	        if (!n || value["setup"] < setup) { setup = value["setup"]; setup_corner = value["corner"] } \
	        period = value["period"]; low = value["re_low"]; capture = value["capture_edge"]; n++ } \
	      END { printf "name=%s period=%s re_low=%s capture_edge=%s hold=%s hold_corner=%s setup=%s setup_corner=%s corners=%d", \
	        "$(DQ_NAME)", period, low, capture, hold, hold_corner, setup, setup_corner, n }'); \
	  case "$$figures" in *corners=$(words $(DQ_CAPTURE_CORNERS))) ;; *) mode_verdict=1 ;; esac; \
	  if grep -q "^FAIL dq_capture: mode $$mode " $(DQ_CAPTURE_LOG)/*.log; then mode_verdict=1; fi; \
	  if [ $$mode_verdict -eq 0 ]; then echo "PASS dq_capture mode=$$mode $$figures"; \
	  else echo "FAIL dq_capture mode=$$mode $$figures"; verdict=1; fi; \
	done; \
	exit $$verdict

# The check must fail on the hold side for the grade's views at 8.0 ns once a copy of their
# constraints makes the capture registers' clock late (tests/cases/dq_capture_late_clock.sdc).
# The views as given run first, and their hold side must pass, so that the case's hold failure
# comes from the change alone. Mode 0 must fail on the setup side with a capture one edge early
# (the grade's reset word with capture edge 6 in place of 7), while mode 3 passes in that run.
DQ_CASE_VIEWS ?= $(G125)/handoff_eco
DQ_CASE_RTL ?= $(G125_SRC)/rtl
DQ_CASE_ROOT ?= $(abspath $(G125))/dq_capture
DQ_CASE = $(DQ_CASE_ROOT)/late_clock_views
DQ_CASE_RUN = $(MAKE) --no-print-directory dq-capture DQ_PERIOD=8.0 DQ_CAPTURE_ROOT=$(DQ_CASE_ROOT) DQ_RTL=$(DQ_CASE_RTL)
DQ_HOLD_FAIL = ^FAIL dq_capture: mode 3 capture hold margin .* fast corner
DQ_EARLY_WORD = 0x00066767
DQ_EARLY_FAIL = ^FAIL dq_capture: mode 0 capture setup margin .* slow corner
DQ_CORNERS_DONE = corners=$(words $(DQ_CAPTURE_CORNERS))$$
dq-capture-case:
	rm -rf $(DQ_CASE)
	mkdir -p $(DQ_CASE)
	for file in nandseq.v bondpad_70x70.lib constraints $(foreach corner,$(DQ_CAPTURE_CORNERS),nandseq_$(corner).spef); do \
	  ln -s $(abspath $(DQ_CASE_VIEWS))/$$file $(DQ_CASE)/$$file || exit 1; \
	done
	cat $(DQ_CASE_VIEWS)/nandseq_func.sdc tests/cases/dq_capture_late_clock.sdc > $(DQ_CASE)/nandseq_func.sdc
	@$(DQ_CASE_RUN) DQ_VIEWS=$(DQ_CASE_VIEWS) DQ_NAME=case_as_given > $(DQ_CASE_ROOT)/case_as_given.log 2>&1; \
	grep -q '^[A-Z]* dq_capture mode=3 name=.* $(DQ_CORNERS_DONE)' $(DQ_CASE_ROOT)/case_as_given.log \
	  && ! grep -q -e '$(DQ_HOLD_FAIL)' -e '^FAIL dq_capture: mode 0 capture hold' $(DQ_CASE_ROOT)/case_as_given.log \
	  || { cat $(DQ_CASE_ROOT)/case_as_given.log; echo "FAIL case late_clock: the views as given do not pass the hold side"; exit 1; }
	@$(DQ_CASE_RUN) DQ_VIEWS=$(DQ_CASE) DQ_NAME=case_late_clock > $(DQ_CASE_ROOT)/case_late_clock.log 2>&1 \
	  && { cat $(DQ_CASE_ROOT)/case_late_clock.log; echo "FAIL case late_clock: the check passed"; exit 1; }; \
	grep -q '$(DQ_HOLD_FAIL)' $(DQ_CASE_ROOT)/case_late_clock.log \
	  && grep -q '^FAIL dq_capture mode=3 name=.* $(DQ_CORNERS_DONE)' $(DQ_CASE_ROOT)/case_late_clock.log \
	  && ! grep '^FAIL dq_capture: ' $(DQ_CASE_ROOT)/case_late_clock.log | grep -v -q ': mode [03] capture hold' \
	  || { cat $(DQ_CASE_ROOT)/case_late_clock.log; echo "FAIL case late_clock: the check failed for another reason"; exit 1; }; \
	grep -h -e '^[A-Z]* dq_capture mode=' $(DQ_CASE_ROOT)/case_as_given.log | sed 's/^/  as given: /'; \
	grep -e '^FAIL dq_capture' $(DQ_CASE_ROOT)/case_late_clock.log | sed 's/^/  /'; echo "PASS case late_clock: seen to fail"
	@$(DQ_CASE_RUN) DQ_VIEWS=$(DQ_CASE_VIEWS) DQ_NAME=case_early_capture DQ_TIMING0=$(DQ_EARLY_WORD) \
	  > $(DQ_CASE_ROOT)/case_early_capture.log 2>&1 \
	  && { cat $(DQ_CASE_ROOT)/case_early_capture.log; echo "FAIL case early_capture: the check passed"; exit 1; }; \
	grep -q '$(DQ_EARLY_FAIL)' $(DQ_CASE_ROOT)/case_early_capture.log \
	  && grep -q '^FAIL dq_capture mode=0 name=.* capture_edge=6 .*$(DQ_CORNERS_DONE)' $(DQ_CASE_ROOT)/case_early_capture.log \
	  && grep -q '^PASS dq_capture mode=3 name=.* $(DQ_CORNERS_DONE)' $(DQ_CASE_ROOT)/case_early_capture.log \
	  && ! grep '^FAIL dq_capture: ' $(DQ_CASE_ROOT)/case_early_capture.log | grep -v -q ': mode 0 capture setup' \
	  || { cat $(DQ_CASE_ROOT)/case_early_capture.log; echo "FAIL case early_capture: the check failed for another reason"; exit 1; }; \
	grep -e '^[A-Z]* dq_capture mode=' -e '^FAIL dq_capture: ' $(DQ_CASE_ROOT)/case_early_capture.log | sed 's/^/  /'; \
	echo "PASS case early_capture: seen to fail"

# the hand-off LEF and GDS against the final layout, and the pad ring against the specification's
# pad table; a copy of the table with two pads swapped and a LEF with a pin moved must fail it
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CASES = $(HANDOFF_WORK)/cases
HANDOFF_CHECK = taskset -c $(CPUS) $(PYTHON_EXE) scripts/check_handoff.py --gds $(HANDOFF)/nandseq.gds \
  --def $(HANDOFF_RESULTS)/6_final.def --layer-map $(HANDOFF_PLATFORM)/sg13g2.map --cell-lef $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef
handoff_case = $(HANDOFF_CHECK) $(2) > $(HANDOFF_CASES)/$(1).log 2>&1 \
  && { cat $(HANDOFF_CASES)/$(1).log; echo "FAIL case $(1): the check passed"; exit 1; }; \
  grep -q '^FAIL hand-off' $(HANDOFF_CASES)/$(1).log && grep -q '$(3)' $(HANDOFF_CASES)/$(1).log \
  || { cat $(HANDOFF_CASES)/$(1).log; echo "FAIL case $(1): the check failed for another reason"; exit 1; }; \
  grep -A2 '^FAIL  ' $(HANDOFF_CASES)/$(1).log | grep -v -e '^pass' -e '^--' | sed 's/^/  /'; echo "PASS case $(1): seen to fail"

check-handoff:
	$(HANDOFF_CHECK) --lef $(HANDOFF)/nandseq.lef --spec doc/spec.rst
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff_break.py doc/spec.rst $(HANDOFF_CASES)/pad_swap.rst swap u_pad_ch1_dq_2 u_pad_ch1_dq_5
	@$(call handoff_case,pad_swap,--lef $(HANDOFF)/nandseq.lef --spec $(HANDOFF_CASES)/pad_swap.rst,^FAIL  pad order east)
	python3 tests/cases/handoff_break.py $(HANDOFF)/nandseq.lef $(HANDOFF_CASES)/pin_moved.lef move ch1_cle 10
	@$(call handoff_case,pin_moved,--lef $(HANDOFF_CASES)/pin_moved.lef --spec doc/spec.rst,^FAIL  every LEF pin rectangle is the design)

# the kit's density rules on the filled GDS; any marker fails
density: $(NSQ_BUILD)/nandseq.gds
	rm -rf $(NSQ_BUILD)/gds/density
	taskset -c $(CPUS) python3 $(KIT_DRC)/run_drc.py --path=$< --topcell=nandseq --density_only \
	  --density_thr=$(THREADS) --run_dir=$(NSQ_BUILD)/gds/density > $(NSQ_BUILD)/gds/density.log 2>&1
	python3 scripts/count_markers.py $(NSQ_BUILD)/gds/density/*.lyrdb

# TopMetal2's space beside a wide line (the kit's main rule TM2.bR) on the sealed, filled GDS, which
# the sign-off command's DRC does not show; any marker fails (make rev2-tm2-space, g125-tm2-space,
# d16k-tm2-space for the others). The case draws release 1.7's core ring, whose TopMetal2 lines
# stood 2 um apart, beside lines at the rule's limits, and must fail on the ring's two markers and
# one more.
TM2_CASE = build/checks/tm2_space
.PHONY: tm2-space tm2-space-case
tm2-space: $(NSQ_BUILD)/nandseq.gds
	@taskset -c $(CPUS) python3 scripts/check_tm2_space.py --gds $< > $(NSQ_BUILD)/gds/tm2_space.log 2>&1; \
	  verdict=$$?; cat $(NSQ_BUILD)/gds/tm2_space.log; exit $$verdict
tm2-space-case:
	mkdir -p $(TM2_CASE)
	python3 tests/cases/tm2_lines.py $(TM2_CASE)/lines.gds
	@python3 scripts/check_tm2_space.py --gds $(TM2_CASE)/lines.gds > $(TM2_CASE)/lines.log 2>&1 \
	  && { cat $(TM2_CASE)/lines.log; echo "FAIL case tm2_lines: the check passed"; exit 1; }; \
	grep -q '^FAIL tm2 wide space: rule/TM2.bR: 3 of .* at (1100.00, 1009.50), (1320.00, 336.76), (1320.00, 2305.46) in nandseq$$' \
	  $(TM2_CASE)/lines.log || { cat $(TM2_CASE)/lines.log; echo "FAIL case tm2_lines: the check failed for another reason"; exit 1; }; \
	grep '^  TM2.bR' $(TM2_CASE)/lines.log; echo "PASS case tm2_lines: seen to fail"

# Revision 2: a patched copy of the RTL and testbench (eco/rev2_*.patch), laid out anew from
# synthesis at 8.695 ns in build/rev2 by the stages above with release 1.0's flow configuration,
# floorplan and pad ring (flow/config_rev2.mk). make rev2-STAGE runs STAGE for it: rev2-synth, rev2-floorplan,
# rev2-place, ..., rev2-eco, rev2-gds, rev2-picture, rev2-handoff, rev2-check, rev2-early.
# Its ECO holds the decap cells as the derivative's does, since the boxes of the RE# and DQ
# capture registers are regions whose rows the legalizer otherwise counts the decap against.
# The metal-only ECO that made revision 2 on release 1.0's database before (flow/eco_rev2.tcl and
# its parts) is no longer built; the README names the commit at which it runs.
REV2_VARS = BUILD=$(REV2) DESIGN_JSON=$(REV2_SRC)/design.json RTL_FILES="$(REV2_RTL_FILES)" \
  FLOW_CONFIG=flow/config_rev2.mk FLOW_SDC=flow/nandseq_rev2_flow.sdc ECO_SCRIPT=flow/eco_16k.tcl FLOW_EXTRA_INPUTS="flow/dq_capture_flow.sdc flow/cts_post_rev2.tcl flow/regions_rev2.tcl flow/io_registers.tcl flow/timer_16k.mk flow/grt_pre.tcl scripts/scale_rcx_rules.py" \
  SIGNOFF_CONFIG=signoff/nandseq_rev2.toml HANDOFF_VARIANT=eco HANDOFF_BSDL=doc/nandseq_rev2.bsd

.PHONY: rev2-src dq-capture dq-capture-case
rev2-src: $(REV2_SRC)/design.json
$(STAMPS)/rev2_src: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(wildcard tb/*) $(REV2_PATCHES) scripts/rev2_source.py
$(REV2_SRC)/design.json: $(STAMPS)/rev2_src
	python3 scripts/rev2_source.py --out $(REV2_SRC) $(addprefix --patch ,$(REV2_PATCHES))

rev2-%: rev2-src
	@$(MAKE) --no-print-directory $(REV2_VARS) $*

# the project's own checks on revision 2's final database and netlists
REV2_CHECK_VARS = CHECK_RESULTS=$(REV2_RESULTS) CHECK_DB=$(REV2_RESULTS)/6_final.odb CHECK_SYNTH=$(REV2_NETLIST) \
  CHECK_BUILD=build/checks/rev2 CHECK_STITCH_LOG=$(NSQ_REV2)/flow/logs/ihp-sg13g2/nandseq/base/3_3_place_gp.log
.PHONY: rev2-checks
rev2-checks: rev2-src
	$(MAKE) -k --no-print-directory checks $(REV2_CHECK_VARS) CHECK_CPUS=$(CPUS)

# revision 2's twelve runs in four states
.PHONY: rev2-bench4
rev2-bench4: rev2-src
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4 SIM4_SRC=$(REV2_SRC) SIM4_BUILD=build/bench4/rev2

# MBIST defect runs of revision 2 in the four-state simulator, on the synthesized netlist and the
# final netlist that the flow writes with the final DEF, each from X, a random start and all ones
REV2_DEFECT_SRC ?= $(REV2_SRC)
REV2_DEFECT_NETLISTS ?= synth:$(REV2_NETLIST) final:$(REV2_RESULTS)/6_final.v
REV2_DEFECT_BUILD ?= build/defects/rev2
DEFECT_JOBS ?= 4

.PHONY: rev2-defects
rev2-defects: rev2-src rev2-synth rev2-eco
	rm -rf $(REV2_DEFECT_BUILD)
	taskset -c $(CPUS) $(MAKE) --no-print-directory -k -j$(DEFECT_JOBS) -f tools/sim.mk bench4-defect-cases \
	  SIM4_SRC=$(REV2_DEFECT_SRC) SIM4_NETLISTS="$(REV2_DEFECT_NETLISTS)" SIM4_BUILD=$(REV2_DEFECT_BUILD)

# the R/B# steps of the powerup run on two bad copies of revision 2, each made by
# tests/cases/rev2_rb_*.patch on top of the patches of eco/: STATUS[18] and [19] one cycle late
# still meet the interface's bound and must pass, two cycles late must fail at the steps
REV2_RB_CASES = $(REV2)/rb_cases
REV2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
rb_case = python3 scripts/rev2_source.py --out $(REV2_RB_CASES)/$(1)/src $(addprefix --patch ,$(REV2_PATCHES)) \
    --patch tests/cases/rev2_rb_$(1).patch > $(REV2_RB_CASES)/$(1).log 2>&1 \
  || { cat $(REV2_RB_CASES)/$(1).log; exit 1; }; \
  taskset -c $(CPUS) $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_RUNS=powerup BENCH_JOBS=$(THREADS) \
    BENCH_BUILD=$(REV2_RB_CASES)/$(1)/bench BENCH_VFLAGS=-I$(REV2_RB_CASES)/$(1)/src/tb \
    BENCH_RTL="$(patsubst rtl/%,$(REV2_RB_CASES)/$(1)/src/rtl/%,$(RTL_FILES))" \
    BENCH_FILES="$(patsubst tb/%,$(REV2_RB_CASES)/$(1)/src/tb/%,$(REV2_BENCH_FILES))" >> $(REV2_RB_CASES)/$(1).log 2>&1

# the sweep of a descriptor's last byte across the Update-DR of an MBIST request (+test=mbist_race)
# on each configuration's sources; the sign-off's bench holds twelve runs, so this one runs here
race_bench = taskset -c $(CPUS) $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_RUNS=mbist_race \
  BENCH_JOBS=$(THREADS) BENCH_BUILD=$(2) BENCH_VFLAGS=-I$(1)/tb BENCH_RTL="$(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))" \
  BENCH_FILES="$(patsubst tb/%,$(1)/tb/%,$(REV2_BENCH_FILES))" $(3)

.PHONY: rev2-race g125-race d16k-race
rev2-race: rev2-src
	$(call race_bench,$(REV2_SRC),build/bench/rev2_race)
g125-race: g125-src
	$(call race_bench,$(G125_SRC),build/bench/g125_race,BENCH_PERIOD=8.0)
d16k-race: d16k-src
	$(call race_bench,$(D16K_SRC),build/bench/d16k_race,KIT_MODELS="$(D16K_MODELS)")

.PHONY: check-rb-steps
check-rb-steps:
	rm -rf $(REV2_RB_CASES)
	mkdir -p $(REV2_RB_CASES)
	@$(call rb_case,one_late) \
	  || { tail -5 $(REV2_RB_CASES)/one_late.log; echo "FAIL case one_late: the bench failed within the bound"; exit 1; }; \
	  grep -h '^checks: R/B# steps' $(REV2_RB_CASES)/one_late/bench/powerup.log; echo "PASS case one_late: passes"
	@$(call rb_case,two_late) \
	  && { echo "FAIL case two_late: the bench passed"; exit 1; }; \
	  grep -q 'before the earliest sampling edge' $(REV2_RB_CASES)/two_late/bench/powerup.log \
	  || { tail -5 $(REV2_RB_CASES)/two_late.log; echo "FAIL case two_late: the bench failed for another reason"; exit 1; }; \
	  grep -h -m 2 '^ERROR' $(REV2_RB_CASES)/two_late/bench/powerup.log | sed 's/^/  /'; \
	  grep -h '^checks: R/B# steps' $(REV2_RB_CASES)/two_late/bench/powerup.log; echo "PASS case two_late: seen to fail"

# the timing rule's words at 8.695 ns against the tables of the interface specification and the
# specification, and at 8.0 ns against the specification's; the words at 8.0 ns must fail the
# interface's table, which holds those of 8.695 ns
RULE_BUILD = build/bench/rule
rule_words = $(RULE_BUILD)/nsq_tb_rule +period_ns=$(1) > $(RULE_BUILD)/words_$(1).txt || exit 1; \
  python3 scripts/check_timing_words.py --words $(RULE_BUILD)/words_$(1).txt --doc $(2) $(3)

.PHONY: check-timing-rule
check-timing-rule:
	@$(MAKE) --no-print-directory -f tb/bench.mk rule-build RULE_BUILD=$(RULE_BUILD)
	@$(call rule_words,8.695,doc/interface.rst,)
	@$(call rule_words,8.695,doc/spec.rst,--column 8.695)
	@$(call rule_words,8.0,doc/spec.rst,--column 8.0)
	@$(call rule_words,8.0,doc/interface.rst,) > $(RULE_BUILD)/case.log 2>&1 \
	  && { cat $(RULE_BUILD)/case.log; echo "FAIL case interface_8ns: the check passed"; exit 1; }; \
	  grep -q '^FAIL timing words: TIMING0 at 8.000 ns' $(RULE_BUILD)/case.log \
	  || { cat $(RULE_BUILD)/case.log; echo "FAIL case interface_8ns: the check failed for another reason"; exit 1; }; \
	  grep '^FAIL' $(RULE_BUILD)/case.log | sed 's/^/  /'; echo "PASS case interface_8ns: seen to fail"

# The testbench at a clock period of 8.0 ns on three copies of revision 2. As patched by eco/ it
# must fail on its reset values. With the reset values that the timing rule gives at 8.0 ns
# (tests/cases/rev2_reset_8ns.patch) every run must pass. With the checkers' mode 0 also left at
# 8.695 ns (tests/cases/bench_mode0_8695.patch) the powerup run must fail on the strobe spacing.
# The bench must also fail without +period_ns, with nothing loaded at the first reset
# (tests/cases/bench_no_load.patch), and with the interleave run's probes taking the mode 3 words
# (tests/cases/bench_probe_words.patch).
PERIOD_CASES = $(REV2)/period_cases
PERIOD_CASE_NS = 8.0
period_case = python3 scripts/rev2_source.py --out $(PERIOD_CASES)/$(1)/src $(addprefix --patch ,$(REV2_PATCHES) $(2)) \
    > $(PERIOD_CASES)/$(1).log 2>&1 || { cat $(PERIOD_CASES)/$(1).log; exit 1; }; \
  taskset -c $(CPUS) $(MAKE) --no-print-directory -f tb/bench.mk bench $(if $(3),BENCH_RUNS="$(3)") \
    BENCH_PERIOD=$(PERIOD_CASE_NS) BENCH_JOBS=$(THREADS) BENCH_BUILD=$(PERIOD_CASES)/$(1)/bench \
    BENCH_VFLAGS=-I$(PERIOD_CASES)/$(1)/src/tb \
    BENCH_RTL="$(patsubst rtl/%,$(PERIOD_CASES)/$(1)/src/rtl/%,$(RTL_FILES))" \
    BENCH_FILES="$(patsubst tb/%,$(PERIOD_CASES)/$(1)/src/tb/%,$(REV2_BENCH_FILES))" >> $(PERIOD_CASES)/$(1).log 2>&1

.PHONY: check-period
check-period:
	rm -rf $(PERIOD_CASES)
	mkdir -p $(PERIOD_CASES)
	@$(call period_case,as_built,,powerup) \
	  && { echo "FAIL case as_built: the bench passed"; exit 1; }; \
	  grep -q '^ERROR .* TIMING0 reset value: register 10 is ' $(PERIOD_CASES)/as_built/bench/powerup.log \
	  || { tail -5 $(PERIOD_CASES)/as_built.log; echo "FAIL case as_built: the bench failed for another reason"; exit 1; }; \
	  grep -h -m 4 '^ERROR' $(PERIOD_CASES)/as_built/bench/powerup.log | sed 's/^/  /'; \
	  echo "PASS case as_built: seen to fail on its reset values"
	@$(call period_case,reset_8ns,tests/cases/rev2_reset_8ns.patch,) \
	  || { grep -v '^FIGURE' $(PERIOD_CASES)/reset_8ns.log | tail -14; echo "FAIL case reset_8ns: a run failed"; exit 1; }; \
	  grep -h -e '^[a-z_]* .* s  BENCH' -e '^FIGURE flash_mbps' -e '^runs at' $(PERIOD_CASES)/reset_8ns.log | sed 's/^/  /'; \
	  echo "PASS case reset_8ns: every run passes"
	@$(call period_case,mode0_8695,tests/cases/rev2_reset_8ns.patch tests/cases/bench_mode0_8695.patch,powerup) \
	  && { echo "FAIL case mode0_8695: the bench passed"; exit 1; }; \
	  grep -q '^ERROR .* data strobes .* cycles apart' $(PERIOD_CASES)/mode0_8695/bench/powerup.log \
	  || { tail -5 $(PERIOD_CASES)/mode0_8695.log; echo "FAIL case mode0_8695: the bench failed for another reason"; exit 1; }; \
	  grep -h -m 2 '^ERROR' $(PERIOD_CASES)/mode0_8695/bench/powerup.log | sed 's/^/  /'; \
	  echo "PASS case mode0_8695: seen to fail"
	@$(PERIOD_CASES)/reset_8ns/bench/nsq_tb +test=powerup > $(PERIOD_CASES)/no_period.log 2>&1; \
	  grep -v '^- ' $(PERIOD_CASES)/no_period.log | tail -1 | grep -q '^BENCH FAIL' \
	  && grep -q '^ERROR .* no +period_ns for clk' $(PERIOD_CASES)/no_period.log \
	  || { tail -5 $(PERIOD_CASES)/no_period.log; echo "FAIL case no_period: the bench did not fail on the missing period"; exit 1; }; \
	  grep -h -m 1 '^ERROR' $(PERIOD_CASES)/no_period.log | sed 's/^/  /'; echo "PASS case no_period: seen to fail"
	@$(call period_case,no_load,tests/cases/rev2_reset_8ns.patch tests/cases/bench_no_load.patch,powerup) \
	  && { echo "FAIL case no_load: the bench passed"; exit 1; }; \
	  [ $$(grep -c '^ERROR .* no timing loaded at the first reset' $(PERIOD_CASES)/no_load/bench/powerup.log) -eq 4 ] \
	  || { tail -5 $(PERIOD_CASES)/no_load.log; echo "FAIL case no_load: not every checker failed the first reset"; exit 1; }; \
	  grep -h -m 4 '^ERROR' $(PERIOD_CASES)/no_load/bench/powerup.log | sed 's/^/  /'; echo "PASS case no_load: seen to fail"
	@$(call period_case,probe_words,tests/cases/rev2_reset_8ns.patch tests/cases/bench_probe_words.patch,interleave) \
	  && { echo "FAIL case probe_words: the bench passed"; exit 1; }; \
	  grep -q '^ERROR .* the short turnaround no longer leaves the poll loop' $(PERIOD_CASES)/probe_words/bench/interleave.log \
	  && grep -q '^ERROR .* the capture probe equals the mode 3 word' $(PERIOD_CASES)/probe_words/bench/interleave.log \
	  || { tail -5 $(PERIOD_CASES)/probe_words.log; echo "FAIL case probe_words: a guard did not fail"; exit 1; }; \
	  grep -h -e 'short turnaround no longer' -e 'capture probe equals' $(PERIOD_CASES)/probe_words/bench/interleave.log \
	  | sed 's/^/  /'; echo "PASS case probe_words: seen to fail"

# The sign-off of all four configurations: signoff-releases for release 1.0 and revision 2,
# signoff-g125 for the 125 MHz grade and signoff-d16k for the 16 KB derivative, each running
# whatever a verdict, and any failure fails the target. With G125_CPUS or D16K_CPUS set, the grade
# or the derivative runs beside the releases on those CPUs, with its output in
# build/signoff_g125.log or build/signoff_d16k.log.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
G125_CPUS ?=
D16K_CPUS ?=
.PHONY: signoff-releases signoff-g125
signoff:
	@mkdir -p build; grade=; derivative=; \
	if [ -n "$(G125_CPUS)" ]; then \
	  $(MAKE) --no-print-directory signoff-g125 CPUS=$(G125_CPUS) CHECK_CPUS=$(G125_CPUS) > build/signoff_g125.log 2>&1 & grade=$$!; \
	fi; \
	if [ -n "$(D16K_CPUS)" ]; then \
	  $(MAKE) --no-print-directory signoff-d16k CPUS=$(D16K_CPUS) CHECK_CPUS=$(D16K_CPUS) > build/signoff_d16k.log 2>&1 & derivative=$$!; \
	fi; \
	$(MAKE) --no-print-directory signoff-releases; verdict=$$?; \
	if [ -z "$$grade" ]; then $(MAKE) --no-print-directory signoff-g125 || verdict=1; fi; \
	if [ -z "$$derivative" ]; then $(MAKE) --no-print-directory signoff-d16k || verdict=1; fi; \
	if [ -n "$$grade" ]; then wait $$grade || verdict=1; cat build/signoff_g125.log; fi; \
	if [ -n "$$derivative" ]; then wait $$derivative || verdict=1; cat build/signoff_d16k.log; fi; \
	exit $$verdict

signoff-releases: gds rev2-gds
	taskset -c $(CPUS) signoff run signoff/nandseq.toml $(SIGNOFF_ARGS); verdict=$$?; \
	taskset -c $(CPUS) signoff run signoff/nandseq_rev2.toml $(SIGNOFF_ARGS) || verdict=1; \
	$(MAKE) -k --no-print-directory checks check CHECK_RESULTS=$(ECO_RESULTS) CHECK_DB=$(ECO_RESULTS)/6_final.odb || verdict=1; \
	$(MAKE) -k --no-print-directory rev2-checks || verdict=1; \
	$(MAKE) --no-print-directory rev2-check || verdict=1; \
	$(MAKE) --no-print-directory rev2-defects rev2-race || verdict=1; \
	$(MAKE) --no-print-directory check-rb-steps || verdict=1; \
	$(MAKE) --no-print-directory check-timing-rule check-period || verdict=1; \
	$(MAKE) --no-print-directory -f scripts/checks.mk case-spare || verdict=1; \
	$(MAKE) --no-print-directory check-bsdl || verdict=1; \
	$(MAKE) --no-print-directory tm2-space rev2-tm2-space tm2-space-case || verdict=1; \
	$(MAKE) --no-print-directory handoff check-handoff || verdict=1; \
	$(MAKE) --no-print-directory dq-capture DQ_VIEWS=$(NSQ_BUILD)/handoff_eco DQ_NAME=rel10 DQ_RTL=rtl || verdict=1; \
	$(MAKE) --no-print-directory rev2-handoff rev2-check-handoff || verdict=1; \
	$(MAKE) --no-print-directory rev2-banks || verdict=1; \
	$(MAKE) --no-print-directory dq-capture || verdict=1; \
	exit $$verdict

# The 125 MHz speed grade: revision 2's sources with grade125/g125_rtl.patch on top and the clock
# at 8.0 ns in their design description, laid out anew from synthesis in build/nandseq_125 by the
# stages above with the grade's flow configuration and constraints. make g125-STAGE runs STAGE for
# the grade: g125-synth, g125-floorplan, g125-place, ..., g125-eco, g125-gds, g125-picture,
# g125-handoff, g125-check, g125-layout-check, g125-early. Its ECO holds the decap cells in place,
# as revision 2's and the derivative's do.
G125 = build/nandseq_125
G125_SRC = $(G125)/src
G125_STAMPS = $(abspath $(G125))/stamps
G125_PATCHES = $(REV2_PATCHES) grade125/g125_rtl.patch
G125_RTL_FILES = $(patsubst rtl/%,$(G125_SRC)/rtl/%,$(RTL_FILES))
G125_RESULTS = $(abspath $(G125))/flow/results/ihp-sg13g2/nandseq/eco
G125_VARS = BUILD=$(G125) DESIGN_JSON=$(G125_SRC)/design.json RTL_FILES="$(G125_RTL_FILES)" \
  FLOW_CONFIG=flow/config_125.mk FLOW_SDC=flow/nandseq_125_flow.sdc ECO_SCRIPT=flow/eco_16k.tcl FUNC_SDC=constraints/nandseq_125_func.sdc \
  FLOW_EXTRA_INPUTS="flow/cts_post_rev2.tcl flow/regions_125.tcl flow/io_registers.tcl flow/dq_capture_flow.sdc flow/timer_16k.mk flow/grt_pre.tcl scripts/scale_rcx_rules.py" MODE_SDC_PREFIX=nandseq_125 SIGNOFF_CONFIG=signoff/nandseq_125.toml \
  HANDOFF_VARIANT=eco HANDOFF_BSDL=doc/nandseq_rev2.bsd FLOORPLAN_LIMITS=signoff/nandseq_125.limits.toml \
  FLOORPLAN_BAD=tests/cases/floorplan_bad_125.mk:capture.registers.in.the.10.um.strip

.PHONY: g125-src
g125-src: $(G125_SRC)/design.json
$(G125_STAMPS)/src: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(wildcard tb/*) $(G125_PATCHES) scripts/rev2_source.py \
	  flow/config_125.mk constraints/nandseq_125_func.sdc
$(G125_SRC)/design.json: $(G125_STAMPS)/src
	python3 scripts/rev2_source.py --out $(G125_SRC) $(addprefix --patch ,$(G125_PATCHES)) --clock clk=8.0 \
	  --flow-config flow/config_125.mk --flow-sdc constraints/nandseq_125_func.sdc

g125-%: g125-src
	@$(MAKE) --no-print-directory $(G125_VARS) $*

# the project's own checks on the grade's final database and netlists: clock tree, spares, decap,
# electrical limits, scan shift and reset outputs, then the floorplan check on its placement
G125_CHECK_VARS = CHECK_RESULTS=$(G125_RESULTS) CHECK_DB=$(G125_RESULTS)/6_final.odb \
  CHECK_SYNTH=$(abspath $(G125))/synth/nandseq.v CHECK_BUILD=build/checks/g125 CHECK_SDC=constraints/nandseq_125_func.sdc \
  CHECK_STITCH_LOG=$(abspath $(G125))/flow/logs/ihp-sg13g2/nandseq/base/3_3_place_gp.log
.PHONY: g125-checks g125-bench4 g125-defects g125-bsdl
g125-checks: g125-src
	$(MAKE) -k --no-print-directory checks $(G125_CHECK_VARS) CHECK_CPUS=$(CPUS)

# the grade's twelve runs in four states at 8.0 ns, and its MBIST defect runs on the synthesized and
# final netlists
g125-bench4: g125-src
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4 SIM4_SRC=$(G125_SRC) BENCH_PERIOD=8.0 \
	  SIM4_BUILD=build/bench4/g125

g125-defects: g125-src
	rm -rf build/defects/g125
	taskset -c $(CPUS) $(MAKE) --no-print-directory -k -j$(DEFECT_JOBS) -f tools/sim.mk bench4-defect-cases \
	  SIM4_SRC=$(G125_SRC) BENCH_PERIOD=8.0 SIM4_BUILD=build/defects/g125 \
	  SIM4_NETLISTS="synth:$(abspath $(G125))/synth/nandseq.v final:$(G125_RESULTS)/6_final.v"

# the sign-off command on the grade, at the MBIST load and again for power and IR at the
# workload's, then the project's own checks on its database and netlists, its placement, its
# four-state and MBIST defect runs, its BSDL, the status-poll loop bound, its hand-off views and
# their check, each SRAM's timing, and the DQ capture at 8.0 ns and at 8.695 ns with its case
G125_WORKLOAD = -D load="test=workload +pad_power" -D power_mode=func -D power_from=window_start_ns \
  -D power_to=window_end_ns
signoff-g125: g125-gds
	taskset -c $(CPUS) signoff run signoff/nandseq_125.toml $(SIGNOFF_ARGS); verdict=$$?; \
	taskset -c $(CPUS) signoff run signoff/nandseq_125.toml --only power,ir $(G125_WORKLOAD) \
	  --out build/signoff/nandseq_125_workload || verdict=1; \
	$(MAKE) -k --no-print-directory g125-checks || verdict=1; \
	$(MAKE) --no-print-directory g125-check || verdict=1; \
	$(MAKE) --no-print-directory g125-bench4 g125-defects g125-bsdl g125-race || verdict=1; \
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk poll-bound poll-bound-case || verdict=1; \
	$(MAKE) --no-print-directory g125-tm2-space || verdict=1; \
	$(MAKE) --no-print-directory g125-handoff g125-check-handoff || verdict=1; \
	$(MAKE) --no-print-directory g125-banks || verdict=1; \
	for period in 8.0 8.695; do \
	  $(MAKE) --no-print-directory dq-capture DQ_VIEWS=$(G125)/handoff_eco DQ_NAME=g125 DQ_RTL=$(G125_SRC)/rtl DQ_PERIOD=$$period || verdict=1; \
	done; \
	$(MAKE) --no-print-directory dq-capture-case || verdict=1; \
	exit $$verdict

# each SRAM's read side, input side and clock against its capture registers, at the slow and fast
# corners on a new layout's hand-off views (make g125-banks, d16k-banks); with the clock cut to
# 7.3 ns the reads must fail
BANKS = $(NSQ_BUILD)/banks
BANKS_FLOW = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(NSQ_BUILD)/flow NUM_CORES=$(THREADS) \
  FLOW_VARIANT=eco HANDOFF_DIR=$(NSQ_BUILD)/handoff_eco LOG_DIR=$(BANKS)
bank_timing = $(BANKS_FLOW) run CORNERS=$(1) RUN_SCRIPT=$(CURDIR)/scripts/bank_timing.tcl RUN_LOG_NAME_STEM=$(2) \
  > $(BANKS)/$(2).log 2>&1
.PHONY: banks
banks:
	mkdir -p $(BANKS)
	@verdict=0; for corner in slow fast; do \
	  $(call bank_timing,$$corner,run_$$corner) || verdict=1; \
	  grep -e '^bank' -e '^PASS' -e '^FAIL' $(BANKS)/run_$$corner.log || { tail -5 $(BANKS)/run_$$corner.log; verdict=1; }; \
	done; exit $$verdict
	@BANK_SDC=$(CURDIR)/tests/cases/bank_timing_short.sdc $(call bank_timing,slow,case_short) \
	  && { grep '^bank' $(BANKS)/case_short.log; echo "FAIL case bank_short: the check passed"; exit 1; }; \
	  grep -q 'FAIL bank timing: .*bank.\.u_mem misses at slow' $(BANKS)/case_short.log \
	  || { tail -5 $(BANKS)/case_short.log; echo "FAIL case bank_short: the check failed for another reason"; exit 1; }; \
	  grep '^bank' $(BANKS)/case_short.log | grep -o 'sram=[^ ]* read_setup=[^ ]*' | head -3 | sed 's/^/  /'; \
	  echo "PASS case bank_short: seen to fail"

# revision 2's BSDL description against the grade's RTL, which keeps revision 2's IDCODE
g125-bsdl: g125-src
	$(MAKE) --no-print-directory check-bsdl-rev2 BSDL_REV2_RTL=$(G125_SRC)/rtl BSDL_REV2_SOURCE=$(G125_SRC)/design.json \
	  BSDL_NAMED_RTL=build/rev2/src/rtl

# The 16 KB derivative: revision 2's sources with buffer16k/b16k_rtl.patch and b16k_tb.patch on
# top, four 1024x32 banks a channel, laid out anew from synthesis at 8.695 ns in build/nandseq_16k
# with its own flow configuration. make d16k-STAGE runs STAGE for the derivative.
D16K = build/nandseq_16k
D16K_SRC = $(D16K)/src
D16K_STAMPS = $(abspath $(D16K))/stamps
D16K_PATCHES = $(REV2_PATCHES) $(wildcard buffer16k/b16k_*.patch)
D16K_RTL_FILES = $(patsubst rtl/%,$(D16K_SRC)/rtl/%,$(RTL_FILES))
D16K_RESULTS = $(abspath $(D16K))/flow/results/ihp-sg13g2/nandseq/eco
D16K_BANK = RM_IHPSG13_1P_1024x32_c2_bm_bist
SRAM_DIR_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# further sign-off runs; the sign-off takes twelve runs at most, which the design description
# already holds, so the buffer runs (D16K_BUFFER_RUNS) stand inside interleave, multiplane and errors
D16K_TESTS ?=
D16K_VARS = BUILD=$(D16K) DESIGN_JSON=$(D16K_SRC)/design.json RTL_FILES="$(D16K_RTL_FILES)" \
  FLOW_CONFIG=flow/config_16k.mk FLOW_SDC=flow/nandseq_rev2_flow.sdc ECO_SCRIPT=flow/eco_16k.tcl FILL_ARGS="--poly-rows --metal5-over-macros" \
  FLOW_EXTRA_INPUTS="flow/macro_place_16k.tcl flow/regions_16k.tcl flow/io_registers.tcl flow/dq_capture_flow.sdc flow/spare_cells_16k.tcl \
  flow/cts_post_16k.tcl flow/timer_16k.mk flow/grt_pre.tcl scripts/scale_rcx_rules.py" \
  SIGNOFF_CONFIG=signoff/nandseq_16k.toml SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIB_DIR)/$(D16K_BANK)_slow_1p08V_125C.lib" \
  HANDOFF_VARIANT=eco HANDOFF_BSDL=doc/nandseq_16k.bsd FLOORPLAN_LIMITS=signoff/nandseq_16k.limits.toml \
  CHECK_SRAMS="RM_IHPSG13_1P_256x32_c2_bm_bist $(D16K_BANK)" \
  CHECK_LEFS="$(filter-out %/RM_IHPSG13_1P_512x32_c2_bm_bist.lef,$(CHECK_LEFS)) $(SRAM_DIR_LEF)/$(D16K_BANK).lef" \
  FLOORPLAN_BAD=tests/cases/floorplan_bad_16k.mk:banks.30.um.from.the.side.edges

.PHONY: d16k-src
d16k-src: $(D16K_SRC)/design.json
$(D16K_STAMPS)/src: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(wildcard tb/*) $(D16K_PATCHES) scripts/rev2_source.py flow/config_16k.mk
$(D16K_SRC)/design.json: $(D16K_STAMPS)/src
	python3 scripts/rev2_source.py --out $(D16K_SRC) $(addprefix --patch ,$(D16K_PATCHES)) \
	  --macro RM_IHPSG13_1P_512x32_c2_bm_bist=$(D16K_BANK) --flow-config flow/config_16k.mk \
	  $(addprefix --bench-test ,$(D16K_TESTS))

d16k-%: d16k-src
	@$(MAKE) --no-print-directory $(D16K_VARS) $*

# The derivative's BSDL: IDCODE version 1 with its own part number and revision 2's boundary
# register, written from the same table and checked against the derivative's RTL and the
# interface's IDCODE sentence of that part. d16k-bsdl-netlist runs the testbench's TAP and
# boundary-scan runs on the derivative's final netlist, which read the same table, with the
# 1024x32 bank's model in place of the 512x32's.
D16K_BSDL = doc/nandseq_16k.bsd
D16K_BSDL_PART = --part 4E54 --name "the 16 KB derivative" --target d16k-bsdl-file
D16K_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
D16K_KIT_MODELS = $(D16K_KIT)/sg13g2_io/verilog/sg13g2_io.v $(D16K_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(D16K_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(D16K_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(D16K_KIT)/sg13g2_sram/verilog/$(D16K_BANK).v $(D16K_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: d16k-bsdl d16k-bsdl-file d16k-bsdl-netlist check-bsdl-d16k
d16k-bsdl-file: d16k-src
	python3 scripts/bsdl.py --revision 1 $(D16K_BSDL_PART) --rtl $(D16K_SRC)/rtl --output $(D16K_BSDL)

# the check must fail on release 1.0's RTL (its IDCODE) and on revision 2's description
d16k_bsdl_case = python3 scripts/bsdl.py --revision 1 $(D16K_BSDL_PART) $(2) > build/checks/d16k/$(1).log 2>&1 \
  && { cat build/checks/d16k/$(1).log; echo "FAIL case $(1): the check passed"; exit 1; }; \
  grep -q '$(3)' build/checks/d16k/$(1).log || { cat build/checks/d16k/$(1).log; \
  echo "FAIL case $(1): the check failed for another reason"; exit 1; }; \
  sed 's/^/  /' build/checks/d16k/$(1).log; echo "PASS case $(1): seen to fail"

d16k-bsdl: d16k-src
	$(MAKE) --no-print-directory check-bsdl-d16k BSDL_PART_ARGS='$(D16K_BSDL_PART)' CHECK_BUILD=build/checks/d16k
	@$(call d16k_bsdl_case,d16k_bsdl_rel10_rtl,--rtl rtl --check $(D16K_BSDL),IDCODE differs from the interface)
	@$(call d16k_bsdl_case,d16k_bsdl_rev2_file,--rtl $(D16K_SRC)/rtl --check doc/nandseq_rev2.bsd,gives IDCODE 0x24E53001)

check-bsdl-d16k: bsdl-parser | $(CHECK_BUILD)
	$(call bsdl_check,1,$(D16K_BSDL),$(D16K_SRC)/rtl)

d16k-bsdl-netlist: d16k-bsdl d16k-tdo-case
	rm -rf build/defects/d16k_bsdl
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4-defects SIM4_SRC=$(D16K_SRC) \
	  SIM4_NETLIST=$(D16K_RESULTS)/6_final.v SIM4_BUILD=build/defects/d16k_bsdl DEFECT_RUNS="reset_tap bscan" \
	  KIT_MODELS="$(D16K_KIT_MODELS)"

# The testbench's TDO edge check keeps the level before the rising edge in four states, so that on
# the final netlist the scan outputs that test mode puts on DQ[7:4], captured while the walking one
# is on test_mode and unknown from an unknown start, pass through TDO as no change. A copy of the
# derivative whose TAP launches TDO on the rising edge (tests/cases/d16k_tdo_rise.patch) must fail
# the bscan run on that check.
D16K_TDO_CASE = $(D16K)/tdo_case
.PHONY: d16k-tdo-case
d16k-tdo-case: d16k-src
	@rm -rf $(D16K_TDO_CASE); mkdir -p $(D16K_TDO_CASE); \
	python3 scripts/rev2_source.py --out $(D16K_TDO_CASE)/src \
	  $(addprefix --patch ,$(D16K_PATCHES) tests/cases/d16k_tdo_rise.patch) > $(D16K_TDO_CASE)/case.log 2>&1 \
	  || { cat $(D16K_TDO_CASE)/case.log; exit 1; }; \
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4 SIM4_SRC=$(D16K_TDO_CASE)/src \
	  KIT_MODELS="$(D16K_MODELS)" BENCH_RUNS=bscan SIM4_BUILD=$(D16K_TDO_CASE)/bench >> $(D16K_TDO_CASE)/case.log 2>&1 \
	  && { echo "FAIL case d16k_tdo_rise: the bench passed"; exit 1; }; \
	grep -q '^ERROR .* jtag: tdo changed at the rising edge of TCK' $(D16K_TDO_CASE)/bench/bscan.log \
	  || { tail -5 $(D16K_TDO_CASE)/case.log; echo "FAIL case d16k_tdo_rise: failed for another reason"; exit 1; }; \
	grep -h -m 1 'tdo changed at the rising edge' $(D16K_TDO_CASE)/bench/bscan.log | sed 's/^/  /'; \
	echo "PASS case d16k_tdo_rise: seen to fail"

# The derivative's sign-off: the command at the MBIST load and again for power and IR at the
# workload's, then its own checks on its database and netlists, its floorplan check, its four-state
# and MBIST defect runs with the 9-bit counter case, its BSDL on the RTL and the final netlist, the
# status-poll loop bound at 8.695 ns, its hand-off views and their check, each SRAM's timing, and
# the DQ capture in both modes
D16K_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist $(D16K_BANK)
D16K_CHECK_VARS = CHECK_RESULTS=$(D16K_RESULTS) CHECK_DB=$(D16K_RESULTS)/6_final.odb \
  CHECK_SYNTH=$(abspath $(D16K))/synth/nandseq.v CHECK_BUILD=build/checks/d16k CHECK_SRAMS="$(D16K_SRAMS)" \
  CHECK_STITCH_LOG=$(abspath $(D16K))/flow/logs/ihp-sg13g2/nandseq/base/3_3_place_gp.log
.PHONY: d16k-checks d16k-poll signoff-d16k
d16k-checks: d16k-src
	$(MAKE) -k --no-print-directory checks $(D16K_CHECK_VARS) CHECK_CPUS=$(CPUS)

d16k-poll: d16k-src
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk poll-bound POLL_SRC=$(D16K_SRC) \
	  POLL_BUILD=build/poll/d16k POLL_PERIOD=8.695 KIT_MODELS="$(D16K_KIT_MODELS)"

signoff-d16k: d16k-gds
	taskset -c $(CPUS) signoff run signoff/nandseq_16k.toml $(SIGNOFF_ARGS); verdict=$$?; \
	taskset -c $(CPUS) signoff run signoff/nandseq_16k.toml --only power,ir $(G125_WORKLOAD) \
	  --out build/signoff/nandseq_16k_workload || verdict=1; \
	$(MAKE) -k --no-print-directory d16k-checks || verdict=1; \
	$(MAKE) --no-print-directory d16k-check || verdict=1; \
	$(MAKE) --no-print-directory d16k-bench4 d16k-defects d16k-defect-case d16k-bsdl d16k-bsdl-netlist d16k-race || verdict=1; \
	$(MAKE) --no-print-directory d16k-poll || verdict=1; \
	$(MAKE) --no-print-directory d16k-tm2-space || verdict=1; \
	$(MAKE) --no-print-directory d16k-handoff d16k-check-handoff || verdict=1; \
	$(MAKE) --no-print-directory d16k-banks || verdict=1; \
	$(MAKE) --no-print-directory d16k-dq-capture DQ_VIEWS=$(D16K)/handoff_eco DQ_NAME=d16k DQ_RTL=$(D16K_SRC)/rtl \
	  || verdict=1; \
	exit $$verdict

# The derivative's testbench runs outside the sign-off: its twelve runs and the buffer runs, on
# the derivative's copy (d16k-bench) and, for the late host's figures, on a copy of revision 2
# with the derivative's testbench patch (d16k-bench-rev2), which reads 0 from BUFFER and keeps
# revision 2's sizes; the same runs in four states (d16k-bench4)
D16K_BUFFER_RUNS = rings open_requests late_host read_held
D16K_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a[6:] for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
  $(D16K_BUFFER_RUNS)
D16K_REV2_SRC = $(D16K)/rev2_bench/src
D16K_MODELS = $(addprefix $(D16K_KIT)/,sg13g2_io/verilog/sg13g2_io.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/$(D16K_BANK).v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
d16k_bench = taskset -c $(CPUS) $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_RUNS="$(or $(3),$(D16K_BENCH_RUNS))" \
  BENCH_JOBS=$(THREADS) BENCH_BUILD=$(2) BENCH_VFLAGS=-I$(1)/tb KIT_MODELS="$(D16K_MODELS)" \
  BENCH_RTL="$(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))" BENCH_FILES="$(patsubst tb/%,$(1)/tb/%,$(REV2_BENCH_FILES))"

.PHONY: d16k-bench d16k-bench-rev2 d16k-bench4 d16k-defects d16k-defect-case
d16k-bench: d16k-src
	$(call d16k_bench,$(D16K_SRC),build/bench/d16k)

d16k-bench-rev2:
	python3 scripts/rev2_source.py --out $(D16K_REV2_SRC) $(addprefix --patch ,$(REV2_PATCHES) buffer16k/b16k_tb.patch)
	$(call d16k_bench,$(D16K_REV2_SRC),build/bench/d16k_rev2)

d16k-bench4: d16k-src
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4 SIM4_SRC=$(D16K_SRC) KIT_MODELS="$(D16K_MODELS)" \
	  BENCH_RUNS="$(D16K_BENCH_RUNS)" SIM4_BUILD=build/bench4/d16k

# Copies of the derivative made by patches of tests/cases on top of its own, against which the
# buffer runs are judged. In the derivative a READ_DATA is taken ahead of a completion after a
# completion, so a completion mark that wraps at sixteen segments cannot release the held read's
# completion early: the copy with completions taken first (d16k_cpl_first.patch) must pass
# read_held, and with the mark cut to five bits as well (d16k_mark_5bit.patch) must fail it on
# that completion. Three open data requests (d16k_open_3.patch) must fail open_requests on the
# count and the late host at 60 us on its pauses, and bank row bit 9 held low
# (d16k_row9_low.patch) must fail rings on its data.
D16K_CASES = $(D16K)/bench_cases
COMMA := ,
d16k_case_bench = python3 scripts/rev2_source.py --out $(D16K_CASES)/$(1)/src \
    $(addprefix --patch ,$(D16K_PATCHES) $(foreach case,$(3),tests/cases/d16k_$(case).patch)) > $(D16K_CASES)/$(1).log 2>&1 \
  || { cat $(D16K_CASES)/$(1).log; exit 1; }; \
  $(call d16k_bench,$(D16K_CASES)/$(1)/src,$(D16K_CASES)/$(1)/bench,$(2)) >> $(D16K_CASES)/$(1).log 2>&1
d16k_case = $(call d16k_case_bench,$(1),$(2),$(3)) \
  && { echo "FAIL case $(1): the bench passed"; exit 1; }; \
  for run in $(2); do \
    grep -q '^BENCH FAIL' $(D16K_CASES)/$(1)/bench/$$run.log \
    || { tail -5 $(D16K_CASES)/$(1).log; echo "FAIL case $(1): $$run passed"; exit 1; }; \
  done
d16k_expect = grep -q -e '$(3)' $(D16K_CASES)/$(1)/bench/$(2).log \
  || { grep -h -m 4 '^ERROR' $(D16K_CASES)/$(1)/bench/$(2).log; echo "FAIL case $(1): $(2) failed for another reason"; exit 1; }; \
  grep -h -m 1 -e '$(3)' $(D16K_CASES)/$(1)/bench/$(2).log | sed 's/^/  /'

.PHONY: d16k-bench-cases
d16k-bench-cases: d16k-src
	rm -rf $(D16K_CASES)
	mkdir -p $(D16K_CASES)
	@$(call d16k_case_bench,cpl_first,read_held,cpl_first) \
	  || { tail -5 $(D16K_CASES)/cpl_first.log; echo "FAIL case cpl_first: the bench failed"; exit 1; }; \
	  grep -h '^read held' $(D16K_CASES)/cpl_first/bench/read_held.log | sed 's/^/  /'; \
	  echo "PASS case cpl_first: passes"
	@$(call d16k_case,mark_5bit,read_held,cpl_first mark_5bit); \
	  $(call d16k_expect,mark_5bit,read_held,^ERROR .* completes with [0-9]* of 8192 read bytes); \
	  echo "PASS case mark_5bit: seen to fail"
	@$(call d16k_case,open_3,open_requests late_host,open_3); \
	  $(call d16k_expect,open_3,open_requests,^ERROR .* had at most 3 data requests open at once$(COMMA) 4 expected); \
	  $(call d16k_expect,open_3,late_host,^ERROR .* late host 60 us: [1-9][0-9]* pauses); \
	  echo "PASS case open_3: seen to fail"
	@$(call d16k_case,row9_low,rings,row9_low); \
	  $(call d16k_expect,row9_low,rings,^ERROR .* read byte [0-9]* is [0-9a-f]*$(COMMA) flash holds \|^ERROR .* on the bus is [0-9a-f]*$(COMMA) host sent); \
	  echo "PASS case row9_low: seen to fail"

# MBIST defect runs on the synthesized and final netlists, each from X, a random start and all
# ones; beside revision 2's four, an alias across address bit 9 and a stuck cell above row 511
D16K_DEFECT_RUNS = mbist_ucode_stuck mbist_ucode_alias mbist_bank_stuck mbist_bank_alias mbist_bank_alias_bit9 \
  mbist_bank_stuck_upper
D16K_DEFECT_NETLISTS ?= synth:$(abspath $(D16K))/synth/nandseq.v final:$(D16K_RESULTS)/6_final.v

d16k-defects: d16k-src
	rm -rf build/defects/d16k
	taskset -c $(CPUS) $(MAKE) --no-print-directory -k -j$(DEFECT_JOBS) -f tools/sim.mk bench4-defect-cases \
	  SIM4_SRC=$(D16K_SRC) KIT_MODELS="$(D16K_MODELS)" DEFECT_RUNS="$(D16K_DEFECT_RUNS)" \
	  SIM4_BUILD=build/defects/d16k SIM4_NETLISTS="$(D16K_DEFECT_NETLISTS)"

# A copy of the derivative whose March counter keeps 9 bits, with address bit 9 low at every bank
# (tests/cases/d16k_mbist_9bit.patch), must fail both new defect runs on its RTL, each with the
# defect's fail bit missing and the March a half as long, and on nothing else.
D16K_CASE = $(D16K)/mbist_9bit
D16K_CASE_RUNS = mbist_bank_alias_bit9 mbist_bank_stuck_upper
d16k-defect-case:
	@rm -rf $(D16K_CASE); mkdir -p $(D16K_CASE); \
	python3 scripts/rev2_source.py --out $(D16K_CASE)/src \
	  $(addprefix --patch ,$(D16K_PATCHES) tests/cases/d16k_mbist_9bit.patch) > $(D16K_CASE)/source.log 2>&1 \
	  || { cat $(D16K_CASE)/source.log; echo "FAIL case mbist_9bit: no patched copy"; exit 1; }; \
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f tools/sim.mk bench4-defects SIM4_SRC=$(D16K_CASE)/src \
	  KIT_MODELS="$(D16K_MODELS)" DEFECT_RUNS="$(D16K_CASE_RUNS)" SIM4_BUILD=$(D16K_CASE) > $(D16K_CASE)/summary.txt 2>&1; \
	status=$$?; cat $(D16K_CASE)/summary.txt; \
	[ $$status -ne 0 ] || { echo "FAIL case mbist_9bit: the defect runs passed"; exit 1; }; \
	for run in $(D16K_CASE_RUNS); do \
	  log=$(D16K_CASE)/$$run.log; \
	  grep -q '^BENCH FAIL' $$log \
	  && grep -q '^ERROR .*: MBIST with .*: status 001, [0-9a-f]* expected' $$log \
	  && grep -q '^ERROR .*: MBIST with .*: 5120 accesses over 5120 cycles, 10240 over 10240 expected' $$log \
	  && ! grep '^ERROR' $$log | grep -v -e ': status 001, ' -e ' accesses over ' -e 'never met the defect' \
	    -e 'done read .* cycles after the request' | grep -q . \
	  || { echo "FAIL case mbist_9bit: $$run failed for another reason"; exit 1; }; \
	  grep -h '^ERROR' $$log | sed 's/^/  /'; \
	done; \
	echo "PASS case mbist_9bit: seen to fail on the rows above 511"

# floorplan and scan targets on the placed design; the settings in tests/cases must fail them, and
# a speed grade's too (FLOORPLAN_BAD: settings:the expected FAIL line as a pattern without spaces)
FLOORPLAN_LIMITS ?= signoff/nandseq.limits.toml
FLOORPLAN_BAD ?=
check: $(NSQ_BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --limits $(FLOORPLAN_LIMITS)
	! python3 scripts/check_floorplan.py --def $< --config tests/cases/floorplan_bad.mk > $(NSQ_BUILD)/check_bad.log
	@for case in $(FLOORPLAN_BAD); do \
	  python3 scripts/check_floorplan.py --def $< --config $${case%%:*} --limits $(FLOORPLAN_LIMITS) \
	    > $(NSQ_BUILD)/check_bad_case.log 2>&1 && { cat $(NSQ_BUILD)/check_bad_case.log; echo "FAIL case $${case%%:*}: the check passed"; exit 1; }; \
	  grep '^FAIL' $(NSQ_BUILD)/check_bad_case.log | grep -q "$${case#*:}" \
	    || { cat $(NSQ_BUILD)/check_bad_case.log; echo "FAIL case $${case%%:*}: the check failed for another reason"; exit 1; }; \
	  grep '^FAIL' $(NSQ_BUILD)/check_bad_case.log | sed 's/^/  /'; echo "PASS case $${case%%:*}: seen to fail"; \
	done

# legal placement, fixed macros and connected supplies
layout-check: $(RESULTS)/3_place.odb
	DESIGN_DB=$< $(PNR_RUN) scripts/check_layout.tcl

# Estimates on a stage's database (ESTIMATE_STAGE: 3_3_place_gp, 3_place, 4_cts, 5_1_grt or
# 5_route): each SRAM's read and input sides, the worst clk paths off the reads and each clock's
# worst hold, at both corners with the functional constraints; on a stage before the flow's global
# route, that route's overflow. ESTIMATE_MAP=1 adds the open router's congestion map of the placed
# design in the corridor and channels of the bank blocks.
ESTIMATE_STAGE ?= 3_place
ESTIMATE_MAP ?=
ESTIMATE = $(NSQ_BUILD)/estimate
ESTIMATE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*x32_c2_bm_bist.lef)
.PHONY: estimate
estimate: $(RESULTS)/$(ESTIMATE_STAGE).odb
	mkdir -p $(ESTIMATE)
	@for corner in slow fast; do \
	  $(FLOW) LOG_DIR=$(ESTIMATE) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/bank_estimate.tcl \
	    RUN_LOG_NAME_STEM=$(ESTIMATE_STAGE)_$$corner ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_SDC=$(CURDIR)/$(FUNC_SDC) \
	    > $(ESTIMATE)/$(ESTIMATE_STAGE)_$$corner.out 2>&1 || { tail -5 $(ESTIMATE)/$(ESTIMATE_STAGE)_$$corner.out; exit 1; }; \
	  grep -e '^bank' -e '^clk_path' -e '^hold' -e '^worst slack' $(ESTIMATE)/$(ESTIMATE_STAGE)_$$corner.out; \
	done
	@case $(ESTIMATE_STAGE) in 5*) ;; *) \
	  $(FLOW) LOG_DIR=$(ESTIMATE) run RUN_SCRIPT=$(CURDIR)/scripts/route_estimate.tcl \
	    RUN_LOG_NAME_STEM=route_$(ESTIMATE_STAGE) ESTIMATE_STAGE=$(ESTIMATE_STAGE) \
	    > $(ESTIMATE)/route_$(ESTIMATE_STAGE).out 2>&1 || { tail -5 $(ESTIMATE)/route_$(ESTIMATE_STAGE).out; exit 1; }; \
	  grep -e 'GRT-9038' -e '^Total  ' -e 'GRT-9011' -e 'GRT-0018' $(ESTIMATE)/route_$(ESTIMATE_STAGE).out;; esac
	@if [ -n "$(ESTIMATE_MAP)" ]; then \
	  LAYOUT_LEFS="$(ESTIMATE_LEFS)" LAYOUT_DEF=$(NSQ_BUILD)/3_place.def MAP_CSV=$(ESTIMATE)/congestion_map.csv \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
	    taskset -c $(CPUS) openroad -gui -no_init -threads $(THREADS) -exit scripts/congestion_map.tcl \
	    > $(ESTIMATE)/congestion_map.log 2>&1 || { tail -5 $(ESTIMATE)/congestion_map.log; exit 1; }; \
	  python3 scripts/congestion_regions.py --def $(NSQ_BUILD)/3_place.def --map $(ESTIMATE)/congestion_map.csv; \
	fi

# every mode's constraints on the placed design
early: $(NSQ_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

clean:
	rm -rf $(NSQ_BUILD)

FORCE:
