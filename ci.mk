# continuous integration: the function checks, the testbench of delay constants over the whole range, the flow
# through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the
# floorplan targets
CI_OUT ?= build/signoff/ci

.PHONY: ci ci-function ci-layout ci-equivalence

# The function checks took 19 of CI's 21.7 minutes alone on the machine (record r24), most of it mutants, so the
# layout part runs beside them. With the mutants on the cores that the layout part leaves, CI took 20.4 minutes
# (record r27), over its budget of 20, so the mutants take every core and share them with the layout part for its
# first minutes.
ci:
	$(MAKE) -j2 ci-function ci-layout
	@echo "ci: passed"

ci-layout:
	$(MAKE) -j1 own-delay-range place ci-flow ci-equivalence early check-floorplan

CI_CORES ?= $(shell nproc)

ci-function:
	signoff run signoff/$(TOP).toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

$(RUN)/5_place.v: $(RUN)/5_place.odb flow/netlist.tcl
	env $(FLOW_ENV) FLOW_STAGE_DB=$(abspath $<) FLOW_STAGE_NETLIST=$(abspath $@) \
	  $(PNR) -threads $(THREADS) -exit flow/netlist.tcl > $(RUN)/netlist.log 2>&1 || { tail -20 $(RUN)/netlist.log; exit 1; }

ci-equivalence: $(RUN)/5_place.v
	$(MAKE) equivalence EQ_NETLIST=$<
