# Our own checks of the layout and the scan chains, beside sign-off

# Every check reads $(FLOW_DIR)/$(CHECK_STAGE).odb.
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
CHECKS_DIR := $(or $(BUILD),build)/checks
CHECK_OUT = $(CHECKS_DIR)/$(notdir $(FLOW_DIR))-$(CHECK_STAGE)
# A session that runs past the time-out is killed and fails its check.
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)

# Runs one check script: $(1) script, $(2) log name, $(3) environment.
# It passes only on its own PASS line, so a crash or a missing line fails.
define run_check
	@mkdir -p $(CHECK_OUT)
	@start=$$(date +%s); \
	env CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_OUT) $(3) $(CHECK_OPENROAD) $(1) > $(CHECK_OUT)/$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  |parasitics|cells|physical|utilization|clk|hclk)' $(CHECK_OUT)/$(2).log; \
	grep -q '^PASS ' $(CHECK_OUT)/$(2).log || status=1; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s (log $(CHECK_OUT)/$(2).log)"; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL ' $(CHECK_OUT)/$(2).log || tail -n 5 $(CHECK_OUT)/$(2).log; exit 1; fi
endef

# Runs the same check on a damaged copy, which must fail and print every
# line in $(4), one extended regular expression a word.
define run_bad_check
	@mkdir -p $(CHECK_OUT)
	@env CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_OUT) $(3) $(CHECK_OPENROAD) $(1) > $(CHECK_OUT)/$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  )' $(CHECK_OUT)/$(2).log; \
	if [ $$status -eq 0 ] || grep -q '^PASS ' $(CHECK_OUT)/$(2).log; then echo "$(2): the damaged input passed"; exit 1; fi; \
	for expected in $(4); do \
	  grep -qE "$$expected" $(CHECK_OUT)/$(2).log || { echo "$(2): no line matches '$$expected'"; exit 1; }; \
	done; echo "$(2): the damaged input failed as expected"
endef

.PHONY: check-layout check-layout-bad check-slice check-slice-bad check-cells check-cells-bad \
  check-clocks check-clocks-bad scan-shift scan-shift-bad scan-models

check-layout: check-slice check-cells check-clocks

check-layout-bad: check-slice-bad check-cells-bad check-clocks-bad

# Slice placement held after every later stage
check-slice:
	$(call run_check,flow/check_slice.tcl,check_slice)

check-slice-bad:
	$(call run_bad_check,flow/check_slice.tcl,check_slice_bad,CHECK_DAMAGE=tests/cases/check_slice_damage.tcl,'1 more than one row' '1 missing' '2 moved')

# SLVT share and utilization
check-cells:
	$(call run_check,flow/check_cells.tcl,check_cells)

check-cells-bad:
	$(call run_bad_check,flow/check_cells.tcl,check_cells_bad,CHECK_DAMAGE=tests/cases/check_cells_damage.tcl,'^FAIL check_cells: [^;]*SLVT 30\.[0-9]+% of [0-9]+ cells \(limit 28%\)$$')

# Insertion delay and skew of clk and hclk, one corner a session
check-clocks:
	$(call run_check,flow/check_clocks.tcl,check_clocks_SS,CHECK_CORNER=SS FLOW_SDC=$(FLOW_SDC))
	$(call run_check,flow/check_clocks.tcl,check_clocks_FF,CHECK_CORNER=FF FLOW_SDC=$(FLOW_SDC))

# One register with an open clock pin and one hung on the port, at SS
check-clocks-bad:
	$(call run_bad_check,flow/check_clocks.tcl,check_clocks_bad,CHECK_CORNER=SS FLOW_SDC=$(FLOW_SDC) CHECK_DAMAGE=tests/cases/check_clocks_damage.tcl,'no clock arrival' 'through no clock buffer')

# Scan shift simulation of the gate-level netlist
SCAN_DIR = $(CHECK_OUT)/scan
SCAN_MODELS := $(CHECKS_DIR)/scan_cells.v
SCAN_LIBERTY := $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
SCAN_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SCAN_SEED ?= 1

$(SCAN_MODELS): tb/scan/gen_cell_models.py
	@test -n "$(SCAN_LIBERTY)" || { echo "scan-models: no Liberty files under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@python3 tb/scan/gen_cell_models.py --out $@ $(SCAN_LIBERTY)

scan-models: $(SCAN_MODELS)

# Steps: netlist and chain table, optional damage, Verilator build, run.
# $(1) folder, $(2) damage script for the database, $(3) netlist edit,
# $(4) the verdict from netlist_status and shift_status.
define scan_shift_steps
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	CHECK_STAGE=$(CHECK_STAGE) SCAN_DIR=$(1) CHECK_DAMAGE=$(2) $(CHECK_OPENROAD) tb/scan/scan_netlist.tcl > $(1)/netlist.log 2>&1; \
	netlist_status=$$?; grep -E '^(FAIL|scan_netlist|scan_damage)' $(1)/netlist.log; \
	test -s $(1)/netlist.v -a -s $(1)/chains.hex || { tail -n 5 $(1)/netlist.log; echo "scan-shift: no netlist written"; exit 1; }; \
	$(3) \
	chains=$$(grep -c . $(1)/chains.hex); \
	timeout $(CHECK_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --build-jobs 4 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split 20000 \
	  --top-module scan_shift_tb -GChains=$$chains -Mdir $(1)/obj \
	  $(SCAN_MODELS) $(SCAN_SRAM_MODELS) $(1)/netlist.v tb/scan/scan_shift_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "scan-shift: the netlist did not build"; exit 1; }; \
	timeout 300 $(1)/obj/Vscan_shift_tb +chains=$(1)/chains.hex +seed=$(SCAN_SEED) > $(1)/shift.log 2>&1; \
	shift_status=$$?; grep -vE '^- ' $(1)/shift.log; \
	grep -q '^PASS scan_shift' $(1)/shift.log || shift_status=1; \
	echo "scan-shift: netlist exit $$netlist_status, simulation exit $$shift_status after $$(( $$(date +%s) - start )) s"; \
	$(4)
endef

scan-shift: $(SCAN_MODELS)
	$(call scan_shift_steps,$(SCAN_DIR),,,test $$netlist_status -eq 0 -a $$shift_status -eq 0)

# The hclk chain moved onto a synchronizer's first stage in the database, and
# a link of chain 3 broken in the written netlist: both must be caught.
SCAN_BAD_EDIT = python3 tests/cases/scan_break_link.py $(SCAN_DIR)-bad/netlist.v $(FLOW_DIR)/scan_chains.txt || exit 1;
SCAN_BAD_VERDICT = \
	if [ $$netlist_status -eq 0 -a $$shift_status -eq 0 ]; then echo "scan-shift-bad: the damaged netlist passed"; exit 1; fi; \
	grep -q 'ends on synchronizer stage' $(SCAN_DIR)-bad/netlist.log \
	  || { echo "scan-shift-bad: the synchronizer end went unnoticed"; exit 1; }; \
	grep -qE '^chain 3 \(' $(SCAN_DIR)-bad/shift.log \
	  || { echo "scan-shift-bad: the broken link of chain 3 went unnoticed"; exit 1; }; \
	echo "scan-shift-bad: both planted faults were caught"

scan-shift-bad: $(SCAN_MODELS)
	$(call scan_shift_steps,$(SCAN_DIR)-bad,tests/cases/scan_damage.tcl,$(SCAN_BAD_EDIT),$(SCAN_BAD_VERDICT))
