# Wire RC and stage margins of the flow against the routed and extracted layout

CORRELATION_DIR ?= $(BUILD_DIR)/correlation
CTS_DB ?= $(LAYOUT_DIR)/4_cts.odb
ROUTED_DB ?= $(LAYOUT_DIR)/6_final.odb
RC_FAULT ?= M5 1.1

CORRELATION_ENV = $(LAYOUT_ENV) CTS_DB=$(CTS_DB) ROUTED_DB=$(ROUTED_DB)

# The databases are read as they stand. Make does not rebuild them from here,
# because that would route the block again, and the scripts stop when one is
# missing.
CORRELATION_INPUTS = $(BLOCK_DIR)/setup.tcl flow/lib/kit.tcl $(KIT_DIR)/kit.tcl $(LAYOUT_SDC)

# Per-layer R and C, and the same with one layer's flow values scaled
run_rc = rm -f $(1)/rc_correlation.rpt && mkdir -p $(1) && \
         $(CORRELATION_ENV) CORRELATION_DIR=$(1) $(2) $(PNR) -exit scripts/rc_correlation.tcl > $(1)/rc_correlation.log 2>&1; \
         status=$$?; \
         if [ -s $(1)/rc_correlation.rpt ]; then cat $(1)/rc_correlation.rpt; else tail -20 $(1)/rc_correlation.log; fi

.PHONY: rc-correlation rc-correlation-fault
rc-correlation: scripts/rc_correlation.tcl scripts/rc_correlation.py $(CORRELATION_INPUTS)
	$(call run_rc,$(CORRELATION_DIR),); exit $$status

rc-correlation-fault: scripts/rc_correlation.tcl scripts/rc_correlation.py $(CORRELATION_INPUTS)
	$(call run_rc,$(CORRELATION_DIR)/fault,RC_FAULT="$(RC_FAULT)"); \
	    layer=$(word 1,$(RC_FAULT)); \
	    if [ $$status -ne 0 ] && grep -q "^FAIL rc_correlation: .*$$layer R .*$$layer C " $(CORRELATION_DIR)/fault/rc_correlation.rpt; then \
	        echo "rc_correlation failed on the $$layer values scaled by $(word 2,$(RC_FAULT)), as it should"; \
	    else \
	        echo "rc_correlation did not catch the $$layer values scaled by $(word 2,$(RC_FAULT)) (exit $$status)"; exit 1; \
	    fi

# Slack after the clock tree against routed slack, and the same with no margin
run_slack = rm -f $(1)/slack_cts_endpoints.txt $(1)/slack_correlation.rpt && mkdir -p $(1) && \
            $(CORRELATION_ENV) CORRELATION_DIR=$(1) SLACK_STEP=cts $(PNR) -exit scripts/slack_correlation.tcl \
                > $(1)/slack_cts.log 2>&1 || { tail -20 $(1)/slack_cts.log; exit 1; }; \
            grep "^slack_correlation:" $(1)/slack_cts.log; \
            $(CORRELATION_ENV) CORRELATION_DIR=$(1) SLACK_STEP=routed $(2) $(PNR) -exit scripts/slack_correlation.tcl \
                > $(1)/slack_routed.log 2>&1; \
            status=$$?; \
            if [ -s $(1)/slack_correlation.rpt ]; then cat $(1)/slack_correlation.rpt; fi; \
            if grep -q "slack_correlation: " $(1)/slack_routed.log; then \
                grep -o "slack_correlation: .*" $(1)/slack_routed.log | tail -1; \
            else \
                tail -20 $(1)/slack_routed.log; \
            fi

.PHONY: slack-correlation slack-correlation-fault
slack-correlation: scripts/slack_correlation.tcl $(CORRELATION_INPUTS)
	$(call run_slack,$(CORRELATION_DIR),); exit $$status

slack-correlation-fault: scripts/slack_correlation.tcl $(CORRELATION_INPUTS)
	$(call run_slack,$(CORRELATION_DIR)/fault,SLACK_MARGIN=0); \
	    if [ $$status -ne 0 ] && grep -q "endpoints lost more than 0 ps" $(CORRELATION_DIR)/fault/slack_routed.log; then \
	        echo "slack_correlation failed with no margin, as it should"; \
	    else \
	        echo "slack_correlation passed with no margin (exit $$status)"; exit 1; \
	    fi
