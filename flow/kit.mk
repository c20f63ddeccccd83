# Kit-derived settings, rebuilt when the kit script, the limits or the block's track usage change

KIT_DIR ?= build/kit
LIMITS_FILE ?= signoff/$(TOP).limits.toml
TRACK_USAGE ?= $(BLOCK_DIR)/track_usage.tcl

# Wire C comes from reference wires that OpenROAD's extraction prices.
$(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.mk &: flow/kit_setup.tcl $(LIMITS_FILE) $(TRACK_USAGE)
	mkdir -p $(KIT_DIR)
	OPENROAD="$(OPENROAD)" tclsh flow/kit_setup.tcl $(KIT_DIR) $(LIMITS_FILE) $(TRACK_USAGE) > $(KIT_DIR)/kit_setup.log

.PHONY: kit
kit: $(KIT_DIR)/kit.tcl

include $(KIT_DIR)/kit.mk
