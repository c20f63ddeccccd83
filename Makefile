# Caerleon-CMS build
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := caerleon_cms
BLOCK_DIR := flow/$(TOP)
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The block's clock, reset and scan-enable ports and its cell flavours, from
# its layout settings, read in one session
BLOCK_SETTINGS := $(shell printf 'source %s\nputs "$$design(clock) $$design(reset) $$scan(enable) [join $$design(vts) ,]"\n' \
                    $(BLOCK_DIR)/setup.tcl | tclsh)
ifneq ($(words $(BLOCK_SETTINGS)),4)
$(error $(BLOCK_DIR)/setup.tcl gives no clock, reset or scan-enable port or no cell flavour)
endif
comma := ,
CLOCK_PORT := $(word 1,$(BLOCK_SETTINGS))
RESET_PORT := $(word 2,$(BLOCK_SETTINGS))
SCAN_ENABLE_PORT := $(word 3,$(BLOCK_SETTINGS))
LAYOUT_VTS := $(subst $(comma), ,$(word 4,$(BLOCK_SETTINGS)))
# Scan outputs, which the chains drive and the RTL ties to 0
SCAN_OUTPUT_PORT := scan_out

# Names of this block in the flow's fault checks
IR_FAULT_UNIT ?= u_sched0
FLOORPLAN_FAULT = tests/cases/check_floorplan_moved_pin.tcl
FLOORPLAN_FAULT_PIN = rst_n
VIEWS_FAULT_PIN = rp0_req_valid
VIEWS_FAULT_GROUP = requester
VIEWS_PORT_GROUPS = requester|channel|config|reset|scan|clock
EQUIVALENCE_FAULT_OUTPUT = rp0_done_valid
EQUIVALENCE_FAULT_INPUT = rp0_req_valid
# The views check's interfaces, by port prefix; header bits 48 and 56 of
# port 0 carry the CONFIG parameters RL0 and tRDWR0
VIEWS_GROUP_ARGS = --group rp=requester --group ch=channel --group scan=scan --group clk=clock \
                   --port 'rp0_req_data[48]=config' --port 'rp0_req_data[56]=config' --port $(RESET_PORT)=reset
# The integration tables' interfaces: numbered ones by port prefix, and the
# ports or port prefixes that are interfaces of their own
INTEGRATION_INTERFACES = --numbered rp=requester --numbered ch=channel \
                         --own $(CLOCK_PORT) --own $(RESET_PORT) --own scan_
# Macros, whose layouts the block's GDS leaves out
MACRO_CELLS = fakeram7_64x256

include tools/tools.mk
include flow/flow.mk
include flow/correlation.mk
include flow/views.mk
-include protocol/model.mk

# The steps that CI runs, in order. The placed netlist is the last that CI's
# flow writes, and equivalence-place proves it against the RTL.
CI_STEPS := place function equivalence-synth equivalence-place early check-floorplan check-floorplan-fault \
            check-place-faults

.PHONY: help function early ci ci-steps

help:
	@echo "make ci        CI: $(CI_STEPS)"
	@echo "make function  sign-off lock, design, bench, coverage, mutants, placement and goals checks on the RTL and the placed design"
	@echo "make model     protocol models (outside CI)"
	@echo "make layout    clock tree, routing, ECO, final DEF and GDS, picture and clock report (outside CI)"
	@echo "make signoff   the layout, the sign-off command and the project's own checks (outside CI)"

# Sign-off on the RTL, with the placed design's areas for the outline goal
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,placement,goals
function: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -D layout=$(LAYOUT_DIR) -D layout_def=3_place.def \
	    --out $(BUILD)/signoff/function

# Sign-off on the placed database
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff/early

# Full sign-off from a clean checkout: the layout to GDS with its ECO stage
# and the hand-off views, the sign-off command on them, then the project's own
# checks. Every check runs, and the target fails when any of them fails.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-final clock-aims scan-shift reset-x rc-correlation slack-correlation check-views

.PHONY: signoff own-checks
signoff: layout views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP); status=$$?; \
	    $(MAKE) -k own-checks RESET_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	    exit $$status

own-checks: $(OWN_CHECKS)

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)
