# Kit-derived settings, rebuilt when the kit script or the limits change

KIT_DIR ?= build/kit
LIMITS_FILE ?= signoff/caerleon_cms.limits.toml

$(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.mk &: flow/kit_setup.tcl $(LIMITS_FILE)
	mkdir -p $(KIT_DIR)
	tclsh flow/kit_setup.tcl $(KIT_DIR) $(LIMITS_FILE) > $(KIT_DIR)/kit_setup.log

.PHONY: kit
kit: $(KIT_DIR)/kit.tcl

include $(KIT_DIR)/kit.mk
