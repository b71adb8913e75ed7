# Physical flow of pqs, from ORFS synthesis through our own OpenROAD stages

# The CI variant places without the timing-driven and routability-driven
# passes and without electrical repair, in a folder of its own, so that CI
# fits beside the function checks. CI sets CI=true.
PLACE_VARIANT ?= $(if $(filter true,$(CI)),ci,full)
# Timing repair at global route: full, or quick (slew and capacitance only)
ROUTE_REPAIR ?= full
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

# SYNTH_HIERARCHICAL=1 keeps every module for the cell count by unit. Its
# netlist has no flat register names, so it goes in a folder of its own and
# never into the floorplan.
SYNTH_HIERARCHICAL ?= 0
SYNTH_KEEP := $(if $(filter 1,$(SYNTH_HIERARCHICAL)),SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0)

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pqs/base
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

export FLOW_DIR PLACE_VARIANT ROUTE_REPAIR PLATFORM_DIR LANES SCAN_CHAINS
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

.PHONY: synth outline floorplan place place-report global-route picture ci-flow ci-constraints ci-flow-bad early check-floorplan \
  check-floorplan-bad cts route eco scan-ends eco-vt finish gds gds-bad FORCE

# Synthesis
# The hash takes the RTL list from design.json, not the file, so a change to
# the bench runs does not synthesize again.
$(FLOW_DIR)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/config.mk,$(LANES) $(SCAN_CHAINS) $(SYNTH_DONT_USE) $(RTL_FILES)$(if $(SYNTH_KEEP), $(SYNTH_KEEP)))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in design.json or rtl/"; exit 1; }
	rm -rf $(ORFS_WORK)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(abspath $(RTL_FILES))" \
	  LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(SYNTH_KEEP) synth > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/pqs/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_DIR)/synth.v

# Outline by the specification's rule, for the RTL freeze; the flow itself
# takes the frozen core_size from the settings
outline: $(FLOW_DIR)/synth.v
	@mkdir -p $(FLOW_DIR)/reports
	set -o pipefail; $(OPENROAD) flow/outline.tcl | tee $(FLOW_DIR)/reports/outline.txt | grep '^outline:'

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

# Global route after the clock tree, with timing repair on its parasitics;
# the report gives congestion and the track use over the bank block
$(FLOW_DIR)/global_route.hash: $(FLOW_DIR)/cts.hash FORCE
	$(call hash_inputs,$< flow/global_route.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(ROUTE_REPAIR))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.hash $(FLOW_DIR)/cts.odb
	$(call openroad_stage,global_route)

$(FLOW_DIR)/reports/global_route.txt: $(FLOW_DIR)/global_route.odb flow/route_report.tcl
	$(call openroad_stage,route_report)
	@cat $@

global-route: $(FLOW_DIR)/reports/global_route.txt

