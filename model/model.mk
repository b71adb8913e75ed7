# Murphi models of the paging protocol, checked with rumur

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Sizes other than the committed one are made by editing constants.
MODEL_TWO_SLOTS := -e 's/^  SLOT_COUNT: 3;/  SLOT_COUNT: 2;/'
MODEL_TWO_READS := -e 's/^  READ_CYCLES: 1;/  READ_CYCLES: 2;/'
model_fault = -e 's/^  FAULT: 0;/  FAULT: $(1);/'

# Generate, compile and run one model.
# $(1) run name, $(2) model file, $(3) sed edits or empty, $(4) pass or error
define model_run
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model $(1): FAIL, $(MODEL_RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(if $(3),sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m && ! cmp -s model/$(2).m $(MODEL_DIR)/$(1).m,cp model/$(2).m $(MODEL_DIR)/$(1).m)
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	explored=$$(grep -A2 '^State Space Explored' $(MODEL_DIR)/$(1).log | grep 'rules fired' | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$$explored" ]; then \
	  echo "model $(1): FAIL, verifier ended with status $$status and no summary"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): PASS, $$explored"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; \
	    sed -n '/error trace for the error/,+3p;/violated/p' $(MODEL_DIR)/$(1).log; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): error found as expected, $$explored"; \
	    sed -n '/error trace for the error/{n;n;p};/violated/p' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/  /'; \
	  else \
	    echo "model $(1): FAIL, the planted fault was not found"; exit 1; \
	  fi; \
	fi
endef

# Both models at every size, run one after the other to keep to the thread count
model:
	$(call model_run,protocol,pager_protocol,,pass)
	$(call model_run,protocol_two_slots,pager_protocol,$(MODEL_TWO_SLOTS),pass)
	$(call model_run,pipeline,pager_pipeline,,pass)
	$(call model_run,pipeline_two_reads,pager_pipeline,$(MODEL_TWO_READS),pass)
	$(call model_run,pipeline_two_slots,pager_pipeline,$(MODEL_TWO_SLOTS),pass)

# Planted faults, each of which must be reported
model-faults:
	$(call model_run,protocol_fault1,pager_protocol,$(call model_fault,1),error)
	$(call model_run,protocol_fault2,pager_protocol,$(call model_fault,2),error)
	$(call model_run,protocol_fault3,pager_protocol,$(call model_fault,3),error)
	$(call model_run,protocol_fault4,pager_protocol,$(call model_fault,4),error)
	$(call model_run,pipeline_fault1,pager_pipeline,$(call model_fault,1),error)
	$(call model_run,pipeline_fault2,pager_pipeline,$(call model_fault,2),error)
	$(call model_run,pipeline_fault3,pager_pipeline,$(call model_fault,3),error)
	$(call model_run,pipeline_fault4,pager_pipeline,$(call model_fault,4),error)
	$(call model_run,pipeline_fault5,pager_pipeline,$(call model_fault,5),error)
	$(call model_run,pipeline_fault6,pager_pipeline,$(call model_fault,6),error)

.PHONY: model model-faults
