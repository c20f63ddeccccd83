# Layout after placement: clock tree, routing, ECO, final database, GDS and pictures

KLAYOUT ?= klayout
ROUTE_THREADS ?= 8

BACKEND_INPUTS = $(LAYOUT_INPUTS) flow/lib/report.tcl

# A stage script on a given thread count, with its log under the stage's name
run_backend = mkdir -p $(LAYOUT_DIR) && $(LAYOUT_ENV) LAYOUT_THREADS=$(3) $(PNR) -exit flow/stages/$(1).tcl \
              > $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -20 $(LAYOUT_DIR)/$(2).log; exit 1)

# Stages
$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/reports/4_cts.rpt $(LAYOUT_DIR)/scan_chains.txt &: \
    flow/stages/cts.tcl $(BLOCK_DIR)/scan_chains.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/sram_clock.tcl flow/lib/macros.tcl \
    $(LAYOUT_DIR)/3_place.odb $(BACKEND_INPUTS)
	$(call run_backend,cts,4_cts,$(THREADS))
	grep -E "^(clock|scan|sram_clock):" $(LAYOUT_DIR)/4_cts.log
	cat $(LAYOUT_DIR)/reports/4_cts.rpt

$(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_DIR)/5_1_grt.def $(LAYOUT_DIR)/reports/5_1_grt.rpt &: flow/stages/grt.tcl \
    $(LAYOUT_DIR)/4_cts.odb $(BACKEND_INPUTS)
	$(call run_backend,grt,5_1_grt,$(THREADS))
	cat $(LAYOUT_DIR)/reports/5_1_grt.rpt $(LAYOUT_DIR)/reports/5_1_grt.congestion.rpt

$(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_DIR)/5_2_route.def $(LAYOUT_DIR)/reports/5_2_route.rpt &: flow/stages/route.tcl \
    $(LAYOUT_DIR)/5_1_grt.odb $(BACKEND_INPUTS)
	$(call run_backend,route,5_2_route,$(ROUTE_THREADS))
	cat $(LAYOUT_DIR)/reports/5_2_route.rpt

$(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_DIR)/5_3_eco.def $(LAYOUT_DIR)/reports/5_3_eco.rpt &: flow/stages/eco.tcl \
    $(BLOCK_DIR)/eco.tcl $(LAYOUT_DIR)/5_2_route.odb $(BACKEND_INPUTS)
	$(call run_backend,eco,5_3_eco,$(ROUTE_THREADS))
	grep "^eco:" $(LAYOUT_DIR)/5_3_eco.log
	cat $(LAYOUT_DIR)/reports/5_3_eco.rpt

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/reports/6_final.rpt &: \
    flow/stages/final.tcl $(LAYOUT_DIR)/5_3_eco.odb $(BACKEND_INPUTS)
	$(call run_backend,final,6_final,$(ROUTE_THREADS))
	grep "^final:" $(LAYOUT_DIR)/6_final.log
	cat $(LAYOUT_DIR)/reports/6_final.rpt

# GDS from the final DEF and the kit's cell layouts
$(LAYOUT_DIR)/final.gds: scripts/merge_gds.py $(LAYOUT_DIR)/final.def
	$(KLAYOUT) -b -r scripts/merge_gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) -rd macros="$(MACRO_CELLS)" \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)
	grep "^merge_gds:" $(LAYOUT_DIR)/gds.log

# Clock report of a stage, each mode at SS and FF
CLOCK_STAGE ?= 6_final
CLOCK_MODES ?= func shift
$(LAYOUT_DIR)/reports/clock_$(CLOCK_STAGE).rpt: scripts/clock_report.tcl scripts/clock_stage.tcl scripts/port_registers.tcl flow/lib/report.tcl $(LAYOUT_DIR)/$(CLOCK_STAGE).odb \
    $(addprefix constraints/,$(addsuffix .sdc,$(CLOCK_MODES)))
	for mode in $(CLOCK_MODES); do \
	    $(LAYOUT_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode $(PNR) -exit scripts/clock_report.tcl \
	        > $(LAYOUT_DIR)/clock_$(CLOCK_STAGE)_$$mode.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_$(CLOCK_STAGE)_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(CLOCK_MODES),$(LAYOUT_DIR)/reports/clock_$(CLOCK_STAGE)_$(mode).rpt) > $@
	cat $@

# Where the clock arrivals of a stage come from (func mode): the latest
# registers and their clock, gates whose registers lie in more than one logic
# column, and each SRAM's earliest driving register
$(LAYOUT_DIR)/reports/clock_branches_$(CLOCK_STAGE)_func.rpt: scripts/clock_branches.tcl scripts/clock_stage.tcl scripts/port_registers.tcl flow/lib/report.tcl \
    $(LAYOUT_DIR)/$(CLOCK_STAGE).odb constraints/func.sdc
	$(LAYOUT_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=func $(PNR) -exit scripts/clock_branches.tcl \
	    > $(LAYOUT_DIR)/clock_branches_$(CLOCK_STAGE).log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_branches_$(CLOCK_STAGE).log; exit 1; }
	grep "^clock_branches:" $(LAYOUT_DIR)/clock_branches_$(CLOCK_STAGE).log

# Picture of the routed design
$(LAYOUT_DIR)/final.png: flow/stages/picture.tcl $(LAYOUT_DIR)/final.def
	$(LAYOUT_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/stages/picture.tcl \
	    > $(LAYOUT_DIR)/picture_final.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture_final.log; exit 1)
	test -s $@

.PHONY: cts grt route eco final gds clock-report clock-branches picture-final layout
cts: $(LAYOUT_DIR)/4_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_3_eco.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/final.gds
clock-report: $(LAYOUT_DIR)/reports/clock_$(CLOCK_STAGE).rpt
clock-branches: $(LAYOUT_DIR)/reports/clock_branches_$(CLOCK_STAGE)_func.rpt
picture-final: $(LAYOUT_DIR)/final.png
layout: gds picture-final clock-report

# The floorplan, pin, scan, SLVT and layer checks on the final database
.PHONY: check-final
check-final: $(LAYOUT_DIR)/6_final.odb scripts/check_floorplan.tcl $(FLOORPLAN_TARGETS)
	$(LAYOUT_ENV) CHECK_STAGE=6_final $(PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_final.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|check_floorplan)" $(LAYOUT_DIR)/check_final.log || tail -20 $(LAYOUT_DIR)/check_final.log; \
	    exit $$status

# The clock aims of the plan, from the clock report of the final database
.PHONY: clock-aims
clock-aims: $(LAYOUT_DIR)/reports/clock_6_final.rpt
	@grep -E "^(Port registers|Insertion|SRAM advance)" $<; \
	    if grep -q ": missed" $<; then echo "clock_aims: FAIL"; exit 1; else echo "clock_aims: PASS"; fi