# Clock trees for clk and hclk, SRAM clocks on the register tree, timing
# repair at SS and FF
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/detail_place.hash FORCE
	$(call hash_inputs,$< flow/cts.tcl flow/corners.tcl flow/clock_groups.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash $(FLOW_DIR)/detail_place.odb
	$(call openroad_stage,cts)

cts: $(FLOW_DIR)/cts.odb

# Detailed route
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/global_route.hash FORCE
	$(call hash_inputs,$< flow/route.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash $(FLOW_DIR)/global_route.odb
	$(call openroad_stage,route)

route: $(FLOW_DIR)/route.odb $(FLOW_DIR)/reports/global_route.txt

# Timing ECO on the extracted routed database, with incremental routing
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.hash FORCE
	$(call hash_inputs,$< flow/eco.tcl flow/corners.tcl flow/clock_groups.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash $(FLOW_DIR)/route.odb
	$(call openroad_stage,eco)

eco: $(FLOW_DIR)/eco.odb

# Scan chain ends that arrive far from the mean clock exchanged for
# registers near it, on the extracted ECO result, with the changed nets
# routed again
$(FLOW_DIR)/scan_ends.hash: $(FLOW_DIR)/eco.hash FORCE
	$(call hash_inputs,$< flow/scan_ends.tcl flow/eco.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/scan_ends.odb: $(FLOW_DIR)/scan_ends.hash $(FLOW_DIR)/eco.odb
	$(call openroad_stage,scan_ends)

scan-ends: $(FLOW_DIR)/scan_ends.odb

# Last setup and hold misses by threshold-voltage swaps on the extracted
# result; no placement or routing changes
$(FLOW_DIR)/eco_vt.hash: $(FLOW_DIR)/scan_ends.hash FORCE
	$(call hash_inputs,$< flow/eco_vt.tcl flow/eco.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/eco_vt.odb: $(FLOW_DIR)/eco_vt.hash $(FLOW_DIR)/scan_ends.odb
	$(call openroad_stage,eco_vt)

eco-vt: $(FLOW_DIR)/eco_vt.odb

# Filler cells and the final database, then extraction and timing at both
# corners
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/eco_vt.hash FORCE
	$(call hash_inputs,$< flow/finish.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SETTINGS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash $(FLOW_DIR)/eco_vt.odb
	$(call openroad_stage,finish)

finish: $(FLOW_DIR)/final.odb

# GDS, with the platform's cell layouts merged in by ORFS's def2stream. The
# fakerams ship no layout, so their cells stay empty, as in ORFS.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram.*
PYTHON_EXE ?= python3

GDS_STREAM = GDS_ALLOW_EMPTY='$(GDS_EMPTY)' FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py \
  --def $(FLOW_DIR)/final.def --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lefs "$(GDS_LEFS)" --cells "$(GDS_CELLS)" --top pqs

$(FLOW_DIR)/gds.hash: $(FLOW_DIR)/final.hash FORCE
	$(call hash_inputs,$< flow/gds.py,$(GDS_LEFS) $(GDS_CELLS) $(GDS_EMPTY))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(GDS_STREAM) --layers $(FLOW_DIR)/final.lyt --out $(FLOW_DIR)/final.partial.gds > $(FLOW_DIR)/logs/gds.log 2>&1; \
	status=$$?; echo "gds: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^gds:" $(FLOW_DIR)/logs/gds.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_DIR)/logs/gds.log; exit $$status; fi
	@mv $(FLOW_DIR)/final.partial.gds $@

gds: $(FLOW_DIR)/final.gds

# The same stream with the layer file's LEF paths counted from another folder
# must fail on the vias that it loses
gds-bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@if $(GDS_STREAM) --layers $(FLOW_DIR)/logs/gds_bad.lyt --layers-from / \
	  --out $(FLOW_DIR)/logs/gds_bad.gds > $(FLOW_DIR)/logs/gds_bad.log 2>&1; then \
	  echo "gds-bad: the stream without its vias passed"; exit 1; fi
	@grep -E "^gds:" $(FLOW_DIR)/logs/gds_bad.log
	@grep -q "^gds: FAIL vias" $(FLOW_DIR)/logs/gds_bad.log || { echo "gds-bad: no via failure"; exit 1; }
	@rm -f $(FLOW_DIR)/logs/gds_bad.gds
	@echo "gds-bad: the lost vias were caught"

# Pictures for the documents, reduced to 64 colors (ImageMagick)
PICTURE ?= doc/images/placed.png

PICTURE_STAGE ?= detail_place
PICTURE_KIND ?= placement

picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	@mkdir -p $(dir $(PICTURE)) $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_KIND=$(PICTURE_KIND) PICTURE_FILE=$(abspath $(PICTURE)) \
	  $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@test -s $(PICTURE) || { echo "picture: no image written"; exit 1; }
	convert $(PICTURE) -colors 64 -strip PNG8:$(PICTURE)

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
DAMAGE_TOPICS := outline utilization keep_out orientation pin_side routing_layers chain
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
