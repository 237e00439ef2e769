# Alfonsino-DDIC build. Tool commands live in tools/, the layout's settings and steps in flow/.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all model test-model sim units cases ci ci-signoff early signoff signoff-only

all: place

include flow/flow.mk
include signoff/checks.mk
include flow/views.mk

# MODEL AND TESTS
# The model, the floorplan check and the sign-off scripts each have a test folder of their own.
test-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) -m pytest -q tests/flow
	$(MAKE) --no-print-directory test-checks

cases:
	$(PYTHON) tests/cases/make_cases.py

sim:
	env SIMULATE="$(SIMULATE)" bash tests/run_bench.sh

# Each unit script runs its cases in Verilator and then in the simulator. The scripts run one at a
# time because every Verilator build takes four threads. A script that stops before its own count
# is one failure.
UNIT_SCRIPTS = link tap mbist merger elaborated

units:
	mkdir -p build/units
	@passed=0; failed=0; \
	for unit in $(UNIT_SCRIPTS); do \
	  env SIMULATE="$(SIMULATE)" bash tests/unit/$${unit}_run.sh > build/units/$$unit.log 2>&1; \
	  grep -E '^(PASS|FAIL) .* in (Verilator|the simulator)' build/units/$$unit.log | sed "s/^/$$unit: /"; \
	  count=$$(tail -n 1 build/units/$$unit.log); \
	  if [[ "$$count" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
	    passed=$$((passed + BASH_REMATCH[1])); \
	    failed=$$((failed + BASH_REMATCH[2])); \
	  else \
	    echo "$$unit: FAIL stopped early, see build/units/$$unit.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# PROTOCOL MODEL
# The link's ordering model must pass as written and fail with each of its deliberate faults switched on.
MURPHI_BUILD := build/murphi
MURPHI_FAULTS := SHARED_PPS COMMIT_EARLY START_KEEPS

model:
	mkdir -p $(MURPHI_BUILD)
	rumur --deadlock-detection stuck --output $(MURPHI_BUILD)/link_order.c model/murphi/link_order.m
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/link_order $(MURPHI_BUILD)/link_order.c -lpthread
	timeout 300 $(MURPHI_BUILD)/link_order | tee $(MURPHI_BUILD)/link_order.log | tail -8
	grep -q "No error found" $(MURPHI_BUILD)/link_order.log
	for fault in $(MURPHI_FAULTS); do \
	  sed "s/$$fault: false;/$$fault: true;/" model/murphi/link_order.m > $(MURPHI_BUILD)/$$fault.m; \
	  rumur --deadlock-detection stuck --output $(MURPHI_BUILD)/$$fault.c $(MURPHI_BUILD)/$$fault.m; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$fault $(MURPHI_BUILD)/$$fault.c -lpthread; \
	  timeout 300 $(MURPHI_BUILD)/$$fault > $(MURPHI_BUILD)/$$fault.log || true; \
	  grep -q "Assertion failed" $(MURPHI_BUILD)/$$fault.log || { echo "fault $$fault was not caught"; exit 1; }; \
	  echo "fault $$fault caught: $$(grep -m1 'Assertion failed' $(MURPHI_BUILD)/$$fault.log | sed 's/.*: //')"; \
	done

# SIGN-OFF
# Each sign-off run empties its own folder, so every run has one of its own.
ci-signoff:
	$(SIGNOFF) run signoff/alfonsino.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The whole sign-off of the final layout, then the project's own scripts on it, each of which runs even
# when an earlier one fails.
signoff: final
	$(MAKE) --no-print-directory signoff-only

# SIGNOFF_FLAGS takes the core count and --record, e.g. SIGNOFF_FLAGS="-j 12 --record".
SIGNOFF_FLAGS ?=

signoff-only:
	$(SIGNOFF) run signoff/alfonsino.toml $(SIGNOFF_FLAGS) --out build/signoff/alfonsino
	$(MAKE) --no-print-directory -k checks CHECKS_STAGE=6_final CHECKS_RESULTS=$(ECO_RESULTS)

early: ci-place
	$(SIGNOFF) run signoff/alfonsino.toml --early $(PLACED_DEF) --out build/signoff/early

# CI
# Each step runs even when an earlier one failed as a listed miss; the last line counts the steps.
CI_STEPS = test-model sim units ci-signoff ci-place equiv early
# The RTL-to-netlist proof has not finished within 50 minutes, so CI gives it 15.
CI_EQUIV_BUDGET = 900

ci:
	rm -f build/ci/steps
	for step in $(CI_STEPS); do .ci/step $$step $(MAKE) --no-print-directory $$step EQUIV_BUDGET=$(CI_EQUIV_BUDGET) || exit 1; done
	echo "$$(grep -c ' pass$$' build/ci/steps) passed, $$(grep -c ' fail$$' build/ci/steps) failed"
