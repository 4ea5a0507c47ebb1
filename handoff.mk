HANDOFF = $(RUN)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = $(basename $(notdir $(MODE_SDCS)))
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
  $(HANDOFF)/$(TOP)_scan_chains.txt
FINAL_DB = $(RUN)/6_final.odb

# A view is written in a session of its own, and a failed session leaves no file behind:
# $(call view_session,SCRIPT,LOG,SETTINGS)
define view_session
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF)
	env $(FLOW_ENV) VIEW_DB=$(abspath $(FINAL_DB)) $(3) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { rm -f $@; tail -20 $(2); exit 1; }
endef

.PHONY: views handoff signoff signoff-run equivalence-final

# side output of the stitch stage
$(RUN)/scan_chains.txt: $(RUN)/6_1_reorder.odb ;

$(HANDOFF)/$(TOP).gds: $(RUN)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(FINAL_DB) flow/abstract.tcl flow/settings.tcl
	$(call view_session,flow/abstract.tcl,$(RUN)/abstract.log,VIEW_LEF=$(abspath $@))

# fill, decaps and taps have no timing view and stay in the layout alone
$(HANDOFF)/$(TOP).v: $(FINAL_DB) flow/netlist.tcl flow/load.tcl flow/settings.tcl
	$(call view_session,flow/netlist.tcl,$(RUN)/final_netlist.log,FLOW_STAGE_DB=$(abspath $<) FLOW_STAGE_NETLIST=$(abspath $@))

$(HANDOFF)/$(TOP)_%.spef: $(FINAL_DB) flow/parasitics.tcl flow/settings.tcl
	$(call view_session,flow/parasitics.tcl,$(RUN)/parasitics_$*.log,VIEW_CORNER=$* VIEW_SPEF=$(abspath $@))

# One corner a session, since with several corners loaded a view takes delays of the others.
$(HANDOFF)/$(TOP)_%.lib: $(FINAL_DB) $(HANDOFF)/$(TOP)_%.spef flow/views.tcl flow/settings.tcl $(SDC)
	$(call view_session,flow/views.tcl,$(RUN)/views_$*.log,VIEW_CORNER=$* VIEW_SPEF=$(abspath $(word 2,$^)) \
	  VIEW_SDC=$(abspath $(SDC)) VIEW_WORK=$(abspath $(RUN)) VIEW_LIB=$(abspath $@))

$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP)_scan_chains.txt: $(RUN)/scan_chains.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_FILES)
views: handoff

# Every step runs, even after one has failed, and the run fails if any did. Each step is a make of
# its own, so that make -n lists the steps' commands without running the sign-off.
SIGNOFF_OUT = build/signoff/$(TOP)
SIGNOFF_STEPS = synth gds handoff equivalence-final signoff-run own-checks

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
	for result in $$results; do echo "$$result" | awk -F: '{ printf "  %-12s %s\n", $$1, $$2 }'; done; \
	test ! -f $(SIGNOFF_OUT).log || echo "  verdict      $$(tail -1 $(SIGNOFF_OUT).log)"; \
	exit $$status

# the hand-off netlist proved equal to the RTL
equivalence-final: $(HANDOFF)/$(TOP).v
	$(MAKE) equivalence EQ_NETLIST=$< EQ_DIR=build/eq_final

# Only SIGNOFF PASS passes: an open item is still work to do. SIGNOFF_FLAGS=--record renews the
# figures of runs/signoff.csv.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(TOP).toml -D layout=$(RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'
