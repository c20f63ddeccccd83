# Layout up to placement, with its review, picture and checks
# The top Makefile names the block (TOP) and the folder of its settings and
# hooks (BLOCK_DIR).

$(if $(TOP),,$(error the top Makefile sets no TOP))
$(if $(BLOCK_DIR),,$(error the top Makefile sets no BLOCK_DIR))

include flow/kit.mk

LAYOUT_DIR ?= $(BUILD_DIR)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

LAYOUT_ENV = BLOCK_DIR=$(BLOCK_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
             KIT_TCL=$(KIT_DIR)/kit.tcl LAYOUT_THREADS=$(THREADS) IR_ACTIVITY=$(ACTIVITY_TABLE) \
             OPENROAD=$(OPENROAD)
LAYOUT_INPUTS = $(BLOCK_DIR)/setup.tcl flow/lib/kit.tcl flow/lib/macros.tcl $(KIT_DIR)/kit.tcl \
                $(LAYOUT_SDC) $(wildcard constraints/*.tcl)

include tools/activity.mk

# A stage script, with its log under the stage's name
run_stage = mkdir -p $(LAYOUT_DIR) && $(LAYOUT_ENV) $(PNR) -exit flow/stages/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
            || (tail -20 $(LAYOUT_DIR)/$(2).log; exit 1)

# Stages
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: flow/stages/floorplan.tcl \
    $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(LAYOUT_NETLIST) $(LAYOUT_INPUTS)
	$(call run_stage,floorplan,1_floorplan)
	grep "^floorplan:" $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_scan.odb $(LAYOUT_DIR)/2_scan.def &: flow/stages/scan.tcl \
    $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_INPUTS)
	$(call run_stage,scan,2_scan)
	grep "^scan:" $(LAYOUT_DIR)/2_scan.log

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/reports/3_place.rpt $(LAYOUT_DIR)/scan_chains_place.txt &: \
    flow/stages/place.tcl $(BLOCK_DIR)/scan_chains.tcl flow/lib/report.tcl flow/lib/checks.tcl $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_INPUTS)
	$(call run_stage,place,3_place)
	grep "^scan:" $(LAYOUT_DIR)/3_place.log
	cat $(LAYOUT_DIR)/reports/3_place.rpt

$(LAYOUT_DIR)/reports/review.rpt: flow/stages/review.tcl scripts/ir_estimate.tcl $(ACTIVITY_TABLE) \
    $(LAYOUT_DIR)/3_place.odb $(LAYOUT_INPUTS)
	$(call run_stage,review,review)
	cat $@

# The viewer reads the DEF: it can't read the router's database.
$(LAYOUT_DIR)/3_place.png: flow/stages/picture.tcl $(LAYOUT_DIR)/3_place.def
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/stages/picture.tcl \
	    > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)
	test -s $@

# Sign-off's supply sources, from the review of the placed grid
.PHONY: power-sources
power-sources: $(LAYOUT_DIR)/reports/review.rpt
	cp $(LAYOUT_DIR)/reports/power_sources.toml signoff/$(TOP).power.toml

# Static IR drop estimate of any stage database, by default the final one,
# without building it. IR_POWER_TABLE=FILE has the grid take the instance
# powers of FILE (sign-off's power/instances.tsv, say) in place of its own.
IR_STAGE ?= 6_final

.PHONY: ir-estimate
ir-estimate: $(ACTIVITY_TABLE) scripts/ir_estimate.tcl $(KIT_DIR)/kit.tcl
	@test -f $(LAYOUT_DIR)/$(IR_STAGE).odb || { echo "ir_estimate: $(LAYOUT_DIR)/$(IR_STAGE).odb not found"; exit 1; }
	$(LAYOUT_ENV) IR_STAGE=$(IR_STAGE) $(PNR) -exit scripts/ir_estimate.tcl > $(LAYOUT_DIR)/ir_$(IR_STAGE).log 2>&1 \
	    || (tail -20 $(LAYOUT_DIR)/ir_$(IR_STAGE).log; exit 1)
	cat $(LAYOUT_DIR)/reports/ir_$(IR_STAGE).rpt

# The estimate on a toggle table without the registers of one unit
# (IR_FAULT_UNIT, from the top Makefile), which it must refuse
.PHONY: ir-estimate-fault
ir-estimate-fault: $(ACTIVITY_TABLE) scripts/ir_estimate.tcl $(KIT_DIR)/kit.tcl
	@test -f $(LAYOUT_DIR)/3_place.odb || { echo "ir_estimate: $(LAYOUT_DIR)/3_place.odb not found"; exit 1; }
	grep -v "^$(IR_FAULT_UNIT)\." $(ACTIVITY_TABLE) > $(ACTIVITY_DIR)/workload_fault.tsv
	$(LAYOUT_ENV) IR_STAGE=3_place IR_ACTIVITY=$(ACTIVITY_DIR)/workload_fault.tsv $(PNR) -exit scripts/ir_estimate.tcl \
	    > $(LAYOUT_DIR)/ir_fault.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "covers [0-9]* of [0-9]* flip-flop outputs" $(LAYOUT_DIR)/ir_fault.log; then \
	        echo "ir_estimate refused the table without $(IR_FAULT_UNIT), as it should: $$(grep -o "covers.*outputs" $(LAYOUT_DIR)/ir_fault.log)"; \
	    else \
	        echo "ir_estimate did not refuse the table without $(IR_FAULT_UNIT) (exit $$status)"; exit 1; \
	    fi

.PHONY: floorplan scan-swap place review picture
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan-swap: $(LAYOUT_DIR)/2_scan.odb
place: $(LAYOUT_DIR)/3_place.odb
review: $(LAYOUT_DIR)/reports/review.rpt
picture: $(LAYOUT_DIR)/3_place.png

# Floorplan check, and the same check on a placement with one pin moved, and
# on one with too many SLVT cells and a chain count that the list doesn't
# match, which it must fail. The top Makefile gives the case that moves the
# pin (FLOORPLAN_FAULT) and the pin's name (FLOORPLAN_FAULT_PIN).
FLOORPLAN_FAULT_SLVT = tests/cases/check_floorplan_slvt_chains.tcl
# The block's targets that the floorplan check reads besides its settings
FLOORPLAN_TARGETS = $(BLOCK_DIR)/floorplan_targets.tcl $(BLOCK_DIR)/track_usage.tcl

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl $(FLOORPLAN_TARGETS)
	$(LAYOUT_ENV) $(PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|check_floorplan)" $(LAYOUT_DIR)/check_floorplan.log || tail -20 $(LAYOUT_DIR)/check_floorplan.log; \
	    exit $$status

check-floorplan-fault: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl $(FLOORPLAN_TARGETS) $(FLOORPLAN_FAULT) $(FLOORPLAN_FAULT_SLVT)
	$(LAYOUT_ENV) CHECK_CASE=$(FLOORPLAN_FAULT) $(PNR) -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_floorplan_fault.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_floorplan)" $(LAYOUT_DIR)/check_floorplan_fault.log; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL  pin_sides: .*$(FLOORPLAN_FAULT_PIN)" $(LAYOUT_DIR)/check_floorplan_fault.log; then \
	        echo "check_floorplan failed on the moved pin, as it should"; \
	    else \
	        echo "check_floorplan did not catch the moved pin (exit $$status)"; exit 1; \
	    fi
	$(LAYOUT_ENV) CHECK_CASE=$(FLOORPLAN_FAULT_SLVT) $(PNR) -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_floorplan_slvt.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_floorplan)" $(LAYOUT_DIR)/check_floorplan_slvt.log; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL  slvt_share" $(LAYOUT_DIR)/check_floorplan_slvt.log \
	        && grep -q "^FAIL  scan_chains" $(LAYOUT_DIR)/check_floorplan_slvt.log; then \
	        echo "check_floorplan failed on the SLVT cells and the chain count, as it should"; \
	    else \
	        echo "check_floorplan did not catch the SLVT cells and the chain count (exit $$status)"; exit 1; \
	    fi

# The placement checks on broken copies of the placed database, which they
# must stop
.PHONY: check-place-faults
check-place-faults: $(LAYOUT_DIR)/3_place.odb flow/lib/checks.tcl tests/cases/place_check_faults.tcl
	$(LAYOUT_ENV) $(PNR) -exit tests/cases/place_check_faults.tcl > $(LAYOUT_DIR)/place_check_faults.log 2>&1; \
	    status=$$?; grep -E "^(caught|missed)" $(LAYOUT_DIR)/place_check_faults.log; exit $$status

include flow/backend.mk
