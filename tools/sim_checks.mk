# Gate-level checks in the simulator: scan shift through every chain, and
# unknown values at the ports after reset

SIM_THREADS ?= $(THREADS)
GATE_FLAGS = -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

# Scan shift
NETLIST ?= $(LAYOUT_DIR)/final.v
CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_FAULTS ?= swap cut
SCAN_FAULT_CHAIN ?= 5

# $(1) run folder, $(2) prepare options, $(3) check options
define scan_shift_run
	@test -f $(NETLIST) || { echo "scan_shift: FAIL netlist $(NETLIST) not found"; exit 1; }
	@test -f $(CHAINS) || { echo "scan_shift: FAIL chain list $(CHAINS) not found"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/sim_cells.py --out $(1)/cells.v --netlist $(NETLIST) $(addprefix --model ,$(SIM_MODELS)) > $(1)/prepare.log
	@python3 scripts/scan_shift.py prepare --netlist $(NETLIST) --chains $(CHAINS) --out $(1) $(2) >> $(1)/prepare.log
	@printf '%s\n' $(1)/cells.v $(SIM_MODELS) $$(cat $(1)/netlist.f) tb/scan_shift_tb.sv > $(1)/files.f
	@$(POPPY) sim -f $(1)/files.f --top scan_shift_tb $(GATE_FLAGS) -f $(1)/plusargs.f > $(1)/sim.log 2>&1; \
	    python3 scripts/scan_shift.py check --out $(1) --log $(1)/sim.log --report $(1)/report.txt --sim-status $$? $(3)
endef

.PHONY: scan-shift scan-shift-fault
scan-shift:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR))

# Each fault must fail the faulted chain in its own way
scan-shift-fault: $(addprefix scan-shift-fault-,$(SCAN_FAULTS))

scan-shift-fault-%:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_$*,--fault $* --fault-chain $(SCAN_FAULT_CHAIN),--expect-fault)

# Reset
# The synthesized netlist by default. reset-x-rtl runs the same testbench on
# the RTL.
RESET_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_X_DIR ?= $(BUILD_DIR)/reset_x
RESET_FAULT_PORT ?= ch1_dn_frame
RESET_CYCLES ?= 8

# $(1) run folder, $(2) design files, $(3) simulator options
define reset_x_run
	@printf '%s\n' $(2) tb/reset_x_tb.sv > $(1)/files.f
	@$(POPPY) sim -f $(1)/files.f --top reset_x_tb $(3) +reset_cycles=$(RESET_CYCLES) > $(1)/sim.log 2>&1; status=$$?; \
	    grep -h -m1 -o -E "reset_x: (PASS|FAIL).*" $(1)/sim.log || echo "reset_x: FAIL no result in $(1)/sim.log"; \
	    grep -q "reset_x: PASS" $(1)/sim.log && exit $$status; exit 1
endef

.PHONY: reset-x reset-x-rtl reset-x-fault
reset-x:
	@test -f $(RESET_NETLIST) || { echo "reset_x: FAIL netlist $(RESET_NETLIST) not found"; exit 1; }
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@python3 scripts/sim_cells.py --out $(RESET_X_DIR)/cells.v --netlist $(RESET_NETLIST) $(addprefix --model ,$(SIM_MODELS)) > $(RESET_X_DIR)/prepare.log
	$(call reset_x_run,$(RESET_X_DIR),$(RESET_X_DIR)/cells.v $(SIM_MODELS) $(RESET_NETLIST),$(GATE_FLAGS))

reset-x-rtl:
	@rm -rf $(RESET_X_DIR)_rtl && mkdir -p $(RESET_X_DIR)_rtl
	$(call reset_x_run,$(RESET_X_DIR)_rtl,$(SIM_MODELS) $(RTL_FILES),--timescale 1ns/1ps --threads $(SIM_THREADS))

# One output register of the netlist holds its start value, which the check
# must report on that port
reset-x-fault:
	@test -f $(RESET_NETLIST) || { echo "reset_x: FAIL netlist $(RESET_NETLIST) not found"; exit 1; }
	@rm -rf $(RESET_X_DIR)_fault && mkdir -p $(RESET_X_DIR)_fault
	@python3 scripts/sim_cells.py --out $(RESET_X_DIR)_fault/cells.v --netlist $(RESET_NETLIST) $(addprefix --model ,$(SIM_MODELS)) > $(RESET_X_DIR)_fault/prepare.log
	@python3 scripts/reset_x_fault.py --netlist $(RESET_NETLIST) --port $(RESET_FAULT_PORT) \
	    --out $(RESET_X_DIR)_fault/netlist.v >> $(RESET_X_DIR)_fault/prepare.log
	@printf '%s\n' $(RESET_X_DIR)_fault/cells.v $(SIM_MODELS) $(RESET_X_DIR)_fault/netlist.v tb/reset_x_tb.sv > $(RESET_X_DIR)_fault/files.f
	@$(POPPY) sim -f $(RESET_X_DIR)_fault/files.f --top reset_x_tb $(GATE_FLAGS) > $(RESET_X_DIR)_fault/sim.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "reset_x: FAIL" $(RESET_X_DIR)_fault/sim.log \
	        && grep -qi "^reset_x: cycle .*: $(RESET_FAULT_PORT) is x" $(RESET_X_DIR)_fault/sim.log; then \
	        echo "reset_x: fault caught, as it should be: $$(grep -m1 "^reset_x: cycle .*: $(RESET_FAULT_PORT)" $(RESET_X_DIR)_fault/sim.log | cut -d' ' -f2-)"; \
	    else \
	        echo "reset_x: fault missed on $(RESET_FAULT_PORT) (simulator exit $$status, see $(RESET_X_DIR)_fault/sim.log)"; exit 1; \
	    fi
