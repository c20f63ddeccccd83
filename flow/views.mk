# Hand-off views of the final database: GDS, abstract, timing models,
# netlists, parasitics and constraints

VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
STA ?= sta

VIEWS_INPUTS = flow/stages/views.tcl $(BLOCK_DIR)/setup.tcl flow/lib/kit.tcl $(KIT_DIR)/kit.tcl $(LAYOUT_DIR)/final.def \
               $(LAYOUT_DIR)/6_final.odb

# A step of the views script in a session of its own, with its log under the
# step's name
run_view = mkdir -p $(VIEWS_DIR) && $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) $(PNR) -exit flow/stages/views.tcl \
           > $(VIEWS_DIR)/$(1).log 2>&1 || (tail -20 $(VIEWS_DIR)/$(1).log; exit 1)

# Abstract, netlists and parasitics
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_lvs.v $(VIEWS_DIR)/$(TOP).spef &: \
    $(VIEWS_INPUTS)
	$(call run_view,physical)
	grep "^views:" $(VIEWS_DIR)/physical.log

# Constraints of each mode, and those of the timing models
$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_model.sdc &: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(TOP).spef \
    constraints/func.sdc constraints/ports.tcl
	$(call run_view,sdc_func)

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(TOP).spef constraints/shift.sdc constraints/ports.tcl
	$(call run_view,sdc_shift)

# Timing models, one corner a session
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_model.sdc
	$(call run_view,model_$*)

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _lvs.v .spef \
             $(addsuffix .lib,$(addprefix _,$(VIEW_CORNERS))) $(addsuffix .sdc,$(addprefix _,$(VIEW_MODES))))

.PHONY: views views-commit
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# The abstract and the models are committed, and sign-off's rebuilt check
# compares them with the ones built here.
views-commit: views
	cp $(VIEWS_DIR)/$(TOP).lef $(addprefix $(VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) views/

# Check of the views: read back, pins against the netlist, and the models'
# port timing against flat timing at SS and FF
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEW_CHECK_CORNERS := ss ff
VIEWS_CHECK_ENV = BLOCK_DIR=$(BLOCK_DIR) VIEWS_DIR=$(VIEWS_DIR)

time_view = mkdir -p $(dir $(3)) && $(VIEWS_CHECK_ENV) VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_TABLE=$(3) $(4) \
            $(STA) -no_init -exit scripts/views_timing.tcl > $(basename $(3)).log 2>&1 \
            || (tail -20 $(basename $(3)).log; exit 1)

$(VIEWS_CHECK_DIR)/flat_%.txt: scripts/views_timing.tcl $(BLOCK_DIR)/views_ports.tcl $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef \
    $(VIEWS_DIR)/$(TOP)_model.sdc
	$(call time_view,flat,$(shell echo $* | tr a-z A-Z),$@)

$(VIEWS_CHECK_DIR)/model_%.txt: scripts/views_timing.tcl $(BLOCK_DIR)/views_ports.tcl $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_DIR)/$(TOP)_model.sdc
	$(call time_view,model,$(shell echo $* | tr a-z A-Z),$@)

# Each hand-off SDC read back in OpenROAD on the final netlist, at SS and at
# FF, each corner with its own libraries alone, as a top may read it
define sdc_read
$(VIEWS_CHECK_DIR)/sdc_$(1)_$(2).txt: scripts/views_sdc.tcl $(VIEWS_DIR)/$(TOP)_$(1).sdc $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_DIR)/$(TOP).spef
	mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(shell echo $(2) | tr a-z A-Z) VIEWS_TABLE=$$@ \
	    $(OPENROAD) -no_init -threads 1 -exit scripts/views_sdc.tcl > $$(basename $$@).log 2>&1 \
	    || (tail -20 $$(basename $$@).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call sdc_read,$(mode),$(corner)))))

VIEWS_CHECK_INPUTS = scripts/check_views.py $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                     $(addprefix $(VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
                     $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).txt) \
                     $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/sdc_$(mode)_$(corner).txt))
