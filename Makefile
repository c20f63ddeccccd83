# Caerleon-CMS build
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := caerleon_cms
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include flow/flow.mk
-include protocol/model.mk

.PHONY: help function early ci

help:
	@echo "make ci        CI: sign-off function checks, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make function  sign-off lock, design and bench checks on the RTL"
	@echo "make model     protocol models (outside CI)"
	@echo "make layout    clock tree, routing, ECO, final DEF and GDS, picture and clock report (outside CI)"

# Sign-off on the RTL
FUNCTION_CHECKS ?= lock,design,bench,mutants,goals
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# Sign-off on the placed database
early: $(BUILD)/layout/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff/early

ci: function place equivalence early check-floorplan
