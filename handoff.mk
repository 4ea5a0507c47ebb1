HANDOFF = $(RUN)/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = $(basename $(notdir $(MODE_SDCS)))
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEW_FILES = $(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(TOP)_$(view).sdc $(HANDOFF)/$(TOP)_$(view).lib) \
  $(HANDOFF)/$(TOP)_scan_chains.txt $(HANDOFF)/$(TOP)_spare_cells.tsv
HANDOFF_FILES = $(HANDOFF_VIEW_FILES) $(HANDOFF)/$(TOP)_figures.rst
FINAL_DB = $(RUN)/6_final.odb

# the committed constraints of a mode: $(call mode_sdc,MODE)
mode_sdc = $(filter %/$(1).sdc,$(MODE_SDCS))

# A view is written in a session of its own, and a failed session leaves no file behind:
# $(call view_session,SCRIPT,LOG,SETTINGS)
define view_session
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	env $(FLOW_ENV) VIEW_DB=$(abspath $(FINAL_DB)) $(3) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { rm -f $@; tail -20 $(2); exit 1; }
endef

.PHONY: views handoff handoff-views handoff-figures read-back signoff signoff-run signoff-run-1250 own-checks-1250 \
  equivalence-final pin-table

# side outputs of the spare, clock tree and scan order stages
$(RUN)/spare_cells_placed.txt: $(RUN)/2_1_spares.odb ;
$(RUN)/scan_chains.txt: $(RUN)/6_1_reorder.odb ;
$(RUN)/hold_cells_shift.txt $(RUN)/hold_cells_reorder.txt: $(RUN)/6_1_reorder.odb ;

$(HANDOFF)/$(TOP).odb: $(FINAL_DB)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(RUN)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(FINAL_DB) flow/abstract.tcl flow/settings.tcl
	$(call view_session,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log,VIEW_LEF=$(abspath $@))

# fill, decaps and taps have no timing view and stay in the layout alone
$(HANDOFF)/$(TOP).v: $(FINAL_DB) flow/netlist.tcl flow/load.tcl flow/settings.tcl
	$(call view_session,flow/netlist.tcl,$(HANDOFF_WORK)/netlist.log,FLOW_STAGE_DB=$(abspath $<) FLOW_STAGE_NETLIST=$(abspath $@))

# The parasitics handed over are the sign-off's extraction of this layout, so that views, figures and
# sign-off agree. They come from the last sign-off run where it read this layout's DEF, and else from
# a run of the sign-off's extraction alone.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT ?= build/signoff/$(TOP)
PARASITICS_OUT ?= $(SIGNOFF_OUT).parasitics
same_layout = python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  sys.exit(report.get("inputs", {}).get(sys.argv[2]) != digest)' $(1)/report.json $(RUN)/6_final.def 2>/dev/null

$(HANDOFF)/$(TOP)_%.spef: $(FINAL_DB)
	@mkdir -p $(HANDOFF)
	@if $(call same_layout,$(SIGNOFF_OUT)) && test -f $(SIGNOFF_OUT)/parasitics/$*.spef; then \
	  source=$(SIGNOFF_OUT); \
	else \
	  source=$(PARASITICS_OUT); \
	  if ! { $(call same_layout,$(PARASITICS_OUT)) && test -f $(PARASITICS_OUT)/parasitics/$*.spef; }; then \
	    echo "extraction of $(RUN) by the sign-off"; \
	    signoff run $(SIGNOFF_CONFIG) -D layout=$(RUN) --only parasitics --out $(PARASITICS_OUT) \
	      > $(PARASITICS_OUT).log 2>&1 || { tail -5 $(PARASITICS_OUT).log; exit 1; }; \
	  fi; \
	fi; \
	echo "cp $$source/parasitics/$*.spef $@"; cp $$source/parasitics/$*.spef $@

