# continuous integration: each step is judged on its own by scripts/ci.sh, in this order
CI_STEPS = ci-function place check layout-check equiv equiv-bad ci-early
CI_CORES ?= 8

.PHONY: ci ci-function ci-early
ci:
	scripts/ci.sh $(CI_STEPS)

# lock, design description, testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/nandseq.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_CORES)

# every mode's constraints on the placed design
ci-early: $(NSQ_BUILD)/3_place.def
	signoff run signoff/nandseq.toml --early $< --out build/ci/early -j $(CI_CORES)
