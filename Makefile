include tools/tools.mk

# make alone builds the layout and every hand-off view
.DEFAULT_GOAL := handoff

NETLIST ?= $(SYNTH_NETLIST)
# The layout is closed at the 1.25 GHz grade; its constraints cover the 1.125 GHz grade too, whose own
# constraints (func.sdc, shift.sdc) the sign-off of that grade reads.
SDC ?= constraints/func_1250.sdc
SHIFT_SDC ?= constraints/shift_1250.sdc
MODE_SDCS ?= $(wildcard constraints/*.sdc)
RUN ?= build/flow/main
THREADS ?= 4
FLOW_ENV = FLOW_TOP=$(TOP) FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(SDC)) FLOW_RESULTS=$(abspath $(RUN)) \
  FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) FLOW_HOOKS=$(abspath $(PNR_HOOKS))
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(PNR_HOOKS)
TIMING_COMMON = flow/settings.tcl flow/load_corners.tcl flow/repair_procs.tcl flow/reports.tcl $(PNR_HOOKS) $(SDC)

# A stage runs again only when the content of its inputs changes: each stamp holds a hash of the
# inputs and of the stamp before it, and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(RUN)
	@cat $(2) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

define stage
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	env $(FLOW_ENV) $(3) $(PNR) -threads $(THREADS) -exit $(1) > $(RUN)/$(2).log 2>&1 || { tail -20 $(RUN)/$(2).log; exit 1; }
endef

.PHONY: floorplan pdn spares scan stitch place cts reorder groute route skew shift-hold finish eco gds image route-image readme-image ci-flow early check-floorplan clean-flow FORCE

$(RUN)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macro_tracks.tcl)
$(RUN)/pdn.stamp: $(RUN)/floorplan.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/pdn.tcl)
$(RUN)/spares.stamp: $(RUN)/pdn.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/spares.tcl)
$(RUN)/scan.stamp: $(RUN)/spares.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_swap.tcl)
$(RUN)/stitch.stamp: $(RUN)/scan.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_stitch.tcl)
$(RUN)/place.stamp: $(RUN)/stitch.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/place.tcl $(SDC))
$(RUN)/cts.stamp: $(RUN)/place.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) flow/cts.tcl)
$(RUN)/reorder.stamp: $(RUN)/cts.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) $(SHIFT_SDC) flow/scan_reorder.tcl)
$(RUN)/groute.stamp: $(RUN)/reorder.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) flow/global_route.tcl)
$(RUN)/route.stamp: $(RUN)/groute.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) flow/route.tcl)
$(RUN)/skew.stamp: $(RUN)/route.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) flow/crossing_skew.tcl)
$(RUN)/shift.stamp: $(RUN)/skew.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) $(SHIFT_SDC) flow/shift_hold.tcl)
$(RUN)/finish.stamp: $(RUN)/shift.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) flow/finish.tcl)
$(RUN)/eco.stamp: $(RUN)/finish.stamp FORCE
	$(call stamp,$@,$< $(TIMING_COMMON) $(SHIFT_SDC) flow/eco.tcl flow/load_scenes.tcl flow/repair_procs.tcl)

$(RUN)/1_floorplan.odb: $(RUN)/floorplan.stamp
	$(call stage,flow/floorplan.tcl,1_floorplan)
$(RUN)/2_pdn.odb: $(RUN)/pdn.stamp $(RUN)/1_floorplan.odb
	$(call stage,flow/pdn.tcl,2_pdn)
$(RUN)/2_1_spares.odb: $(RUN)/spares.stamp $(RUN)/2_pdn.odb
	$(call stage,flow/spares.tcl,2_1_spares)
$(RUN)/3_scan.odb: $(RUN)/scan.stamp $(RUN)/2_1_spares.odb
	$(call stage,flow/scan_swap.tcl,3_scan)
$(RUN)/4_stitch.odb: $(RUN)/stitch.stamp $(RUN)/3_scan.odb
	$(call stage,flow/scan_stitch.tcl,4_stitch)
$(RUN)/5_place.odb: $(RUN)/place.stamp $(RUN)/4_stitch.odb
	$(call stage,flow/place.tcl,5_place)

$(RUN)/6_1_cts.odb: $(RUN)/cts.stamp $(RUN)/5_place.odb
	$(call stage,flow/cts.tcl,6_1_cts)

$(RUN)/6_1_reorder.odb: $(RUN)/reorder.stamp $(RUN)/6_1_cts.odb
	$(call stage,flow/scan_reorder.tcl,6_1_reorder)
$(RUN)/6_2_groute.odb: $(RUN)/groute.stamp $(RUN)/6_1_reorder.odb
	$(call stage,flow/global_route.tcl,6_2_groute)
$(RUN)/6_3_route.odb: $(RUN)/route.stamp $(RUN)/6_2_groute.odb
	$(call stage,flow/route.tcl,6_3_route)
$(RUN)/6_3_skew.odb: $(RUN)/skew.stamp $(RUN)/6_3_route.odb
	$(call stage,flow/crossing_skew.tcl,6_3_skew)
$(RUN)/6_4_shift.odb: $(RUN)/shift.stamp $(RUN)/6_3_skew.odb
	$(call stage,flow/shift_hold.tcl,6_4_shift)
$(RUN)/6_5_finish.odb: $(RUN)/finish.stamp $(RUN)/6_4_shift.odb
	$(call stage,flow/finish.tcl,6_5_finish)

# The last stage repairs hold on the sign-off's extraction of the finished layout at FF, which the
# sign-off writes from a folder that holds that layout as its final DEF.
ECO_INPUT = $(RUN)/eco_input
ECO_EXTRACTION = $(RUN)/eco_extraction
$(ECO_EXTRACTION)/parasitics/FF.spef: $(RUN)/finish.stamp $(RUN)/6_5_finish.odb
	rm -rf $(ECO_INPUT) && mkdir -p $(ECO_INPUT)
	cp $(RUN)/6_5_finish.def $(ECO_INPUT)/6_final.def
	signoff run signoff/$(TOP).toml -D layout=$(ECO_INPUT) --only parasitics --out $(ECO_EXTRACTION) \
	  > $(RUN)/eco_extraction.log 2>&1 || { tail -5 $(RUN)/eco_extraction.log; exit 1; }
	test -f $@

ECO_ENV = FLOW_CORNERS="SS FF" FLOW_SPEF_DIR=$(abspath $(ECO_EXTRACTION))/parasitics FLOW_ECO_SDC=$(abspath $(SDC)) \
  FLOW_ECO_SHIFT_SDC=$(abspath $(SHIFT_SDC))
$(RUN)/6_6_eco.odb: $(RUN)/eco.stamp $(RUN)/6_5_finish.odb $(ECO_EXTRACTION)/parasitics/FF.spef
	$(call stage,flow/eco.tcl,6_6_eco,$(ECO_ENV) FLOW_ECO_IN=6_5_finish FLOW_ECO_OUT=6_6_eco)
$(RUN)/6_final.odb: $(RUN)/eco.stamp $(RUN)/6_6_eco.odb
	$(call stage,flow/eco.tcl,6_final,$(ECO_ENV) FLOW_ECO_IN=6_6_eco FLOW_ECO_OUT=6_final)

# The merge takes the kit's technology and cell LEFs by full path, since a technology file's LEF
# paths count from the DEF's folder. The SRAMs ship without a layout and stay as their LEF abstract.
KIT = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram_256x128.lef
GDS_CELLS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_EMPTY = fakeram.*

$(RUN)/6_final.gds: $(RUN)/6_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd def_file=$(RUN)/6_final.def -rd gds_files="$(GDS_CELLS)" -rd top_name=$(TOP) \
	  -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$@ > $(RUN)/gds.log 2>&1 || { tail -20 $(RUN)/gds.log; exit 1; }
	tail -1 $(RUN)/gds.log

$(RUN)/6_final.png: $(RUN)/6_final.odb flow/route_image.tcl
	env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -threads $(THREADS) -exit flow/route_image.tcl > $(RUN)/route_image.log 2>&1

# the README's picture of a routed layout, scaled down and with few colours to stay small
README_IMAGE ?= runs/final_$(FIGURES_RUN).png
readme-image: $(RUN)/6_final.png
	convert $< -resize 1000x -colors 48 -strip $(README_IMAGE)

$(RUN)/5_place.png: $(RUN)/5_place.odb flow/image.tcl
	env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -threads $(THREADS) -exit flow/image.tcl > $(RUN)/image.log 2>&1

floorplan: $(RUN)/1_floorplan.odb
pdn: $(RUN)/2_pdn.odb
spares: $(RUN)/2_1_spares.odb
scan: $(RUN)/3_scan.odb
stitch: $(RUN)/4_stitch.odb
place: $(RUN)/5_place.odb $(RUN)/5_place.png
image: $(RUN)/5_place.png
cts: $(RUN)/6_1_cts.odb
reorder: $(RUN)/6_1_reorder.odb
groute: $(RUN)/6_2_groute.odb
route: $(RUN)/6_3_route.odb
skew: $(RUN)/6_3_skew.odb
shift-hold: $(RUN)/6_4_shift.odb
finish: $(RUN)/6_5_finish.odb
eco: $(RUN)/6_final.odb
gds: $(RUN)/6_final.gds
route-image: $(RUN)/6_final.png

# Through global placement, with each mode's constraints read on the stitched design. The floorplan
# stops on an illegal macro and the grid on an unconnected supply; this adds unconstrained endpoints
# and constraints that match nothing.
ci-flow: $(RUN)/4_stitch.odb
	@for net in VDD VSS; do test ! -s $(RUN)/grid_$$net.rpt || { cat $(RUN)/grid_$$net.rpt; exit 1; }; done
	@status=0; for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  env $(FLOW_ENV) FLOW_MODE_SDC=$$(realpath $$sdc) $(PNR) -threads $(THREADS) -exit flow/constraints.tcl \
	    > $(RUN)/constraints_$$mode.log 2>&1 || { tail -5 $(RUN)/constraints_$$mode.log; status=1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(RUN)/constraints_$$mode.log; then status=1; fi; \
	  if test -s $(RUN)/unconstrained_$$mode.rpt; then echo "$$mode:"; head -20 $(RUN)/unconstrained_$$mode.rpt; status=1; fi; \
	done; exit $$status
	@echo "ci-flow: passed"

early: $(RUN)/5_place.odb
	signoff run signoff/$(TOP).toml --early $(RUN)/5_place.def --out build/signoff/$(TOP).early

# The placed layout is read as it stands and never rebuilt here, so the check is run after place.
check-floorplan:
	env $(FLOW_ENV) $(PNR) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RUN)

FORCE:

include model/model.mk
include scripts/checks.mk
include ci.mk
include handoff.mk
include tests/cases/mutant_compare.mk
include scripts/breakdown.mk
