# Protocol models, checked with Rumur

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults model-rumur

model-rumur:
	@if ! command -v rumur >/dev/null 2>&1; then \
	  echo "model: installing the Debian package rumur"; \
	  { apt-get update -qq && apt-get install -y rumur >/dev/null; } || { echo "model: rumur is missing and apt-get could not install it"; exit 1; }; \
	fi

# Run one configuration: name, model, constant settings, deadlock mode, and
# "pass" or "fail" for the result we expect. Constants are set by rewriting
# their declaration lines, because the generated checker takes no options.
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed $(foreach setting,$(3),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') \
	  $(2) > $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_DIR)/$(1).m || { echo "model $(1): no constant $${setting%%=*}"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(4) --colour off \
	  $(MODEL_DIR)/$(1).m --output $(MODEL_DIR)/$(1).c
	@$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1) -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -h "states, .* rules fired" $(MODEL_DIR)/$(1).log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(5)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass,$$summary ($$seconds s)"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; grep -h -m1 -A1 "error trace for" $(MODEL_DIR)/$(1).log; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "error(s) found" $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): error found as expected: $$(grep -h -m1 -A2 'error trace for' $(MODEL_DIR)/$(1).log | tail -1 | sed -e 's/^[ \t]*//' -e 's/^Assertion failed: [^ ]*: //')"; \
	  else \
	    echo "model $(1): FAIL, the fault was not found"; exit 1; \
	  fi; \
	fi
endef

MESSAGES := protocol/cms_messages.m
PIPELINE := protocol/cms_pipeline.m

# Scenario 1 has one channel with misses, hits and writes, scenario 2 two ports
# on two cascade positions, scenario 3 two channels contending for port 0.
model: model-rumur
	$(call model_run,messages,$(MESSAGES),FAULT=0,stuck,pass)
	$(call model_run,messages_slots,$(MESSAGES),SLOTS=2 LINES=2 PORT1_TRAFFIC=false,stuck,pass)
	$(call model_run,pipeline_banks,$(PIPELINE),SCENARIO=1 RL0=2 RL1=5 WAIT_BOUND=18,off,pass)
	$(call model_run,pipeline_positions_rl1,$(PIPELINE),SCENARIO=2 RL0=2 RL1=3 WAIT_BOUND=3,off,pass)
	$(call model_run,pipeline_positions_rl2,$(PIPELINE),SCENARIO=2 RL0=2 RL1=4 WAIT_BOUND=3,off,pass)
	$(call model_run,pipeline_positions_rl5,$(PIPELINE),SCENARIO=2 RL0=2 RL1=7 WAIT_BOUND=4,off,pass)
	$(call model_run,pipeline_contention,$(PIPELINE),SCENARIO=3 RL0=2 RL1=6 WAIT_BOUND=7 REFUSAL_BOUND=4,off,pass)

# Each run breaks one rule and must end in an error.
model-faults: model-rumur
	$(call model_run,messages_line_order,$(MESSAGES),FAULT=1,stuck,fail)
	$(call model_run,messages_short_recovery,$(MESSAGES),FAULT=2,stuck,fail)
	$(call model_run,messages_hold_headers,$(MESSAGES),FAULT=3,stuck,fail)
	$(call model_run,messages_config_in_flight,$(MESSAGES),FAULT=4,stuck,fail)
	$(call model_run,messages_single_config,$(MESSAGES),FAULT=5,stuck,fail)
	$(call model_run,pipeline_no_mask,$(PIPELINE),SCENARIO=1 RL0=2 RL1=5 WAIT_BOUND=18 FAULT=1,off,fail)
	$(call model_run,pipeline_return_queue,$(PIPELINE),SCENARIO=2 RL0=2 RL1=7 WAIT_BOUND=4 FAULT=2,off,fail)
	$(call model_run,pipeline_no_claims,$(PIPELINE),SCENARIO=3 RL0=2 RL1=6 WAIT_BOUND=7 REFUSAL_BOUND=4 FAULT=3,off,fail)
	$(call model_run,pipeline_link_unordered,$(PIPELINE),SCENARIO=2 RL0=2 RL1=7 WAIT_BOUND=4 FAULT=4,off,fail)
	$(call model_run,pipeline_hits_unlimited,$(PIPELINE),SCENARIO=1 RL0=2 RL1=5 WAIT_BOUND=18 FAULT=5,off,fail)
	$(call model_run,pipeline_prea_unmasked,$(PIPELINE),SCENARIO=1 RL0=2 RL1=5 WAIT_BOUND=18 FAULT=6,off,fail)
