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

# Equivalence of the synthesized netlist against the RTL. eqcheck refuses
# paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
EQCHECK_REAL = $(realpath $(BUILD_DIR))/$(notdir $(EQCHECK_DIR))

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/$(TOP).v tools/eqcheck/job.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(EQCHECK_DIR)/in/ref.v \
	    --findings $(EQCHECK_DIR)/in/ref.findings $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 || (cat $(EQCHECK_DIR)/ref.log; exit 1)
	cp $(SYNTH_DIR)/$(TOP).v $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|; s|@TOP@|$(TOP)|g; s|@CLOCK@|$(CLOCK_PORT)|; s|@RESET@|$(RESET_PORT)|; s|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|" \
	    tools/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log; exit $$status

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
