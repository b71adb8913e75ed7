# marmande-pqs block build
#
# Each stage writes under build/ and keeps its database, so a later stage
# restarts from the one before it.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_THREADS ?= 4

help:
	@echo "targets:"
	@echo "  ci               what CI runs: checks of function and the flow through placement"
	@echo "  vectors          regenerate tests/cases from the reference model"
	@echo "  model-test       self-test of the reference model"
	@echo "  model            Murphi models of the paging protocol (needs rumur)"
	@echo "  bench            every testbench run in Verilator"
	@echo "  rate rate-bad    rate bench at LANES 2, 4 and 8, and its failure on a held-back projection"
	@echo "  fourstate        Icarus four-state check after reset"
	@echo "  signoff-function signoff: lock, design, bench, mutants and coverage"
	@echo "  synth floorplan place ci-flow early check-floorplan   flow stages"
	@echo "  cts global-route route finish gds                     flow stages after placement"
	@echo "  check-layout scan-shift                               our own layout and scan checks"
	@echo "  signoff          the flow to GDS, the whole sign-off and our own checks (hours)"

include model/model.mk
include tb/bench.mk
include tb/rate.mk
include tb/fourstate.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk

# Reference model
vectors:
	python3 model/gen_cases.py

model-test:
	python3 tests/model/test_model.py --quick

# Sign-off checks of the sources
signoff-function:
	signoff run signoff/pqs.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff-function

# CI: the sources' checks and the flow through placement run side by side
ci-sources: model-test fourstate signoff-function rate rate-bad

ci-physical: ci-flow early check-floorplan

# CI places with the flow's CI variant (no timing-driven passes), so that
# both halves fit in about ten minutes.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target PLACE_VARIANT=ci ci-sources ci-physical

# Whole sign-off: the design from synthesis to GDS, the sign-off command on
# it and our own checks. Every part runs even after one fails, and the
# target fails unless sign-off gives SIGNOFF PASS and every check passes.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= $(BUILD)/signoff/pqs
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory gds
	@status=0; \
	signoff run signoff/pqs.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(BUILD)/signoff.log; \
	tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || { echo "signoff: not signed off"; status=1; }; \
	for check in fourstate scan-shift check-slice check-cells check-clocks; do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=final || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: help vectors model-test signoff-function ci-sources ci-physical ci signoff