# Each mode and corner has its own constraints, with the port budgets counted from the clock's
# arrival at that corner as numbers, and its own Liberty view written from them.
# $(call view_rules,MODE,CORNER)
define view_rules
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(FINAL_DB) $(HANDOFF)/$(TOP)_$(2).spef $(call mode_sdc,$(1)) flow/handoff_sdc.tcl \
  flow/load_corner.tcl flow/settings.tcl
	$$(call view_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2).log,VIEW_CORNER=$(2) \
	  VIEW_SPEF=$$(abspath $(HANDOFF)/$(TOP)_$(2).spef) VIEW_MODE_SDC=$$(abspath $(call mode_sdc,$(1))) VIEW_OUT_SDC=$$(abspath $$@))
	grep '^reference' $(HANDOFF_WORK)/sdc_$(1)_$(2).log

$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(FINAL_DB) $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/$(TOP)_$(1)_$(2).sdc flow/views.tcl \
  flow/load_corner.tcl flow/settings.tcl
	$$(call view_session,flow/views.tcl,$(HANDOFF_WORK)/views_$(1)_$(2).log,VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_SPEF=$$(abspath $(HANDOFF)/$(TOP)_$(2).spef) VIEW_SDC=$$(abspath $(HANDOFF)/$(TOP)_$(1)_$(2).sdc) \
	  VIEW_WORK=$$(abspath $(HANDOFF_WORK)) VIEW_LIB=$$(abspath $$@))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

$(HANDOFF)/$(TOP)_scan_chains.txt: $(RUN)/scan_chains.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

# The spare cells of the final database, each checked against its place, cell and ties from the spare
# stage: a spare that moved, changed or lost its ties leaves no list.
$(HANDOFF)/$(TOP)_spare_cells.tsv: $(FINAL_DB) $(RUN)/spare_cells_placed.txt scripts/spare_cells.tcl scripts/read_layout.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	env OWN_DEF=$(abspath $(FINAL_DB)) OWN_SPARES=$(abspath $(RUN)/spare_cells_placed.txt) SPARE_LIST=$(abspath $@) \
	  OWN_SPARES_USED=$(if $(OWN_SPARES_USED),$(abspath $(OWN_SPARES_USED))) \
	  $(PNR) -no_init -threads $(THREADS) -exit scripts/spare_cells.tcl > $(HANDOFF_WORK)/spare_cells.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/spare_cells.log; exit 1; }
	grep '^spare_cells' $(HANDOFF_WORK)/spare_cells.log

# Timing figures come from the sign-off's extraction of this layout, one mode and corner a session,
# under the committed constraints.
figures_spef = $(HANDOFF)/$(TOP)_$(1).spef
FIGURES_RUN ?= $(notdir $(RUN))
HOLD_STAGES = 6_1_cts 6_1_reorder 6_2_groute 6_3_route 6_3_skew 6_4_shift 6_5_finish 6_6_eco 6_final

# $(call figure_rules,MODE,CORNER)
define figure_rules
$(HANDOFF_WORK)/timing_$(1)_$(2).tsv: $(FINAL_DB) $(call figures_spef,$(2)) $(call mode_sdc,$(1)) scripts/handoff_timing.tcl \
  flow/load_corner.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	env VIEW_CORNER=$(2) FIGURES_MODE=$(1) FIGURES_DB=$(abspath $(FINAL_DB)) FIGURES_SPEF=$(abspath $(call figures_spef,$(2))) \
	  FIGURES_SDC=$(abspath $(call mode_sdc,$(1))) FIGURES_TABLE=$$(abspath $$@) \
	  $(PNR) -threads $(THREADS) -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call figure_rules,$(mode),$(corner)))))

$(HANDOFF_WORK)/cells_%.tsv: $(RUN)/%.odb scripts/handoff_cells.tcl scripts/read_layout.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	env CELLS_DB=$(abspath $<) CELLS_TABLE=$(abspath $@) $(PNR) -threads $(THREADS) -exit scripts/handoff_cells.tcl \
	  > $(HANDOFF_WORK)/cells_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/cells_$*.log; exit 1; }

