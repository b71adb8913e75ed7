# Physical flow of pqs, from ORFS synthesis through our own OpenROAD stages

# The CI variant places without the timing-driven and routability-driven
# passes and without electrical repair, in a folder of its own, so that CI
# fits beside the function checks. CI sets CI=true.
PLACE_VARIANT ?= $(if $(filter true,$(CI)),ci,full)
FLOW_DIR ?= $(or $(BUILD),build)/$(if $(filter ci,$(PLACE_VARIANT)),flow-ci,flow)
FLOW_THREADS := 8
LANES ?= 2
SCAN_CHAINS ?= 27
PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

DESIGN_JSON_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(if $(DESIGN_JSON_FILES),$(DESIGN_JSON_FILES),$(sort $(wildcard rtl/pqs_*.sv)))

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pqs/base
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

export FLOW_DIR PLACE_VARIANT PLATFORM_DIR LANES SCAN_CHAINS
export FLOW_SDC ?= constraints/pqs_func.sdc

FLOW_SETTINGS := flow/settings.tcl flow/common.tcl

# Each stage reruns when the hash of its inputs changes, never on file dates.
# The hash file is rewritten only when its content changes.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define openroad_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; \
	status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

.PHONY: synth floorplan place place-report global-route picture ci-flow ci-constraints ci-flow-bad early check-floorplan \
  check-floorplan-bad FORCE

# Synthesis
$(FLOW_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/config.mk $(wildcard design.json),$(LANES) $(SCAN_CHAINS) $(SYNTH_DONT_USE))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in design.json or rtl/"; exit 1; }
	rm -rf $(ORFS_WORK)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(abspath $(RTL_FILES))" \
	  LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/pqs/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_DIR)/synth.v

