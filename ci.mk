# continuous integration: the function checks, the flow through placement, equivalence of the placed
# netlist with the RTL, early sign-off on the placed layout and the floorplan targets
CI_OUT ?= build/signoff/ci

.PHONY: ci ci-function ci-equivalence

ci: ci-function place ci-flow ci-equivalence early check-floorplan
	@echo "ci: passed"

# the mutants take most of the run, so the function checks get every core of the machine
CI_CORES ?= $(shell nproc)

ci-function:
	signoff run signoff/$(TOP).toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

$(RUN)/5_place.v: $(RUN)/5_place.odb flow/netlist.tcl
	env $(FLOW_ENV) FLOW_STAGE_DB=$(abspath $<) FLOW_STAGE_NETLIST=$(abspath $@) \
	  $(PNR) -threads $(THREADS) -exit flow/netlist.tcl > $(RUN)/netlist.log 2>&1 || { tail -20 $(RUN)/netlist.log; exit 1; }

ci-equivalence: $(RUN)/5_place.v
	$(MAKE) equivalence EQ_NETLIST=$<
