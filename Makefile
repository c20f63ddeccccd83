# Caerleon-CMS build
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := caerleon_cms
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include flow/flow.mk
-include protocol/model.mk

# The steps that CI runs, in order
CI_STEPS := function place equivalence early check-floorplan check-floorplan-fault check-place-faults

.PHONY: help function early ci ci-steps

help:
	@echo "make ci        CI: $(CI_STEPS)"
	@echo "make function  sign-off lock, design, bench, mutants and goals checks on the RTL"
	@echo "make model     protocol models (outside CI)"
	@echo "make layout    clock tree, routing, ECO, final DEF and GDS, picture and clock report (outside CI)"

# Sign-off on the RTL
FUNCTION_CHECKS ?= lock,design,bench,mutants,goals
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# Sign-off on the placed database
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff/early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)
