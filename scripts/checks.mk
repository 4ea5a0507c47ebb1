OWN_DIR ?= build/own
OWN_THREADS ?= 3
OWN_CORNERS ?= SS TT FF
OWN_RUN ?= $(or $(RUN),build/flow/main)
OWN_TOP ?= $(or $(TOP),honfleur_drb)

# limits of the specification's targets
HOLD_SHARE_LIMIT_PCT ?= 8
SLVT_SHARE_LIMIT_PCT ?= 25
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 80
# the block's own goal for the skew between core_clk and ing_clk at the crossing registers
CROSSING_SKEW_GOAL_PS ?= 30

# The latest stage of the flow, stitched or later, and the latest with a clock tree. Stages sort by
# their leading number, so 6_final comes after 6_3_route. A stage that the router left as a database
# alone is written out as DEF for the open tools.
own_stages = $(sort $(basename $(notdir $(wildcard $(OWN_RUN)/$(1)_*.def $(OWN_RUN)/$(1)_*.odb))))
own_layout = $(if $(1),$(if $(wildcard $(OWN_RUN)/$(1).def),$(OWN_RUN)/$(1).def,$(OWN_DIR)/layout/$(1).def))
OWN_LAYOUT ?= $(call own_layout,$(lastword $(call own_stages,[4-9])))
OWN_TREE_LAYOUT ?= $(call own_layout,$(lastword $(call own_stages,[6-9])))
OWN_START_LAYOUT ?= $(OWN_RUN)/3_scan.def
OWN_CHAINS ?= $(OWN_RUN)/scan_chains.txt
OWN_SPARES ?= $(OWN_RUN)/spare_cells_placed.txt
# spares that a metal-only change has put to use, one name a line, which its ECO writes beside the layout
OWN_SPARES_USED ?= $(wildcard $(OWN_RUN)/spares_used.txt)
OWN_SYNTH_NETLIST ?= build/synth/$(OWN_TOP).v
OWN_SDC ?= constraints/func.sdc

# The layout and parasitics of the last sign-off run, read in place of the flow's estimate. CORNER in
# the file name stands for each corner.
SIGNOFF_LAYOUT ?= build/signoff/$(OWN_TOP)/layout/final.def
SIGNOFF_PARASITICS ?= build/signoff/$(OWN_TOP)/parasitics
SIGNOFF_SPEF ?= $(SIGNOFF_PARASITICS)/CORNER.spef

OWN_DESIGN ?= design.json
OWN_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OWN_DESIGN)"))["files"]))')
OWN_MACRO_MODELS = tb/macros/fakeram7_2048x39.v tb/macros/fakeram_256x128.v
OWN_CELLS = $(OWN_DIR)/cells/asap7_cells.v
OWN_NETLIST = $(OWN_DIR)/netlist/$(basename $(notdir $(OWN_LAYOUT))).v

# A run's log keeps everything, and its figure lines are printed. It fails on a non-zero exit, on a
# FAIL line, and when it printed no figure at all: $(call own_verdict,LOG,STATUS)
own_verdict = { grep -E ' (PASS|FAIL)( |$$)' $(1) || { tail -5 $(1); false; }; } \
  && ! grep -q -E '(^| )FAIL( |$$)' $(1) && test $(2) -eq 0

own_layout_tool = env $(1) $(PNR) -no_init -threads $(OWN_THREADS) -exit