check_views = python3 scripts/check_views.py check --views $(VIEWS_DIR) --top $(TOP) --clock $(CLOCK_PORT) $(VIEWS_GROUP_ARGS) --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              --corners $(VIEW_CHECK_CORNERS) --lib-corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --flat-dir $(VIEWS_CHECK_DIR) $(1)

.PHONY: check-views check-views-fault
check-views: $(VIEWS_CHECK_INPUTS) $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/model_$(corner).txt)
	$(call check_views,--check-dir $(VIEWS_CHECK_DIR)) | tee $(VIEWS_CHECK_DIR)/check_views.rpt; exit $${PIPESTATUS[0]}

# The same check with the setup of one input of the SS model 10 ps short,
# which it must fail on that input alone. The top Makefile names the input
# (VIEWS_FAULT_PIN), its port group in the report (VIEWS_FAULT_GROUP) and
# every port group (VIEWS_PORT_GROUPS).
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault
check-views-fault: $(VIEWS_CHECK_INPUTS) $(VIEWS_CHECK_DIR)/model_ff.txt
	mkdir -p $(VIEWS_FAULT_DIR)
	python3 scripts/check_views.py edit $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_FAULT_DIR)/$(TOP)_ss.lib \
	    --pin $(VIEWS_FAULT_PIN) --timing-type setup_rising --add -10
	$(call time_view,model,SS,$(VIEWS_FAULT_DIR)/model_ss.txt,VIEWS_MODEL=$(VIEWS_FAULT_DIR)/$(TOP)_ss.lib)
	cp $(VIEWS_CHECK_DIR)/model_ff.txt $(VIEWS_FAULT_DIR)/
	$(call check_views,--check-dir $(VIEWS_FAULT_DIR) --model ss=$(VIEWS_FAULT_DIR)/$(TOP)_ss.lib) \
	    > $(VIEWS_FAULT_DIR)/check_views.rpt; status=$$?; \
	    grep -E "FAIL|^check_views" $(VIEWS_FAULT_DIR)/check_views.rpt; \
	    failed=$$(grep -cE "^($(VIEWS_PORT_GROUPS)) .* FAIL$$" $(VIEWS_FAULT_DIR)/check_views.rpt); \
	    if [ $$status -eq 1 ] && [ $$failed -eq 1 ] && grep -q "^$(VIEWS_FAULT_GROUP) *$(VIEWS_FAULT_PIN) *setup *rise .* FAIL$$" $(VIEWS_FAULT_DIR)/check_views.rpt; then \
	        echo "check_views failed on the edited setup of $(VIEWS_FAULT_PIN), as it should"; \
	    else \
	        echo "check_views did not single out the edited setup of $(VIEWS_FAULT_PIN) (exit $$status)"; exit 1; \
	    fi

# Tables of the integration notes from the layout and its views: signal pins
# by interface and edge, supply pins of the abstract, scan chain lengths and
# the models' clock tree paths. The top Makefile names the interfaces
# (INTEGRATION_INTERFACES).
INTEGRATION_TABLES = $(LAYOUT_DIR)/reports/integration_tables.txt
.PHONY: integration-tables
integration-tables: scripts/integration_tables.py $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/$(TOP).lef $(LAYOUT_DIR)/scan_chains.txt \
    $(addprefix $(VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS)))
	mkdir -p $(dir $(INTEGRATION_TABLES))
	{ python3 scripts/integration_tables.py pins $(LAYOUT_DIR)/final.def $(INTEGRATION_INTERFACES) && echo && \
	  python3 scripts/integration_tables.py supplies $(VIEWS_DIR)/$(TOP).lef && echo && \
	  python3 scripts/integration_tables.py chains $(LAYOUT_DIR)/scan_chains.txt && echo && \
	  python3 scripts/integration_tables.py latency --clock $(CLOCK_PORT) \
	      $(addprefix $(VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))); } > $(INTEGRATION_TABLES)
	cat $(INTEGRATION_TABLES)
