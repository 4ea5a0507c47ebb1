# Release 1.5: the requantizer clips symmetrically. The change is a metal-only ECO on release 1.4's routed
# layout, which the flow above rebuilds unchanged, with patched copies of the RTL and testbench in the build
# folder.
ECO_START ?= build/flow/main
ECO_SOURCE = build/eco/src
ECO_SYNTH_DIR = build/eco/synth
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(TOP)_eco
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# files of release 1.4's layout that the ECO leaves as they are, linked into its folder for the hand-off
# figures and the own checks
ECO_START_FILES = 2_1_spares.odb 3_scan.def 4_stitch.def 5_place.def 6_1_cts.odb 6_1_reorder.odb 6_2_groute.odb \
  6_3_route.odb 6_3_skew.odb 6_4_shift.odb 6_5_finish.odb 6_6_eco.odb hold_cells_shift.txt hold_cells_reorder.txt \
  scan_chains_stitch.txt spare_cells_placed.txt

.PHONY: eco-source eco-synth eco-layout eco-gds eco-equivalence eco-signoff-run eco-handoff eco-read-back \
  eco-own-checks eco-scan-chains eco-layer-diff check-layer-diff check-scan-pins eco-cone-timing

# The copies are made again when a patch or a patched file changes.
$(ECO_SOURCE)/patched.stamp: eco/rtl.patch eco/tb.patch $(RTL_FILES) $(ECO_BENCH_FILES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < eco/rtl.patch
	patch -p1 -d $(ECO_SOURCE) < eco/tb.patch
	touch $@

eco-source: $(ECO_SOURCE)/patched.stamp

eco-synth: eco-source
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The ECO runs again when the content of the start layout or the scripts change.
ECO_INPUTS = $(ECO_START)/6_final.odb eco/eco.tcl flow/settings.tcl flow/load.tcl flow/load_corners.tcl $(PNR_HOOKS) \
  constraints/func.sdc
$(ECO_RUN)/eco.stamp: $(ECO_START)/6_final.odb FORCE
	@mkdir -p $(ECO_RUN)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_RUN)/6_final.odb: $(ECO_RUN)/eco.stamp
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	env $(FLOW_ENV) FLOW_RESULTS=$(abspath $(ECO_RUN)) ECO_START_DB=$(abspath $(ECO_START))/6_final.odb \
	  ECO_SDC=$(abspath constraints/func.sdc) \
	  $(PNR) -threads $(THREADS) -exit eco/eco.tcl > $(ECO_RUN)/eco.log 2>&1 || { tail -20 $(ECO_RUN)/eco.log; exit 1; }
	cd $(ECO_RUN) && for file in $(ECO_START_FILES); do ln -sfn $$(realpath --relative-to=. $(abspath $(ECO_START))/$$file) $$file; done
	cp $(ECO_START)/scan_chains.txt $(ECO_RUN)/scan_chains.txt
	grep -v '^  ' $(ECO_RUN)/eco.rpt

$(ECO_RUN)/spares_used.txt $(ECO_RUN)/scan_chains.txt $(ECO_RUN)/6_final.def: $(ECO_RUN)/6_final.odb ;

eco-layout: $(ECO_RUN)/6_final.odb

eco-gds: eco-layout
	$(MAKE) RUN=$(ECO_RUN) gds

# No register is added or used, so the chain order file is release 1.4's, and every scan input, scan
# enable, clock and output pin of a scan flop or lockup latch is on a net of the same name and pins.
eco-scan-chains: eco-layout
	cmp $(ECO_START)/scan_chains.txt $(ECO_RUN)/scan_chains.txt
	python3 scripts/scan_pins_diff.py $(ECO_START)/6_final.def $(ECO_RUN)/6_final.def

# the bad input: a layout whose scan input of one flop is moved to another net
check-scan-pins: $(ECO_START)/6_final.def
	@mkdir -p build/eco/check
	python3 tests/cases/swap_scan_input.py $(ECO_START)/6_final.def build/eco/check/swapped_scan_input.def
	! python3 scripts/scan_pins_diff.py $(ECO_START)/6_final.def build/eco/check/swapped_scan_input.def \
	  > build/eco/check/scan_pins.log 2>&1
	cat build/eco/check/scan_pins.log
	grep -q '^scan_pins_diff: .* [1-9][0-9]* differ, FAIL$$' build/eco/check/scan_pins.log && grep -c '/SI on ' build/eco/check/scan_pins.log
	@echo "check-scan-pins: the swapped scan input was found"

# Layers whose shapes changed between the release 1.4 and 1.5 GDS; the layers from V5 up must not.
# the GDS layers from V5 up; the technology LEF's Pad layer has no layer in the GDS map
ECO_FROZEN_LAYERS = V5* M6* V6* M7* V7* M8* V8* M9* V9*
eco-layer-diff: eco-gds
	$(call layer_diff,$(ECO_START)/6_final.gds,$(ECO_RUN)/6_final.gds,$(ECO_RUN)/changed_layers.tsv,$(ECO_FROZEN_LAYERS),$(ECO_RUN)/layer_diff.log) \
	  || { tail -20 $(ECO_RUN)/layer_diff.log; exit 1; }
	grep '^gds_layer_diff' $(ECO_RUN)/layer_diff.log

# The bad inputs: an M6 rectangle added to a copy of the start GDS must fail the compare, and an M2 shape
# moved must pass it and be listed, so that a compare that always fails is caught too.
ECO_CHECK = build/eco/check
layer_diff = klayout -zz -r scripts/gds_layer_diff.py -rd before=$(1) -rd after=$(2) -rd top_name=$(TOP) \
  -rd out_file=$(3) -rd expect_unchanged="$(4)" > $(5) 2>&1
check-layer-diff: $(ECO_START)/6_final.gds
	@mkdir -p $(ECO_CHECK)
	klayout -zz -r tests/cases/damage_layer.py -rd gds_file=$< -rd out_file=$(ECO_CHECK)/damage_m6.gds -rd layer=60/0
	klayout -zz -r tests/cases/damage_layer.py -rd gds_file=$< -rd out_file=$(ECO_CHECK)/damage_m2.gds -rd layer=20/0 \
	  -rd action=move
	@if $(call layer_diff,$<,$(ECO_CHECK)/damage_m6.gds,$(ECO_CHECK)/damage_m6.tsv,$(ECO_FROZEN_LAYERS),$(ECO_CHECK)/damage_m6.log); then \
	  echo "check-layer-diff: FAIL an added M6 rectangle passed"; exit 1; fi
	@grep '^gds_layer_diff: FAIL .*M6' $(ECO_CHECK)/damage_m6.log \
	  || { tail -5 $(ECO_CHECK)/damage_m6.log; echo "check-layer-diff: FAIL the M6 case failed for another reason"; exit 1; }
	@$(call layer_diff,$<,$(ECO_CHECK)/damage_m2.gds,$(ECO_CHECK)/damage_m2.tsv,$(ECO_FROZEN_LAYERS),$(ECO_CHECK)/damage_m2.log) \
	  || { tail -5 $(ECO_CHECK)/damage_m2.log; echo "check-layer-diff: FAIL a moved M2 shape failed"; exit 1; }
	@grep '^gds_layer_diff: .* 1 changed: M2$$' $(ECO_CHECK)/damage_m2.log \
	  || { tail -5 $(ECO_CHECK)/damage_m2.log; echo "check-layer-diff: FAIL the moved M2 shape was not found"; exit 1; }
	@echo "check-layer-diff: passed"

ECO_SETTINGS = RUN=$(ECO_RUN) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FIGURES_RUN=$(FIGURES_RUN)_eco \
  HOLD_STAGES="$(HOLD_STAGES)" OWN_SPARES_USED=$(ECO_RUN)/spares_used.txt

eco-equivalence: eco-layout
	$(MAKE) $(ECO_SETTINGS) $(ECO_RUN)/handoff/$(TOP).v
	$(MAKE) equivalence EQ_NETLIST=$(ECO_RUN)/handoff/$(TOP).v EQ_DIR=build/eco/eq_final SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"

eco-signoff-run:
	$(MAKE) $(ECO_SETTINGS) signoff-run

eco-handoff:
	$(MAKE) $(ECO_SETTINGS) handoff $(ECO_RUN)/handoff/$(TOP)_changed_layers.tsv

$(ECO_RUN)/handoff/$(TOP)_changed_layers.tsv: $(ECO_RUN)/changed_layers.tsv
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_RUN)/changed_layers.tsv:
	$(MAKE) eco-layer-diff

eco-read-back:
	$(MAKE) $(ECO_SETTINGS) read-back

eco-own-checks:
	$(MAKE) own-checks OWN_RUN=$(ECO_RUN) OWN_DIR=build/eco/own OWN_DESIGN=$(ECO_DESIGN) \
	  OWN_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SIGNOFF_LAYOUT=$(ECO_SIGNOFF_OUT)/layout/final.def \
	  SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics OWN_SPARES_USED=$(ECO_RUN)/spares_used.txt

# setup and hold of the changed cone at each corner, on the ECO sign-off's extraction, beside release 1.4's
# on its own
ECO_START_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
eco-cone-timing:
	@mkdir -p build/eco/cone
	@status=0; for release in start:$(ECO_START):$(ECO_START_SIGNOFF_OUT) eco:$(ECO_RUN):$(ECO_SIGNOFF_OUT); do \
	  name=$$(echo $$release | cut -d: -f1); run=$$(echo $$release | cut -d: -f2); out=$$(echo $$release | cut -d: -f3); \
	  for corner in SS TT FF; do \
	    env VIEW_CORNER=$$corner CONE_DB=$$(realpath $$run)/6_final.odb CONE_SPEF=$$(realpath $$out)/parasitics/$$corner.spef \
	      CONE_SDC=$(abspath constraints/func.sdc) CONE_TABLE=$(abspath build/eco/cone)/$${name}_$$corner.tsv \
	      $(PNR) -threads $(THREADS) -exit scripts/eco_cone_timing.tcl > build/eco/cone/$${name}_$$corner.log 2>&1 \
	      || { tail -5 build/eco/cone/$${name}_$$corner.log; status=1; }; \
	  done; \
	done; \
	for corner in SS TT FF; do paste build/eco/cone/start_$$corner.tsv build/eco/cone/eco_$$corner.tsv | cut -f1,2,3,4,7,8; done \
	  | awk 'NR == 1 || $$1 != "corner"' | tee build/eco/cone/cone.tsv; exit $$status
