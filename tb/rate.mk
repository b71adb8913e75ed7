# Rate bench in Verilator, one build per LANES value: `make rate` runs every stream at every LANES

RATE_DIR ?= $(BUILD)/rate
RATE_THREADS ?= 2
RATE_TIMEOUT ?= 120
RATE_LANES ?= 2 4 8
RATE_STREAMS := one_view unseen workload mixed
RATE_SEED := 1

# RATE_SOURCE is a folder with rtl/ and design.json, so that the bench can
# be built against another version of the RTL (rate-release, rate-bad).
RATE_SOURCE ?= .
RATE_RTL := $(addprefix $(RATE_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RATE_SOURCE)/design.json"))["files"]))' 2>/dev/null))
RATE_BENCH := tb/pqs_tb_pkg.sv tb/pqs_tb_ahb_master.sv tb/pqs_tb_query_source.sv \
  tb/pqs_tb_result_sink.sv tb/pqs_tb_slab_source.sv tb/pqs_tb_port_monitor.sv tb/pqs_rate_tb.sv
RATE_BINARIES := $(foreach lanes,$(RATE_LANES),$(RATE_DIR)/lanes$(lanes)/obj/Vpqs_rate_tb)

# Bars in clk cycles, each an upper bound: cycles per query, then lane cycles
# per sample. The unseen stream has no samples.
# one-view: Release 1.0's own figures (run rate-1), so that no change slows it
RATE_BARS_one_view_2 := 64.000 32.000
RATE_BARS_one_view_4 := 32.000 32.000
# one-view at LANES = 8: 1.0's figure, two cycles a query over 16 while the result buffer frees
RATE_BARS_one_view_8 := 18.000 36.000
# unseen: the specification's projection interval of 16 cycles a point (1.0 takes 8)
RATE_BARS_unseen_2 := 16.000
RATE_BARS_unseen_4 := 16.000
RATE_BARS_unseen_8 := 16.000
# workload: Release 1.0's own figures, which also meet the throughput goal of 32 lane cycles a sample
RATE_BARS_workload_2 := 128.000 32.000
RATE_BARS_workload_4 := 64.000 32.000
RATE_BARS_workload_8 := 32.000 32.000
# mixed, one seen query then two unseen ones: the specification's rule, the
# slower of 16 cycles a query and the lanes' pace for the same mix, which is
# Release 1.0's own figure (28.333, 17.667 and 12.333 in run rate-1b). Its lane
# cycles per sample are printed but not held, because with the mix fixed they
# are cycles per query times 3 LANES / 4.
RATE_BARS_mixed_2 := 28.333
RATE_BARS_mixed_4 := 17.667
RATE_BARS_mixed_8 := 16.000

rate_bar_args = $(addprefix +cycles_per_query_bar=,$(word 1,$(1))) \
  $(addprefix +lane_cycles_per_sample_bar=,$(word 2,$(1)))

# Built as pqs_tb is (-O1, output groups), so that three builds fit beside
# the other CI jobs.
$(RATE_DIR)/lanes%/obj/Vpqs_rate_tb: $(RATE_BENCH) $(RATE_RTL) $(BENCH_MODELS) $(BENCH_DIR)/icg_model.sv
	@test -n "$(RATE_RTL)" || { echo "rate: no RTL files from $(RATE_SOURCE)/design.json"; exit 1; }
	@mkdir -p $(RATE_DIR)/lanes$*
	@echo "rate: building LANES=$* from $(RATE_SOURCE)"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(RATE_THREADS) \
	  --x-initial unique --x-assign unique --output-groups $(RATE_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module pqs_rate_tb -GLANES=$* -Mdir $(RATE_DIR)/lanes$*/obj \
	  $(BENCH_DIR)/icg_model.sv $(BENCH_MODELS) $(RATE_RTL) $(RATE_BENCH) \
	  > $(RATE_DIR)/lanes$*/build.log 2>&1 || { tail -40 $(RATE_DIR)/lanes$*/build.log; exit 1; }

# One run (RATE_RUN_LANES, RATE_RUN_STREAM). It passes when its last line is
# BENCH PASS and no line says BENCH FAIL.
rate-run:
	@test -n "$(RATE_RUN_LANES)" -a -n "$(RATE_RUN_STREAM)" || { echo "rate-run: set RATE_RUN_LANES and RATE_RUN_STREAM"; exit 1; }
	@test -n "$(RATE_BARS_$(RATE_RUN_STREAM)_$(RATE_RUN_LANES))" || { echo "rate-run: no bars for $(RATE_RUN_STREAM) at LANES=$(RATE_RUN_LANES)"; exit 1; }
	@log=$(RATE_DIR)/lanes$(RATE_RUN_LANES)/$(RATE_RUN_STREAM).log; \
	  timeout $(RATE_TIMEOUT) $(RATE_DIR)/lanes$(RATE_RUN_LANES)/obj/Vpqs_rate_tb +stream=$(RATE_RUN_STREAM) +seed=$(RATE_SEED) \
	    $(call rate_bar_args,$(RATE_BARS_$(RATE_RUN_STREAM)_$(RATE_RUN_LANES))) +period_ns=0.889 > $$log 2>&1; status=$$?; \
	  grep -E 'BENCH FAIL|FIGURE|^rate:|^%Error|Assertion failed' $$log | sed 's/^/  /' | head -20; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "rate $(RATE_RUN_STREAM) LANES=$(RATE_RUN_LANES): FAIL (log $$log)"; exit 1; \
	  fi; echo "rate $(RATE_RUN_STREAM) LANES=$(RATE_RUN_LANES): PASS"

rate: $(RATE_BINARIES)
	@failed=""; for lanes in $(RATE_LANES); do for stream in $(RATE_STREAMS); do \
	  $(MAKE) --no-print-directory rate-run RATE_RUN_LANES=$$lanes RATE_RUN_STREAM=$$stream || failed="$$failed $$stream@$$lanes"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "rate: failed runs:$$failed"; exit 1; fi; \
	echo "rate: all $(words $(RATE_LANES)) x $(words $(RATE_STREAMS)) runs passed"

# Release 1.0's figures: the bench on the RTL and design.json of the release
# commit, taken from git
RATE_RELEASE := f8a3c06
RATE_RELEASE_DIR := $(RATE_DIR)/release-1.0

rate-release:
	@rm -rf $(RATE_RELEASE_DIR)
	@mkdir -p $(RATE_RELEASE_DIR)/source
	@set -o pipefail; git archive $(RATE_RELEASE) rtl design.json | tar -x -C $(RATE_RELEASE_DIR)/source
	@$(MAKE) --no-print-directory rate RATE_SOURCE=$(RATE_RELEASE_DIR)/source RATE_DIR=$(RATE_RELEASE_DIR)

# The bench at LANES = 2 on a copy of the RTL whose projection takes a point
# only every 32 cycles (tests/cases/rate_damage.sed). Every run must finish,
# and at least one must fail on a rate bar and on nothing else.
RATE_BAD_DIR := $(RATE_DIR)/bad

rate-bad: $(BENCH_DIR)/icg_model.sv
	@rm -rf $(RATE_BAD_DIR)
	@mkdir -p $(RATE_BAD_DIR)/source
	@cp -r $(RATE_SOURCE)/rtl $(RATE_SOURCE)/design.json $(RATE_BAD_DIR)/source/
	@sed -f tests/cases/rate_damage.sed $(RATE_SOURCE)/rtl/pqs_visibility.sv > $(RATE_BAD_DIR)/source/rtl/pqs_visibility.sv
	@changed=$$(diff $(RATE_SOURCE)/rtl/pqs_visibility.sv $(RATE_BAD_DIR)/source/rtl/pqs_visibility.sv | grep -c '^>'); \
	  test "$$changed" -eq 3 || { echo "rate-bad: the damage changed $$changed of the 3 lines in pqs_visibility.sv"; exit 1; }
	@if $(MAKE) --no-print-directory rate RATE_SOURCE=$(RATE_BAD_DIR)/source RATE_DIR=$(RATE_BAD_DIR) RATE_LANES=2 \
	    > $(RATE_BAD_DIR)/rate.log 2>&1; then \
	  grep -E '^rate' $(RATE_BAD_DIR)/rate.log; echo "rate-bad: the damaged RTL passed"; exit 1; fi
	@grep -E '^rate' $(RATE_BAD_DIR)/rate.log
	@for stream in $(RATE_STREAMS); do \
	  log=$(RATE_BAD_DIR)/lanes2/$$stream.log; \
	  test -f $$log && grep -v '^- ' $$log | tail -1 | grep -qE '^BENCH (PASS|FAIL)' \
	    || { echo "rate-bad: run $$stream did not finish"; exit 1; }; \
	done
	@grep -h 'is over its bar' $(RATE_BAD_DIR)/lanes2/*.log || { echo "rate-bad: no run failed on a rate bar"; exit 1; }
	@if grep -h 'BENCH FAIL' $(RATE_BAD_DIR)/lanes2/*.log | grep -v -e 'is over its bar' -e '^BENCH FAIL [0-9]* failed checks$$'; then \
	  echo "rate-bad: the damaged RTL failed on more than a rate bar"; exit 1; fi
	@echo "rate-bad: the damaged RTL failed on its rate bar, as it must"

.PHONY: rate rate-run rate-release rate-bad