# Our own stages, each from the database of the one before
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.hash FORCE
	$(call hash_inputs,$< flow/floorplan.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash $(FLOW_DIR)/synth.v
	$(call openroad_stage,floorplan)

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.hash FORCE
	$(call hash_inputs,$< flow/pdn.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash $(FLOW_DIR)/floorplan.odb
	$(call openroad_stage,pdn)

$(FLOW_DIR)/scan_swap.hash: $(FLOW_DIR)/pdn.hash FORCE
	$(call hash_inputs,$< flow/scan_swap.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.hash $(FLOW_DIR)/pdn.odb
	$(call openroad_stage,scan_swap)

# The slice placement reruns whenever the netlist or its script changes, since
# it starts from the scan-swapped synthesis netlist.
$(FLOW_DIR)/slice_place.hash: $(FLOW_DIR)/scan_swap.hash FORCE
	$(call hash_inputs,$< flow/slice_place.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/slice_place.odb: $(FLOW_DIR)/slice_place.hash $(FLOW_DIR)/scan_swap.odb
	$(call openroad_stage,slice_place)

$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/slice_place.hash FORCE
	$(call hash_inputs,$< flow/global_place.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(PLACE_VARIANT))

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.hash $(FLOW_DIR)/slice_place.odb
	$(call openroad_stage,global_place)

$(FLOW_DIR)/scan_stitch.hash: $(FLOW_DIR)/global_place.hash FORCE
	$(call hash_inputs,$< flow/scan_stitch.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.hash $(FLOW_DIR)/global_place.odb
	$(call openroad_stage,scan_stitch)

$(FLOW_DIR)/detail_place.hash: $(FLOW_DIR)/scan_stitch.hash FORCE
	$(call hash_inputs,$< flow/detail_place.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(PLACE_VARIANT))

$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/detail_place.hash $(FLOW_DIR)/scan_stitch.odb
	$(call openroad_stage,detail_place)

$(FLOW_DIR)/timing.hash: $(FLOW_DIR)/detail_place.hash FORCE
	$(call hash_inputs,$< flow/timing.tcl constraints/pqs_func.sdc constraints/pqs_shift.sdc constraints/pqs_capture.sdc $(FLOW_SETTINGS))

$(FLOW_DIR)/reports/timing.txt: $(FLOW_DIR)/timing.hash $(FLOW_DIR)/detail_place.odb
	@for mode in func shift capture; do \
	  TIMING_MODE=$$mode $(OPENROAD) flow/timing.tcl > $(FLOW_DIR)/logs/timing_$$mode.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/timing_$$mode.log; exit 1; }; \
	done
	@for mode in func shift capture; do \
	  echo "$$mode: $$(grep -hE '^(wns|tns|worst slack)' $(FLOW_DIR)/reports/timing_$$mode.txt | tr '\n' ' ')"; \
	done | tee $@

floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.odb

# Cell counts, utilization and bank channel density
$(FLOW_DIR)/reports/place_report.txt: $(FLOW_DIR)/detail_place.odb flow/place_report.tcl
	$(call openroad_stage,place_report)
	@cat $@

place-report: $(FLOW_DIR)/reports/place_report.txt

place: $(FLOW_DIR)/reports/timing.txt $(FLOW_DIR)/reports/place_report.txt

# Global route of the placed design, for congestion and the track use over
# the bank block
$(FLOW_DIR)/global_route.hash: $(FLOW_DIR)/detail_place.hash FORCE
	$(call hash_inputs,$< flow/global_route.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.hash $(FLOW_DIR)/detail_place.odb
	$(call openroad_stage,global_route)

$(FLOW_DIR)/reports/global_route.txt: $(FLOW_DIR)/global_route.odb flow/route_report.tcl
	$(call openroad_stage,route_report)
	@cat $@

global-route: $(FLOW_DIR)/reports/global_route.txt

# Picture of the placed design for the documents
PICTURE ?= doc/images/placed.png

picture: $(FLOW_DIR)/detail_place.odb
	@mkdir -p $(dir $(PICTURE)) $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=detail_place PICTURE_FILE=$(abspath $(PICTURE)) \
	  $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@test -s $(PICTURE) || { echo "picture: no image written"; exit 1; }

# CI: through global placement and stitching, then the checks that stop a
# landing. Every STA warning about a name that matches nothing fails it.
ci-flow: ci-constraints check-floorplan-scan_stitch

ci-constraints: $(FLOW_DIR)/scan_stitch.odb
	@for mode in func shift capture; do \
	  CHECK_MODE=$$mode CHECK_STAGE=scan_stitch $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|ci_checks)" $(FLOW_DIR)/logs/ci_$$mode.log | head -n 40; \
	  if grep -E "WARNING STA-[0-9]+.*not found" $(FLOW_DIR)/logs/ci_$$mode.log; then status=1; fi; \
	  grep -q "^ci_checks: $$mode" $(FLOW_DIR)/logs/ci_$$mode.log || status=1; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_DIR)/logs/ci_$$mode.log; exit 1; fi; \
	done

# The same checks on damaged constraints must fail on both damages
ci-flow-bad: $(FLOW_DIR)/scan_stitch.odb
	@sed -f tests/cases/constraints_damage.sed constraints/pqs_func.sdc > $(FLOW_DIR)/damaged_func.sdc
	@CHECK_MODE=func CHECK_STAGE=scan_stitch CHECK_SDC=$(FLOW_DIR)/damaged_func.sdc \
	  $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_bad.log 2>&1; \
	grep -E "^FAIL constraints" $(FLOW_DIR)/logs/ci_bad.log | cut -c1-160 \
	  || { echo "ci-flow-bad: the inputs without delays went unnoticed"; exit 1; }
	@grep -E "WARNING STA-[0-9]+.*not found" $(FLOW_DIR)/logs/ci_bad.log \
	  || { echo "ci-flow-bad: the unmatched name went unnoticed"; exit 1; }
	@echo "ci-flow-bad: both planted damages were caught"

# Sign-off's early checks on the placed database
early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/pqs.toml -j $(FLOW_THREADS) --early $(FLOW_DIR)/detail_place.odb --out $(FLOW_DIR)/early

# Floorplan and scan targets on the placed design
check-floorplan: check-floorplan-detail_place

check-floorplan-%: $(FLOW_DIR)/%.odb
	@CHECK_STAGE=$* $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|check_floorplan)" $(FLOW_DIR)/logs/check_floorplan.log; \
	grep -q "^check_floorplan: $*" $(FLOW_DIR)/logs/check_floorplan.log || status=1; \
	if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_DIR)/logs/check_floorplan.log; exit 1; fi

# The same check on a damaged copy must fail on every damage it plants
DAMAGE_TOPICS := utilization keep_out orientation pin_side routing_layers chain
check-floorplan-bad: $(FLOW_DIR)/scan_stitch.odb
	@if CHECK_STAGE=scan_stitch CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
	  $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged design passed"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_DIR)/logs/check_floorplan_bad.log | cut -c1-160
	@for topic in $(DAMAGE_TOPICS); do \
	  grep -q "^FAIL $$topic:" $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: no $$topic failure"; exit 1; }; \
	done; echo "check-floorplan-bad: every planted damage was caught ($(DAMAGE_TOPICS))"

FORCE:
