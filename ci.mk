# continuous integration: each step is judged on its own by scripts/ci.sh, in this order
CI_STEPS = ci-function tm2-space-case ci-rev2 rev2-race rev2-place rev2-check ci-rev2-early check-rb-steps check-timing-rule place check layout-check equiv equiv-bad ci-early \
  ci-g125 g125-place g125-check ci-g125-early ci-d16k d16k-place d16k-check ci-d16k-early
CI_CORES ?= 8

.PHONY: ci ci-function ci-rev2 ci-rev2-early ci-early ci-g125 ci-g125-early ci-d16k ci-d16k-early
ci:
	scripts/ci.sh $(CI_STEPS)

# lock, design description, testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/nandseq.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_CORES)

# revision 2: lock, design description and testbench on the patched copy of the RTL and testbench,
# and every mode's constraints on its placed design
ci-rev2: rev2-src
	signoff run signoff/nandseq_rev2.toml --only lock,design,bench --out build/ci/rev2 -j $(CI_CORES)

ci-rev2-early: rev2-place
	signoff run signoff/nandseq_rev2.toml --early build/rev2/3_place.def --out build/ci/rev2_early -j $(CI_CORES)

# every mode's constraints on the placed design
ci-early: $(NSQ_BUILD)/3_place.def
	signoff run signoff/nandseq.toml --early $< --out build/ci/early -j $(CI_CORES)

# the 125 MHz speed grade: lock, design description and testbench at 8.0 ns, and every mode's
# constraints on its placed design
ci-g125: g125-src
	signoff run signoff/nandseq_125.toml --only lock,design,bench --out build/ci/g125 -j $(CI_CORES)

ci-g125-early: g125-place
	signoff run signoff/nandseq_125.toml --early build/nandseq_125/3_place.def --out build/ci/g125_early -j $(CI_CORES)

# the 16 KB derivative: lock, design description and testbench on its patched copy, and every
# mode's constraints on its placed design
ci-d16k: d16k-src
	signoff run signoff/nandseq_16k.toml --only lock,design,bench --out build/ci/d16k -j $(CI_CORES)

ci-d16k-early: d16k-place
	signoff run signoff/nandseq_16k.toml --early build/nandseq_16k/3_place.def --out build/ci/d16k_early -j $(CI_CORES)
