# Four-state runs of the top-level testbench in poppy, on the same files and runs as tb/bench.mk.
# A run passes only when poppy exits 0 and the bench's last line is BENCH PASS: a failed assertion
# sets the exit status but leaves the bench's own verdict alone.
# Inputs left undriven and bus contention show as X here, where Verilator resolves them to 0.

include tb/bench.mk

POPPY ?= poppy
POPPY_THREADS ?= 4
SIM4_BUILD ?= build/bench4
SIM4_SEED ?= 1
# a start state for the design, as gate simulation uses: 0, 1 or random:N (empty: four states)
SIM4_START ?=
SIM4_START_FLAGS = $(if $(SIM4_START),--two-state=$(SIM4_START) --two-state-module nandseq)

# sources: the project's, or a patched copy with folders rtl and tb (SIM4_SRC=build/rev2/src)
SIM4_SRC ?= .
SIM4_RTL = $(sort $(wildcard $(SIM4_SRC)/rtl/*.sv))
SIM4_BENCH = $(addprefix $(SIM4_SRC)/,$(BENCH_FILES))
SIM4_DEFECT = $(addprefix $(SIM4_SRC)/,$(DEFECT_FILES))
SIM4_FLAGS = --threads $(POPPY_THREADS) --seed $(SIM4_SEED) $(SIM4_START_FLAGS) -DFUNCTIONAL \
  --timescale 1ns/1ps +incdir+$(SIM4_SRC)/tb --top nsq_tb

.PHONY: bench4 bench4-defects bench4-defect-cases

bench4: $(BENCH_DATA)
	@mkdir -p $(SIM4_BUILD); fail=0; for run in $(BENCH_RUNS); do \
	  $(POPPY) sim $(SIM4_FLAGS) $(KIT_MODELS) $(SIM4_RTL) $(SIM4_BENCH) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(SIM4_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(SIM4_BUILD)/$$run.log); \
	  printf '%-12s %s, exit %s, %s assertion failures\n' $$run "$$last" $$status $$(grep -c ProcAssertFail $(SIM4_BUILD)/$$run.log); \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# the MBIST defect runs of tb/bench.mk, on the RTL or on a netlist (SIM4_NETLIST) with the kit's
# cell models and no specify blocks
SIM4_NETLIST ?=
SIM4_DESIGN = $(if $(SIM4_NETLIST),-nospecify views/bondpad_70x70.v $(SIM4_NETLIST),$(SIM4_RTL))

bench4-defects: $(BENCH_DATA)
	@mkdir -p $(SIM4_BUILD); fail=0; for run in $(DEFECT_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim $(SIM4_FLAGS) $(KIT_MODELS) $(SIM4_DESIGN) $(SIM4_BENCH) $(SIM4_DEFECT) \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $(SIM4_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -1 $(SIM4_BUILD)/$$run.log); \
	  printf '%-18s %6.1f s  %s, exit %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last" $$status; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# the defect runs on each netlist of SIM4_NETLISTS (label:file) from each start of SIM4_STARTS,
# one folder and one line a run for each case; run with -j to take the cases in parallel
# a case takes one thread, since more did not shorten a netlist run
SIM4_NETLISTS ?=
SIM4_STARTS ?= x random ones
SIM4_CASE_THREADS ?= 1
SIM4_CASES = $(foreach entry,$(SIM4_NETLISTS),$(foreach start,$(SIM4_STARTS),$(firstword $(subst :, ,$(entry)))-$(start)))
case_netlist = $(patsubst $(1):%,%,$(filter $(1):%,$(SIM4_NETLISTS)))
case_start = $(if $(filter ones,$(1)),1,$(if $(filter random,$(1)),random:$(SIM4_SEED)))

bench4-defect-cases: $(addprefix defects-,$(SIM4_CASES))
	@[ -n "$(SIM4_CASES)" ] || { echo "bench4-defect-cases: no netlist given"; exit 1; }

defects-%: $(BENCH_DATA)
	@mkdir -p $(SIM4_BUILD)/$*; \
	netlist=$(call case_netlist,$(firstword $(subst -, ,$*))); \
	[ -f "$$netlist" ] || { echo "$* no netlist '$$netlist'"; exit 1; }; \
	$(MAKE) --no-print-directory -f tools/sim.mk bench4-defects SIM4_BUILD=$(SIM4_BUILD)/$* POPPY_THREADS=$(SIM4_CASE_THREADS) \
	  SIM4_NETLIST=$$netlist SIM4_START=$(call case_start,$(lastword $(subst -, ,$*))) \
	  > $(SIM4_BUILD)/$*/summary.txt 2>&1; \
	status=$$?; sed 's/^/$* /' $(SIM4_BUILD)/$*/summary.txt; exit $$status
