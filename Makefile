.DEFAULT_GOAL := ci

THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)
export THREADS

# the slice is finished from its ECO database, which holds the slew fix of the routed slice
SLICE_ROUTED ?= build/txs_slice/eco.odb

include $(wildcard flow/*.mk)
include $(wildcard model/model.mk)
include $(wildcard scripts/*.mk)

EARLY_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF = signoff run -j $(SIGNOFF_JOBS)

.PHONY: bench bench-slice bench-top mutants mutants-slice mutants-top
.PHONY: early early-slice early-top floorplan-check floorplan-check-bumps ci signoff

# testbench on the RTL
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) signoff/txs_slice.toml --only lock,design,bench,coverage --out build/signoff-bench/txs_slice

bench-top:
	$(SIGNOFF) signoff/txs_top.toml --only lock,design,bench,coverage --out build/signoff-bench/txs_top

mutants: mutants-slice mutants-top

mutants-slice:
	$(SIGNOFF) signoff/txs_slice.toml --only mutants --out build/signoff-mutants/txs_slice

mutants-top:
	$(SIGNOFF) signoff/txs_top.toml --only mutants --out build/signoff-mutants/txs_top

# constraints and taps before routing
early: slice-place slice-views top-synth
	$(MAKE) --no-print-directory early-slice early-top

early-slice:
	signoff run -j $(EARLY_JOBS) signoff/txs_slice.toml --early build/txs_slice/place.odb --out build/signoff-early/txs_slice

early-top:
	signoff run -j $(EARLY_JOBS) signoff/txs_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff-early/txs_top

TOP_EARLY_INPUT = $(firstword $(wildcard build/txs_top/place.odb) build/txs_top/synth.v)

# floorplan, pin, macro, layer and scan targets of the placed design
floorplan-check:
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/ci_floorplan_check.tcl

# the same check on a bump array that leaves the PLL keep-out without a pad must fail there
floorplan-check-bumps:
	! BUMPS=tests/cases/bumps_no_pll.txt openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/ci_floorplan_check.tcl > build/floorplan_bumps_case.log 2>&1
	grep -q '^floorplan: FAIL top PLL bump: 0 pads over the keep-out' build/floorplan_bumps_case.log

# continuous integration
# Each step runs in a make call and log of its own and leaves a result file, so a failed step stops
# nothing else. Steps wait for the steps whose output they read, and the rest run side by side.
CI_STEPS = unit bench-slice bench-top slice-place early-slice slice-views top-synth top-pdn early-top floorplan-check floorplan-check-bumps
CI_JOBS ?= 4

# mutants run at every landing since the bench first passed
CI_MUTANTS ?= 1
ifeq ($(CI_MUTANTS),1)
CI_STEPS += mutants-slice mutants-top
endif

build/ci/steps/early-slice build/ci/steps/slice-views: build/ci/steps/slice-place
build/ci/steps/early-top: build/ci/steps/top-synth build/ci/steps/slice-views
build/ci/steps/top-pdn: build/ci/steps/top-synth build/ci/steps/slice-views
build/ci/steps/floorplan-check build/ci/steps/floorplan-check-bumps: build/ci/steps/slice-place build/ci/steps/top-pdn
build/ci/steps/mutants-slice: build/ci/steps/bench-slice
build/ci/steps/mutants-top: build/ci/steps/bench-top

build/ci/steps/%:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > build/ci/logs/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$* $$result in $$seconds s" > $@; \
	echo "ci: $* $$result in $$seconds s, log build/ci/logs/$*.log"; \
	if [ $$result = failed ]; then tail -n 30 build/ci/logs/$*.log | sed "s|^|$*: |"; fi

ci:
	@rm -rf build/ci/steps build/ci/logs build/ci/summary
	@mkdir -p build/ci/steps build/ci/logs
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix build/ci/steps/,$(CI_STEPS))
	@cat $(addprefix build/ci/steps/,$(CI_STEPS))
	@passed=$$(cat $(addprefix build/ci/steps/,$(CI_STEPS)) | grep -c ' passed '); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed" > build/ci/summary; \
	cat build/ci/summary; \
	test $$failed -eq 0

# full sign-off from a clean checkout: both levels to GDS, the command on each level, the slice
# first because the top reads its run, then the project's own simulations and physical checks
SIGNOFF_STEPS = signoff-slice signoff-top sim phys

.PHONY: signoff-slice signoff-top

signoff:
	$(MAKE) --no-print-directory slice-final slice-views top-gds top-views
	@status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

signoff-slice:
	signoff run -j $(SIGNOFF_JOBS) signoff/txs_slice.toml

signoff-top:
	signoff run -j $(SIGNOFF_JOBS) signoff/txs_top.toml
