SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := hsm_layer bonaire_hsm

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help check-tools model-test cases bench bench-% early-% ci signoff

help:
	@echo "make ci             the checks that run on every landing"
	@echo "make bench          testbench at both levels through signoff"
	@echo "make model          protocol models (outside CI)"
	@echo "make model-test     reference model tests"
	@echo "make signoff        every level to GDS and the full sign-off"
	@echo "make handoff        hand-off views of both levels under build/handoff"

check-tools:
	@for tool in yosys openroad sta verilator iverilog tclsh $(SIGNOFF) $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/make_cases.py

CI_JOBS ?= 8

bench: bench-hsm_layer bench-bonaire_hsm

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff_runs/bench_$*

mutants: mutants-hsm_layer mutants-bonaire_hsm

coverage: coverage-hsm_layer coverage-bonaire_hsm

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(CI_JOBS) --out build/signoff_runs/mutants_$*

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(CI_JOBS) --out build/signoff_runs/coverage_$*

early-hsm_layer: build/hsm_layer/4_gplace.odb
	$(SIGNOFF) run signoff/hsm_layer.toml --early build/hsm_layer/4_gplace.odb --out build/signoff_runs/early_hsm_layer

early-bonaire_hsm: build/bonaire_hsm/1_synth.v
	$(SIGNOFF) run signoff/bonaire_hsm.toml --early build/bonaire_hsm/1_synth.v --out build/signoff_runs/early_bonaire_hsm

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

CI_STEPS := check-tools model-test bench mutants coverage \
  ci-flow check-floorplan-demo check-top-plan check-top-plan-demo \
  early-hsm_layer early-bonaire_hsm xcheck

# make stops at the first failing step, so reaching the end means every step passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
