# Synthesis, equivalence and simulation

GATESYN ?= gatesyn
PNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

BUILD_DIR ?= $(or $(BUILD),build)
KIT_DIR ?= $(BUILD_DIR)/kit
SYNTH_DIR ?= $(BUILD_DIR)/synth
EQCHECK_DIR ?= $(BUILD_DIR)/eqcheck
THREADS ?= 4
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL in design order, with the package first until design.json lists the files
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(or $(DESIGN_FILES),rtl/cms_pkg.sv $(filter-out rtl/cms_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SYNTH_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)) \
              $(LIB_DIR)/fakeram7_64x256.lib

# Synthesis
$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/ports.tcl $(KIT_DIR)/kit.tcl
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(TOP) $(SCAN_ENABLE_PORT) $(SYNTH_DIR) $(KIT_DIR)/kit.tcl constraints/func.sdc $(THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|worst slack|total negative slack)|FLOW-04[02]" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# Equivalence against the RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so each proof runs in a real folder below build with its inputs one level
# down. Only exit 0 passes.
# Both proofs pass in about 35 s. A faulty netlist can take the whole budget
# and end with no answer, so the budget bounds what a fault costs CI.
EQUIVALENCE_BUDGET ?= 600
PLACE_NETLIST ?= $(LAYOUT_DIR)/3_place.v
PLACE_LIBS := $(foreach vt,$(LAYOUT_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(LIB_DIR)/fakeram7_64x256.lib

# $(1) run folder, $(2) Liberty files, $(3) reference options
define equivalence_inputs
	@test -d $(SYNTH_DIR)/hints || { echo "equivalence: FAIL hints $(SYNTH_DIR)/hints not found"; exit 1; }
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(2)) $(3) -o $(EQCHECK_DIR)/$(1)/in/ref.v \
	    --findings $(EQCHECK_DIR)/$(1)/in/ref.findings $(RTL_FILES) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 \
	    || (cat $(EQCHECK_DIR)/$(1)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/$(1)/in/hints
	sed -e "s|@LIBERTY@|$(foreach lib,$(2),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|; s|@TOP@|$(TOP)|g; s|@CLOCK@|$(CLOCK_PORT)|; s|@RESET@|$(RESET_PORT)|; s|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|; s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
	    tools/eqcheck/job.yaml > $(EQCHECK_DIR)/$(1)/job.yaml
endef

# The placed netlist without its scan outputs, which the chains drive and
# the RTL ties to 0, on both sides. $(1) run folder, $(2) copy options
define place_inputs
	@test -f $(PLACE_NETLIST) || { echo "equivalence: FAIL netlist $(PLACE_NETLIST) not found"; exit 1; }
	$(call equivalence_inputs,$(1),$(PLACE_LIBS),--remove-port $(SCAN_OUTPUT_PORT))
	python3 scripts/equivalence_netlist.py --netlist $(PLACE_NETLIST) --out $(EQCHECK_DIR)/$(1)/in/$(TOP).v \
	    --remove-port $(SCAN_OUTPUT_PORT) $(2)
endef

# $(1) run folder
equivalence_run = cd $(realpath $(BUILD_DIR))/$(notdir $(EQCHECK_DIR))/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1

.PHONY: equivalence equivalence-synth equivalence-place equivalence-fault
equivalence: equivalence-synth equivalence-place

# The synthesized netlist
equivalence-synth: $(SYNTH_DIR)/$(TOP).v tools/eqcheck/job.yaml
	$(call equivalence_inputs,synth,$(SYNTH_LIBS))
	cp $(SYNTH_DIR)/$(TOP).v $(EQCHECK_DIR)/synth/in/
	$(call equivalence_run,synth); status=$$?; tail -1 run.log; exit $$status

# The placed netlist, with every flavour that placement may use
equivalence-place: tools/eqcheck/job.yaml scripts/equivalence_netlist.py
	$(call place_inputs,place,)
	$(call equivalence_run,place); status=$$?; tail -1 run.log; exit $$status

# The placed proof on a copy whose buffer of one output port takes an input
# port (EQUIVALENCE_FAULT_OUTPUT and EQUIVALENCE_FAULT_INPUT, from the top
# Makefile), which it must find as a difference at that output
equivalence-fault: tools/eqcheck/job.yaml scripts/equivalence_netlist.py
	$(call place_inputs,fault,--wrong-input $(EQUIVALENCE_FAULT_OUTPUT) $(EQUIVALENCE_FAULT_INPUT))
	$(call equivalence_run,fault); status=$$?; tail -1 run.log | cut -c1-160; \
	    if [ $$status -eq 1 ] && grep -q "Found difference for PO: $(EQUIVALENCE_FAULT_OUTPUT) " run.log; then \
	        echo "equivalence: the wrong input of $(EQUIVALENCE_FAULT_OUTPUT) was found, as it should be"; \
	    else \
	        echo "equivalence: the wrong input of $(EQUIVALENCE_FAULT_OUTPUT) was not found (exit $$status)"; exit 1; \
	    fi

# Simulation of the testbench, with the models of the SRAM and the clock gate
bench_key = $(shell python3 -c 'import json; v = json.load(open("design.json"))["bench"]["$(1)"]; print(v if isinstance(v, str) else " ".join(v))' 2>/dev/null)
TB_TOP ?= $(call bench_key,top)
TB_FILES ?= $(call bench_key,files)
TB_PLUSARGS ?= +test=workload
SIM_MODELS ?= $(wildcard sim/*.sv)
SIM_DIR ?= $(BUILD_DIR)/sim
SEED ?= 1

.PHONY: sim
sim: $(SIM_MODELS) $(RTL_FILES) $(TB_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) > $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps --seed $(SEED) $(TB_PLUSARGS)

include tools/sim_checks.mk
