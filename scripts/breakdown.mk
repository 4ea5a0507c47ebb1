# cells, area, hold cells and power by unit and class, from a built tree and its sign-off run
BREAKDOWN_OUT ?= build/breakdown

.PHONY: breakdown
breakdown:
	python3 scripts/breakdown.py . --top $(TOP) --run $(RUN) --power build/signoff/$(TOP)/power/instances.tsv \
	  --out $(BREAKDOWN_OUT)

# hold of the history array's hops at the fast corner, on each saved stage of a layout run from the
# clock tree on, with estimated parasitics
HOPS_STAGES ?= 6_1_cts 6_1_reorder 6_final
.PHONY: history-hops
history-hops:
	@for stage in $(HOPS_STAGES); do \
	  test -f $(RUN)/$$stage.odb || { echo "history_hops FAIL no $(RUN)/$$stage.odb"; exit 1; }; \
	  env FLOW_RESULTS=$(abspath $(RUN))/hops FLOW_SDC=$(abspath $(SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) HOPS_DB=$(abspath $(RUN))/$$stage.odb \
	    HOPS_REPORT=$(abspath $(RUN))/history_hops_$$stage.rpt $(PNR) -threads $(THREADS) -exit scripts/history_hops.tcl \
	    > $(RUN)/history_hops_$$stage.log 2>&1 || { tail -5 $(RUN)/history_hops_$$stage.log; exit 1; }; \
	  echo "== $$stage"; cat $(RUN)/history_hops_$$stage.rpt; \
	done