$(HANDOFF)/$(TOP)_figures.rst: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/timing_$(view).tsv) \
  $(foreach stage,$(HOLD_STAGES),$(HANDOFF_WORK)/cells_$(stage).tsv) $(RUN)/hold_cells_shift.txt $(RUN)/hold_cells_reorder.txt \
  scripts/handoff_table.tcl
	@mkdir -p $(HANDOFF)
	tclsh scripts/handoff_table.tcl $@ $(FIGURES_RUN) $(HOLD_SHARE_LIMIT_PCT) $(RUN) $(HANDOFF_WORK) \
	  "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" "$(HOLD_STAGES)" || { rm -f $@; exit 1; }

handoff-views: $(HANDOFF_VIEW_FILES)
handoff-figures: $(HANDOFF)/$(TOP)_figures.rst
handoff: $(HANDOFF_FILES)
views: handoff

# The hand-off views are read back as a chip team reads them, each in a session of its own: the LEF
# and GDS against the routed database, and at each mode and corner the netlist with its parasitics
# under the mode's own and the hand-off constraints, and the Liberty view in a wrapper under the
# hand-off constraints. The views are read as they stand in READ_BACK_VIEWS and never made here.
# Every read runs, and the target fails if any found a fault.
READ_BACK_VIEWS ?= $(HANDOFF)
READ_BACK ?= $(HANDOFF)_read_back
# The constraints put a BUFx4 on each clock port, and its delay into the Liberty view's lumped pin load
# is up to 6.7 ps longer than into the routed clock net: the Liberty view is held to 7 ps.
READ_BACK_TOLERANCE_PS ?= 7
read_back_session = env FLOW_TOP=$(TOP) $(1) $(PNR) -threads $(THREADS) -exit $(2) > $(3) 2>&1

# $(call read_back_view,MODE,CORNER): the reads of one view and their comparison, as shell commands
read_back_view = \
  for read in reference:netlist:$(abspath $(call mode_sdc,$(1))) handoff:netlist:$(abspath $(READ_BACK_VIEWS)/$(TOP)_$(1)_$(2).sdc) \
              model:model:$(abspath $(READ_BACK_VIEWS)/$(TOP)_$(1)_$(2).sdc); do \
    name=$$(echo $$read | cut -d: -f1); log=$(READ_BACK)/$${name}_$(1)_$(2).log; \
    $(call read_back_session,VIEW_CORNER=$(2) READ_BACK_VIEW=$$(echo $$read | cut -d: -f2) READ_BACK_SDC=$$(echo $$read | cut -d: -f3) \
      READ_BACK_NETLIST=$(abspath $(READ_BACK_VIEWS)/$(TOP).v) READ_BACK_SPEF=$(abspath $(READ_BACK_VIEWS)/$(TOP)_$(2).spef) \
      READ_BACK_LEF=$(abspath $(READ_BACK_VIEWS)/$(TOP).lef) READ_BACK_LIB=$(abspath $(READ_BACK_VIEWS)/$(TOP)_$(1)_$(2).lib) \
      READ_BACK_WORK=$(abspath $(READ_BACK)) READ_BACK_TABLE=$(abspath $(READ_BACK))/$${name}_$(1)_$(2).tsv, \
      scripts/read_back_timing.tcl,$$log) \
      || { grep -h '^read_back' $$log || tail -5 $$log; status=1; }; \
  done; \
  grep -h '^annotation' $(READ_BACK)/handoff_$(1)_$(2).log; \
  tclsh scripts/read_back_compare.tcl "$(1) $(2)" $(READ_BACK)/reference_$(1)_$(2).tsv $(READ_BACK)/handoff_$(1)_$(2).tsv \
    $(READ_BACK)/model_$(1)_$(2).tsv $(READ_BACK_VIEWS)/$(TOP)_$(1)_$(2).sdc $(READ_BACK_TOLERANCE_PS) || status=1;

