# Release 1.3: the requantizer rounds half to even. The change is an ECO on release 1.2's routed layout,
# which the flow above rebuilds unchanged, with patched copies of the RTL and testbench in the build folder.
ECO_START ?= build/flow/main
ECO_SOURCE = build/eco/src
ECO_SYNTH_DIR = build/eco/synth
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(TOP)_eco
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# files of release 1.2's layout that the ECO leaves as they are, linked into its folder for the hand-off
# figures and the own checks
ECO_START_FILES = 3_scan.def 4_stitch.def 5_place.def 6_1_cts.odb 6_1_reorder.odb 6_2_groute.odb 6_3_route.odb \
  6_4_shift.odb 6_5_finish.odb 6_6_eco.odb hold_cells_shift.txt hold_cells_reorder.txt scan_chains_stitch.txt

.PHONY: eco-source eco-synth eco-layout eco-gds eco-equivalence eco-signoff-run eco-handoff eco-read-back \
  eco-own-checks eco-signoff eco-scan-chains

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

# The ECO runs again when the content of the start layout, its chain order or the scripts change.
ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/scan_chains.txt eco/eco.tcl flow/settings.tcl flow/load.tcl \
  flow/load_corners.tcl flow/reports.tcl $(PNR_HOOKS) constraints/func.sdc
$(ECO_RUN)/eco.stamp: $(ECO_START)/6_final.odb FORCE
	@mkdir -p $(ECO_RUN)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_RUN)/6_final.odb: $(ECO_RUN)/eco.stamp
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	env $(FLOW_ENV) FLOW_RESULTS=$(abspath $(ECO_RUN)) ECO_START_DB=$(abspath $(ECO_START))/6_final.odb \
	  ECO_START_CHAINS=$(abspath $(ECO_START))/scan_chains.txt ECO_SDC=$(abspath constraints/func.sdc) \
	  $(PNR) -threads $(THREADS) -exit eco/eco.tcl > $(ECO_RUN)/eco.log 2>&1 || { tail -20 $(ECO_RUN)/eco.log; exit 1; }
	cd $(ECO_RUN) && for file in $(ECO_START_FILES); do ln -sfn $$(realpath --relative-to=. $(abspath $(ECO_START))/$$file) $$file; done
	grep -v '^  ' $(ECO_RUN)/eco.rpt

eco-layout: $(ECO_RUN)/6_final.odb

eco-gds: eco-layout
	$(MAKE) RUN=$(ECO_RUN) gds

# The chains are release 1.2's but for the new register and the length of its chain.
ECO_CHAINS_START ?= $(ECO_START)/scan_chains.txt
eco-scan-chains: eco-layout
	diff $(ECO_CHAINS_START) $(ECO_RUN)/scan_chains.txt > $(ECO_RUN)/scan_chains.diff; test $$? -le 1
	cat $(ECO_RUN)/scan_chains.diff
	test $$(grep -c '^[<>]' $(ECO_RUN)/scan_chains.diff) -eq 3
	grep -q '^>   flop u_fir.u_requantizer.low_byte_zero[$$]_DFF_P_ core_clk$$' $(ECO_RUN)/scan_chains.diff
	grep -q '^> chain [0-9]* scan_in.* flops [0-9]*$$' $(ECO_RUN)/scan_chains.diff
	@echo "eco-scan-chains: one register added"

ECO_SETTINGS = RUN=$(ECO_RUN) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FIGURES_RUN=$(FIGURES_RUN)_eco \
  HOLD_STAGES="$(HOLD_STAGES)"

eco-equivalence: eco-layout
	$(MAKE) $(ECO_SETTINGS) $(ECO_RUN)/handoff/$(TOP).v
	$(MAKE) equivalence EQ_NETLIST=$(ECO_RUN)/handoff/$(TOP).v EQ_DIR=build/eco/eq_final SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"

eco-signoff-run:
	$(MAKE) $(ECO_SETTINGS) signoff-run

eco-handoff:
	$(MAKE) $(ECO_SETTINGS) handoff

eco-read-back:
	$(MAKE) $(ECO_SETTINGS) read-back

eco-own-checks:
	$(MAKE) own-checks OWN_RUN=$(ECO_RUN) OWN_DIR=build/eco/own OWN_DESIGN=$(ECO_DESIGN) \
	  OWN_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SIGNOFF_LAYOUT=$(ECO_SIGNOFF_OUT)/layout/final.def \
	  SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics
