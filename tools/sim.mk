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
	  start=$$(date +%s); \
	  $(POPPY) sim $(SIM4_FLAGS) $(KIT_MODELS) $(SIM4_DESIGN) $(SIM4_BENCH) $(SIM4_DEFECT) \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $(SIM4_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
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

# The status-poll loop bound: tests/poll/nsq_poll_monitor.sv runs in poppy as a second top beside
# the testbench on a source folder with rtl and tb (POLL_SRC, the 125 MHz grade's by default). A run
# passes when poppy exits 0, the bench prints BENCH PASS and the monitor POLL LOOP PASS. The bscan
# run moves no flash operation, so it is left out here and serves as the case without a first poll.
# +poll_trace in POLL_PLUSARGS prints every loop.
POLL_SRC ?= build/nandseq_125/src
POLL_BUILD ?= build/poll/grade
POLL_PERIOD ?= 8.0
POLL_RUNS ?= $(filter-out bscan,$(BENCH_RUNS))
POLL_PLUSARGS ?=
POLL_THREADS ?= 3
POLL_MONITOR = tests/poll/nsq_poll_monitor.sv
POLL_FLAGS = --threads $(POLL_THREADS) --seed $(SIM4_SEED) -DFUNCTIONAL --timescale 1ns/1ps \
  +incdir+$(POLL_SRC)/tb --top nsq_tb --top nsq_poll_monitor

.PHONY: poll-bound poll-bound-case

poll-bound: $(BENCH_DATA)
	@mkdir -p $(POLL_BUILD); fail=0; for run in $(POLL_RUNS); do \
	  start=$$(date +%s); \
	  $(POPPY) sim $(POLL_FLAGS) $(KIT_MODELS) $(POLL_SRC)/rtl/*.sv $(addprefix $(POLL_SRC)/,$(BENCH_FILES)) \
	    $(POLL_MONITOR) +test=$$run +period_ns=$(POLL_PERIOD) $(POLL_PLUSARGS) > $(POLL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  bench=$$(grep -h -m 1 -e '^BENCH PASS' -e '^BENCH FAIL' $(POLL_BUILD)/$$run.log); \
	  verdict=$$(grep -h -m 1 -e '^POLL LOOP PASS' -e '^POLL LOOP FAIL' $(POLL_BUILD)/$$run.log); \
	  printf '%-12s %4d s  exit %s, %s, %s\n' $$run $$((end - start)) $$status \
	    "$${bench:-no bench verdict}" "$${verdict:-no poll loop verdict}"; \
	  grep -h '^poll loop channel' $(POLL_BUILD)/$$run.log | sed 's/^/  /'; \
	  grep -h -m 4 'poll loop: ' $(POLL_BUILD)/$$run.log | sed 's/^/  /'; \
	  [ $$status -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && echo "$$verdict" | grep -q '^POLL LOOP PASS' || fail=1; \
	done; exit $$fail

# Two cases must fail the monitor. A copy of the grade with one more register stage on the
# microcode fetch (tests/cases/g125_fetch_late.patch) must fail the bound on the first polls of
# unknown LUNs and on nothing else, and the grade's bscan run on the missing first poll alone.
POLL_CASE_BUILD ?= build/poll/fetch_late
POLL_CASE_RUNS ?= powerup interleave
POLL_CASE_PATCHES = $(wildcard eco/rev2_*.patch) grade125/g125_rtl.patch tests/cases/g125_fetch_late.patch
POLL_IDLE_BUILD ?= build/poll/no_first_poll

poll-bound-case: poll-bound-late poll-bound-idle

.PHONY: poll-bound-late poll-bound-idle
poll-bound-late:
	@rm -rf $(POLL_CASE_BUILD); mkdir -p $(POLL_CASE_BUILD); \
	python3 scripts/rev2_source.py --out $(POLL_CASE_BUILD)/src $(addprefix --patch ,$(POLL_CASE_PATCHES)) \
	  --clock clk=$(POLL_PERIOD) > $(POLL_CASE_BUILD)/source.log 2>&1 \
	  || { cat $(POLL_CASE_BUILD)/source.log; echo "FAIL case fetch_late: no patched copy"; exit 1; }; \
	$(MAKE) --no-print-directory -f tools/sim.mk poll-bound POLL_SRC=$(POLL_CASE_BUILD)/src \
	  POLL_BUILD=$(POLL_CASE_BUILD) POLL_RUNS="$(POLL_CASE_RUNS)" > $(POLL_CASE_BUILD)/summary.txt 2>&1; \
	status=$$?; cat $(POLL_CASE_BUILD)/summary.txt; \
	[ $$status -ne 0 ] || { echo "FAIL case fetch_late: the bound passed"; exit 1; }; \
	for run in $(POLL_CASE_RUNS); do \
	  log=$(POLL_CASE_BUILD)/$$run.log; \
	  grep -q '^POLL LOOP PASS' $$log && { echo "FAIL case fetch_late: $$run printed a pass"; exit 1; }; \
	  grep -q '^POLL LOOP FAIL: [1-9][0-9]* loops over 6 cycles, 0 unmeasured, 0 channels' $$log \
	  && ! grep 'poll loop: ' $$log | grep -v 'ready first poll (status [0-9a-f]*) took [0-9]* cycles' | grep -q . \
	  || { echo "FAIL case fetch_late: $$run failed for another reason"; exit 1; }; \
	done; \
	echo "PASS case fetch_late: seen to fail on the loops of first polls"

poll-bound-idle:
	@rm -rf $(POLL_IDLE_BUILD); mkdir -p $(POLL_IDLE_BUILD); \
	$(MAKE) --no-print-directory -f tools/sim.mk poll-bound POLL_BUILD=$(POLL_IDLE_BUILD) POLL_RUNS=bscan \
	  > $(POLL_IDLE_BUILD)/summary.txt 2>&1; \
	status=$$?; cat $(POLL_IDLE_BUILD)/summary.txt; \
	[ $$status -ne 0 ] || { echo "FAIL case no_first_poll: the bound passed"; exit 1; }; \
	log=$(POLL_IDLE_BUILD)/bscan.log; \
	grep -q '^POLL LOOP PASS' $$log && { echo "FAIL case no_first_poll: a pass was printed"; exit 1; }; \
	grep -q '^BENCH PASS' $$log \
	  && grep -q '^POLL LOOP FAIL: 0 loops over 6 cycles, 0 unmeasured, 2 channels without a first poll' $$log \
	  || { echo "FAIL case no_first_poll: failed for another reason"; exit 1; }; \
	echo "PASS case no_first_poll: seen to fail on the missing first poll"