# The flow's own files are never prerequisites here, so that no check starts the flow again. A layout
# written out by the checks is renewed once its database is newer: $(call own_prepare,LAYOUT)
own_prepare = case "$(1)" in $(OWN_DIR)/layout/*) \
  database=$(OWN_RUN)/$(basename $(notdir $(1))).odb; \
  test -f $(1) -a $(1) -nt $$database || { mkdir -p $(OWN_DIR)/layout; \
    env OWN_DB=$$database OWN_DEF=$(1) $(PNR) -threads $(OWN_THREADS) -exit scripts/write_def.tcl \
      > $(basename $(1)).log 2>&1 || { tail -5 $(basename $(1)).log; exit 1; }; };; esac

FORCE:

.PHONY: own-checks own-hold-share own-slvt-share own-scan-balance own-clock-tree own-scan-shift \
        own-scan-order own-x-rtl own-x-synth own-x-layout own-spare-cells own-cell-models own-netlist own-case \
        own-delay-range

# every own check on what exists, each run to its end, failing if any failed
own-checks:
	@status=0; \
	for check in own-scan-balance own-hold-share own-slvt-share own-clock-tree own-scan-shift \
	             own-scan-order own-x-rtl own-x-synth own-x-layout own-spare-cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

own-hold-share:
	@$(call own_prepare,$(OWN_LAYOUT))
	@mkdir -p $(OWN_DIR)
	@$(call own_layout_tool,OWN_DEF=$(OWN_LAYOUT) HOLD_SHARE_LIMIT_PCT=$(HOLD_SHARE_LIMIT_PCT)) \
	  scripts/hold_share.tcl > $(OWN_DIR)/hold_share.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/hold_share.log,$$rc)

own-slvt-share:
	@$(call own_prepare,$(OWN_LAYOUT))
	@mkdir -p $(OWN_DIR)
	@$(call own_layout_tool,OWN_DEF=$(OWN_LAYOUT) SLVT_SHARE_LIMIT_PCT=$(SLVT_SHARE_LIMIT_PCT)) \
	  scripts/slvt_share.tcl > $(OWN_DIR)/slvt_share.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/slvt_share.log,$$rc)

own-scan-balance:
	@$(call own_prepare,$(OWN_LAYOUT))
	@mkdir -p $(OWN_DIR)
	@$(call own_layout_tool,OWN_DEF=$(OWN_LAYOUT) OWN_START_DEF=$(OWN_START_LAYOUT) OWN_CHAINS=$(OWN_CHAINS) \
	  OWN_SPARES_USED=$(OWN_SPARES_USED)) \
	  scripts/scan_balance.tcl > $(OWN_DIR)/scan_balance.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/scan_balance.log,$$rc)

# Spare cells of the latest layout against the places, cells and ties that the spare stage gave them.
own-spare-cells:
	@$(call own_prepare,$(OWN_LAYOUT))
	@mkdir -p $(OWN_DIR)
	@$(call own_layout_tool,OWN_DEF=$(OWN_LAYOUT) OWN_SPARES=$(OWN_SPARES) OWN_SPARES_USED=$(OWN_SPARES_USED)) \
	  scripts/spare_cells.tcl > $(OWN_DIR)/spare_cells.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/spare_cells.log,$$rc)

# One session a corner. Sign-off's extracted parasitics are used where a sign-off run left them, and
# the tree's layout with estimated parasitics before that.
own-clock-tree:
	@$(call own_prepare,$(OWN_TREE_LAYOUT))
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for corner in $(OWN_CORNERS); do \
	  spef=$(subst CORNER,$$corner,$(SIGNOFF_SPEF)); \
	  if test -f $$spef; then \
	    setting="OWN_DEF=$(SIGNOFF_LAYOUT) OWN_SPEF=$$spef"; \
	  elif test -n "$(OWN_TREE_LAYOUT)"; then \
	    setting="OWN_DEF=$(OWN_TREE_LAYOUT)"; \
	  else \
	    echo "clock_tree $$corner FAIL no layout with a clock tree in $(OWN_RUN)"; status=1; continue; \
	  fi; \
	  log=$(OWN_DIR)/clock_tree_$$corner.log; \
	  $(call own_layout_tool,$$setting OWN_SDC=$(OWN_SDC) OWN_CORNER=$$corner \
	    CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    CROSSING_SKEW_GOAL_PS=$(CROSSING_SKEW_GOAL_PS)) \
	    scripts/clock_tree.tcl > $$log 2>&1; \
	  rc=$$?; $(call own_verdict,$$log,$$rc) || status=1; \
	done; \
	exit $$status

# Cell models from the kit's Liberty, clock gates included, and the netlist of the latest layout, for
# the simulator.
$(OWN_CELLS): scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	@rm -f $@.new
	@{ $(call cell_models,$(shell tclsh scripts/cell_models.tcl),$@.new) && tclsh scripts/cell_models.tcl $@.new; } \
	  > $(OWN_DIR)/cells/cell_models.log 2>&1 || { tail -5 $(OWN_DIR)/cells/cell_models.log; exit 1; }
	@mv $@.new $@

$(OWN_DIR)/netlist/%.v: scripts/write_netlist.tcl scripts/read_layout.tcl FORCE
	@$(call own_prepare,$(OWN_LAYOUT))
	@mkdir -p $(dir $@)
	@test -f $@ -a $@ -nt $(OWN_LAYOUT) -a $@ -nt scripts/write_netlist.tcl \
	  || $(call own_layout_tool,OWN_DEF=$(OWN_LAYOUT) OWN_NETLIST=$@) scripts/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

own-cell-models: $(OWN_CELLS)
own-netlist: $(OWN_NETLIST)

own_simulator_check = test -n '$(value four_state_sim)' \
  || { echo "$(1) FAIL no four-state simulator command (four_state_sim) in the tool layer"; exit 1; }

# a pattern through every chain with scan_en high and one clock on all three clock ports
own-scan-shift: $(OWN_CELLS) $(if $(OWN_LAYOUT),$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/scan
	@$(call own_simulator_check,scan_shift_chains)
	@test -n "$(OWN_LAYOUT)" || { echo "scan_shift_chains FAIL no stitched layout in $(OWN_RUN)"; exit 1; }
	@$(call four_state_sim,honfleur_drb_scan_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) \
	  tb/scan/honfleur_drb_scan_tb.sv +chains=$(OWN_CHAINS)) > $(OWN_DIR)/scan/scan_shift.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/scan/scan_shift.log,$$rc)

# Every listed register read in place after coded loads, then two capture cycles unloaded. The probes
# are generated from the chain order file into the build folder.
own-scan-order: $(OWN_CELLS) $(if $(OWN_LAYOUT),$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/scan
	@$(call own_simulator_check,scan_order)
	@test -n "$(OWN_LAYOUT)" || { echo "scan_order FAIL no stitched layout in $(OWN_RUN)"; exit 1; }
	@{ python3 scripts/scan_order_probes.py $(OWN_CHAINS) $(OWN_NETLIST) $(OWN_DIR)/scan/scan_order_probes.sv \
	  $(if $(OWN_SPARES_USED),--spares-used $(OWN_SPARES_USED)) \
	  && $(call four_state_sim,honfleur_drb_scan_order_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) \
	  $(OWN_DIR)/scan/scan_order_probes.sv scripts/scan_order_tb.sv); } > $(OWN_DIR)/scan/scan_order.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/scan/scan_order.log,$$rc)

# control outputs after reset in four states: RTL, synthesized netlist, stitched layout
# The RTL instantiates clock gates and lockup latches, which take the cell models of the netlists.
own-x-rtl: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/x
	@$(call own_simulator_check,x_after_reset)
	@$(call four_state_sim,honfleur_drb_reset_x_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL_FILES) \
	  scripts/reset_x_tb.sv +target=rtl) > $(OWN_DIR)/x/rtl.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/x/rtl.log,$$rc)

own-x-synth: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/x
	@$(call own_simulator_check,x_after_reset)
	@test -f $(OWN_SYNTH_NETLIST) || { echo "x_after_reset FAIL missing $(OWN_SYNTH_NETLIST)"; exit 1; }
	@$(call four_state_sim,honfleur_drb_reset_x_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_SYNTH_NETLIST) \
	  scripts/reset_x_tb.sv +target=synthesis) > $(OWN_DIR)/x/synthesis.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/x/synthesis.log,$$rc)

own-x-layout: $(OWN_CELLS) $(if $(OWN_LAYOUT),$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/x
	@$(call own_simulator_check,x_after_reset)
	@test -n "$(OWN_LAYOUT)" || { echo "x_after_reset FAIL no stitched layout in $(OWN_RUN)"; exit 1; }
	@$(call four_state_sim,honfleur_drb_reset_x_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) \
	  scripts/reset_x_tb.sv +target=$(basename $(notdir $(OWN_LAYOUT)))) > $(OWN_DIR)/x/layout.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/x/layout.log,$$rc)

# Start offsets with delay constants over the whole 16-bit range, on the RTL in four states at the period of
# the design's first clock. The RTL's clock gates and lockup latches take the cell models, as in own-x-rtl.
OWN_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(OWN_DESIGN)"))["clocks"][0]["period_ns"])')
OWN_DELAY_BENCH = tb/honfleur_drb_capture.sv tb/honfleur_drb_model.sv tb/honfleur_drb_delay_tb.sv

own-delay-range: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/delay
	@$(call own_simulator_check,delay_range)
	@$(call four_state_sim,honfleur_drb_delay_tb,$(OWN_THREADS),$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL_FILES) \
	  $(OWN_DELAY_BENCH) +test=delay_range +period_ns=$(OWN_PERIOD_NS)) > $(OWN_DIR)/delay/rtl.log 2>&1; \
	  rc=$$?; $(call own_verdict,$(OWN_DIR)/delay/rtl.log,$$rc)

# A damaged layout for a fault of the sign-off, which plants it in its own copy of the project:
# tests/cases/CASE.tcl reads OWN_CASE_DEF and writes a damaged copy that takes its place. The layout
# is named, never found, since it is overwritten. The damaged file is renamed over the original rather
# than written into it, so that a hard link to the original keeps the undamaged layout.
own-case:
	@test -f tests/cases/$(CASE).tcl || { echo "own-case: no tests/cases/$(CASE).tcl"; exit 1; }
	@test -n "$(OWN_CASE_DEF)" -a -f "$(OWN_CASE_DEF)" || { echo "own-case: no layout OWN_CASE_DEF=$(OWN_CASE_DEF)"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@$(call own_layout_tool,OWN_DEF=$(OWN_CASE_DEF) OWN_FAULT_DEF=$(OWN_CASE_DEF).case OWN_CHAINS=$(OWN_CHAINS)) \
	  tests/cases/$(CASE).tcl > $(OWN_DIR)/case_$(CASE).log 2>&1 || { tail -5 $(OWN_DIR)/case_$(CASE).log; exit 1; }
	@grep -v -E '^(\[INFO|read |generated-by)' $(OWN_DIR)/case_$(CASE).log
	@mv $(OWN_CASE_DEF).case $(OWN_CASE_DEF)
