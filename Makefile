include tools/tools.mk

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
MODE_SDCS ?= $(wildcard constraints/*.sdc)
RUN ?= build/flow/main
THREADS ?= 4
FLOW_ENV = FLOW_TOP=$(TOP) FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(SDC)) FLOW_RESULTS=$(abspath $(RUN))
FLOW_COMMON = flow/settings.tcl flow/load.tcl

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
	env $(FLOW_ENV) $(PNR) -threads $(THREADS) -exit $(1) > $(RUN)/$(2).log 2>&1 || { tail -20 $(RUN)/$(2).log; exit 1; }
endef

.PHONY: floorplan pdn scan stitch place image ci-flow early check-floorplan clean-flow FORCE

$(RUN)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl)
$(RUN)/pdn.stamp: $(RUN)/floorplan.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/pdn.tcl)
$(RUN)/scan.stamp: $(RUN)/pdn.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_swap.tcl)
$(RUN)/stitch.stamp: $(RUN)/scan.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_stitch.tcl)
$(RUN)/place.stamp: $(RUN)/stitch.stamp FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/place.tcl $(SDC))

$(RUN)/1_floorplan.odb: $(RUN)/floorplan.stamp
	$(call stage,flow/floorplan.tcl,1_floorplan)
$(RUN)/2_pdn.odb: $(RUN)/pdn.stamp $(RUN)/1_floorplan.odb
	$(call stage,flow/pdn.tcl,2_pdn)
$(RUN)/3_scan.odb: $(RUN)/scan.stamp $(RUN)/2_pdn.odb
	$(call stage,flow/scan_swap.tcl,3_scan)
$(RUN)/4_stitch.odb: $(RUN)/stitch.stamp $(RUN)/3_scan.odb
	$(call stage,flow/scan_stitch.tcl,4_stitch)
$(RUN)/5_place.odb: $(RUN)/place.stamp $(RUN)/4_stitch.odb
	$(call stage,flow/place.tcl,5_place)

$(RUN)/5_place.png: $(RUN)/5_place.odb flow/image.tcl
	env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/image.tcl > $(RUN)/image.log 2>&1

floorplan: $(RUN)/1_floorplan.odb
pdn: $(RUN)/2_pdn.odb
scan: $(RUN)/3_scan.odb
stitch: $(RUN)/4_stitch.odb
place: $(RUN)/5_place.odb $(RUN)/5_place.png
image: $(RUN)/5_place.png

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

check-floorplan: $(RUN)/5_place.odb
	env $(FLOW_ENV) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RUN)

FORCE:
