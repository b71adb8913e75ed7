# Hand-off views of the final database, in FLOW_DIR/views

VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS := flow/views.tcl flow/views_physical.tcl flow/views_sdc.tcl
VIEW_FILES := pqs.lef pqs.v pqs_physical.v pqs_ss.lib pqs_ff.lib pqs_slow.spef pqs_fast.spef \
  pqs_func.sdc pqs_shift.sdc pqs_capture.sdc

.PHONY: views check-views check-views-bad

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Runs one session: $(1) script, $(2) log name, $(3) environment, $(4) the
# files it writes, which a failed session removes
define views_session
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	env $(3) $(VIEWS_OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1; \
	status=$$?; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then rm -f $(or $(4),$@); tail -n 20 $(FLOW_DIR)/logs/$(2).log; exit $$status; fi
endef

# The views are made from the final database as it stands and never start
# the flow, so a missing database stops here.
$(VIEWS_DIR)/views.hash: FORCE
	@for file in final.odb final.spef; do \
	  test -f $(FLOW_DIR)/$$file || { echo "views: no $(FLOW_DIR)/$$file (make finish)"; exit 1; }; \
	done
	$(call hash_inputs,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEWS_SCRIPTS) $(FLOW_SETTINGS) flow/corners.tcl \
	  constraints/pqs_func.sdc constraints/pqs_shift.sdc constraints/pqs_capture.sdc)

# Abstract and netlists
$(VIEWS_DIR)/pqs.lef $(VIEWS_DIR)/pqs.v $(VIEWS_DIR)/pqs_physical.v &: $(VIEWS_DIR)/views.hash
	$(call views_session,views_physical,views_physical,,$(addprefix $(VIEWS_DIR)/,pqs.lef pqs.v pqs_physical.v))

# Timing models, from the functional SDC without set_driving_cell
$(VIEWS_DIR)/model_func.sdc: $(VIEWS_DIR)/views.hash
	sed '/^set_driving_cell/d' constraints/pqs_func.sdc > $@

$(VIEWS_DIR)/pqs_ss.lib: $(VIEWS_DIR)/views.hash $(VIEWS_DIR)/model_func.sdc
	$(call views_session,views,views_slow,VIEW_CORNER=slow)

$(VIEWS_DIR)/pqs_ff.lib: $(VIEWS_DIR)/views.hash $(VIEWS_DIR)/model_func.sdc
	$(call views_session,views,views_fast,VIEW_CORNER=fast)

# Parasitics
# The platform has one set of extraction rules, so the slow and the fast
# SPEF are the same extraction under the two corner names.
$(VIEWS_DIR)/pqs_slow.spef $(VIEWS_DIR)/pqs_fast.spef: $(VIEWS_DIR)/views.hash
	cp $(FLOW_DIR)/final.spef $@

# Constraints of each mode
$(VIEWS_DIR)/pqs_%.sdc: $(VIEWS_DIR)/views.hash constraints/pqs_%.sdc
	$(call views_session,views_sdc,views_sdc_$*,VIEW_MODE=$*)

# Check of the views
# The damaged copy loses one Liberty pin and the abstract's macro name, and
# the check must report both.
check-views check-views-bad: CHECK_OUT = $(FLOW_DIR)/views_check

check-views: $(addprefix $(VIEWS_DIR)/,pqs.lef pqs.v pqs_ss.lib pqs_ff.lib)
	$(call run_check,flow/check_views.tcl,check_views,CHECK_VIEWS_DIR=$(VIEWS_DIR))

VIEWS_BAD_DIR = $(CHECK_OUT)/damaged
VIEWS_DAMAGE := '^FAIL.pins:.pqs_ss.lib.has.no.pin.result_last$$' '^FAIL.read:.pqs.lef.defines.no.macro.pqs$$' '^FAIL.link:'

check-views-bad: $(addprefix $(VIEWS_DIR)/,pqs.lef pqs.v pqs_ss.lib pqs_ff.lib)
	@mkdir -p $(VIEWS_BAD_DIR)
	@cp $(VIEWS_DIR)/pqs.v $(VIEWS_DIR)/pqs_ff.lib $(VIEWS_BAD_DIR)/
	@awk '/^    pin\("result_last"\) \{/ { skip = 1 } skip && /^    \}$$/ { skip = 0; next } !skip' \
	  $(VIEWS_DIR)/pqs_ss.lib > $(VIEWS_BAD_DIR)/pqs_ss.lib
	@sed 's/^MACRO pqs$$/MACRO pqs_damaged/; s/^END pqs$$/END pqs_damaged/' $(VIEWS_DIR)/pqs.lef > $(VIEWS_BAD_DIR)/pqs.lef
	@if cmp -s $(VIEWS_DIR)/pqs_ss.lib $(VIEWS_BAD_DIR)/pqs_ss.lib || cmp -s $(VIEWS_DIR)/pqs.lef $(VIEWS_BAD_DIR)/pqs.lef; then \
	  echo "check-views-bad: a damage did not apply"; exit 1; fi
	$(call run_bad_check,flow/check_views.tcl,check_views_bad,CHECK_VIEWS_DIR=$(VIEWS_BAD_DIR),$(VIEWS_DAMAGE))
