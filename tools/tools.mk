FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOOL_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# The router's save_image does nothing, so the layout pictures are drawn by OpenROAD.
PICTURE ?= openroad

# the router's own commands, sourced by every flow script
PNR_HOOKS ?= tools/pnr_hooks.tcl

TOP ?= honfleur_drb
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(if $(strip $(DESIGN_FILES)),$(DESIGN_FILES),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func_1250.sdc

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl tools/libraries.tcl tools/synth_timing.tcl $(SYNTH_SDC) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	TIMING_TOP=$(TOP) TIMING_NETLIST=$@ TIMING_SDC=$(SYNTH_SDC) \
	  $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit tools/synth_timing.tcl > $(SYNTH_DIR)/timing.txt 2>&1
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL, scan outputs and scan enable aside
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/eq
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_CLOCKS ?= core_clk ing_clk out_clk
EQ_REMOVED_PORTS ?= scan_out
EQ_WALL_S ?= 3600
EQ_LIBS = $(shell tclsh tools/libraries.tcl)

comma := ,
empty :=
space := $(empty) $(empty)
quoted = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	tclsh tools/remove_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_REMOVED_PORTS)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(call quoted,$(EQ_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call quoted,$(EQ_CLOCKS))" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(EQ) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status

.PHONY: synth eqcheck equivalence

# the flow's name for the equivalence check
equivalence: eqcheck

# four-state simulation of a testbench top: $(call four_state_sim,TOP,THREADS,FILES)
four_state_sim = $(SIM) sim --threads $(2) --build-threads $(2) --top $(1) --seed 1 $(3)

# simulation models of the cells of some Liberty files, clock gates aside: $(call cell_models,LIBERTY,OUTPUT)
cell_models = $(SYNTH) models $(foreach lib,$(1),--lib $(lib)) -o $(2)