read-back:
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(READ_BACK)
	@status=0; \
	$(call read_back_session,READ_BACK_DB=$(abspath $(FINAL_DB)) READ_BACK_LEF=$(abspath $(READ_BACK_VIEWS)/$(TOP).lef) \
	  READ_BACK_PINS=$(abspath $(READ_BACK)/layout_pins.tsv),scripts/read_back_layout.tcl,$(READ_BACK)/layout.log) \
	  || status=1; \
	grep -h '^read_back' $(READ_BACK)/layout.log || { tail -5 $(READ_BACK)/layout.log; status=1; }; \
	klayout -zz -r scripts/read_back_gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd gds_file=$(READ_BACK_VIEWS)/$(TOP).gds -rd pins_file=$(READ_BACK)/layout_pins.tsv -rd top_name=$(TOP) \
	  > $(READ_BACK)/gds.log 2>&1 || status=1; \
	grep -h '^read_back' $(READ_BACK)/gds.log || { tail -5 $(READ_BACK)/gds.log; status=1; }; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call read_back_view,$(mode),$(corner)))) \
	echo; test $$status -eq 0 && echo "read-back: passed" || { echo "read-back: FAILED"; exit 1; }

# Every step runs, even after one has failed, and the run fails if any did. Each step is a make of
# its own, so that make -n lists the steps' commands without running the sign-off. The hand-off's
# figures come from the sign-off's extraction, so the hand-off follows the sign-off run. The one layout
# is signed off and checked under each speed grade's configuration.
SIGNOFF_STEPS = synth gds equivalence-final signoff-run signoff-run-1250 handoff read-back own-checks own-checks-1250

signoff:
	@status=0; results=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    results="$$results $$step:passed"; \
	  else \
	    results="$$results $$step:FAILED"; status=1; \
	  fi; \
	done; \
	echo; echo "signoff summary"; \
	for result in $$results; do echo "$$result" | awk -F: '{ printf "  %-16s %s\n", $$1, $$2 }'; done; \
	for log in $(SIGNOFF_OUT).log $(SIGNOFF_OUT_1250).log; do \
	  test -f $$log && echo "  verdict          $$(tail -1 $$log)" || { echo "  verdict          none in $$log"; status=1; }; \
	done; \
	exit $$status

# the hand-off netlist proved equal to the RTL
equivalence-final: $(HANDOFF)/$(TOP).v
	$(MAKE) equivalence EQ_NETLIST=$< EQ_DIR=build/eq_final

# Only SIGNOFF PASS passes: an open item is still work to do. SIGNOFF_FLAGS=--record renews the
# figures of runs/signoff.csv.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -D layout=$(RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

# the 1.25 GHz grade, on the same layout
SIGNOFF_CONFIG_1250 ?= signoff/$(TOP)_1250.toml
SIGNOFF_OUT_1250 ?= build/signoff/$(TOP)_1250
signoff-run-1250:
	@mkdir -p $(dir $(SIGNOFF_OUT_1250))
	signoff run $(SIGNOFF_CONFIG_1250) -D layout=$(RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1250) 2>&1 | tee $(SIGNOFF_OUT_1250).log
	@tail -1 $(SIGNOFF_OUT_1250).log | grep -q '^SIGNOFF PASS'

# the own checks under the 1.25 GHz grade's constraints, design file and sign-off extraction
own-checks-1250:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks OWN_DIR=build/own_1250 \
	  OWN_SDC=constraints/func_1250.sdc OWN_DESIGN=design_1250.json \
	  SIGNOFF_LAYOUT=$(SIGNOFF_OUT_1250)/layout/final.def SIGNOFF_PARASITICS=$(SIGNOFF_OUT_1250)/parasitics

# the pin table of the integration notes, from the routed layout
pin-table:
	@env PIN_DEF=$(RUN)/6_final.def $(PNR) -no_init -threads 2 -exit scripts/pin_table.tcl | sed -n '/^=====/,$$p'
