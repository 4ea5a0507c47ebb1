# A mutant that the bench does not catch, simulated beside the unchanged RTL under one bench run. Both runs
# print every output port once a cycle of its clock, and the two listings must be equal line for line.
MUTANT_PATCH ?= tests/cases/rewind_factor_reset.patch
MUTANT_TEST ?= reset_rewind
MUTANT_DIR ?= build/mutant_compare
MUTANT_THREADS ?= 4
MUTANT_BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_L.v \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

mutant_run = $(call four_state_sim,honfleur_drb_tb,$(MUTANT_THREADS),$(1) $(MUTANT_BENCH_FILES) \
  +test=$(MUTANT_TEST) +dump_ports)

mutant-compare:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/rtl
	cp $(RTL_FILES) $(MUTANT_DIR)/rtl/
	patch -s -p1 -d $(MUTANT_DIR) < $(MUTANT_PATCH)
	$(call mutant_run,$(RTL_FILES)) > $(MUTANT_DIR)/original.log 2>&1; \
	  echo "original run exit $$?" > $(MUTANT_DIR)/compare.txt
	$(call mutant_run,$(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(RTL_FILES)))) > $(MUTANT_DIR)/mutant.log 2>&1; \
	  echo "mutant run exit $$?" >> $(MUTANT_DIR)/compare.txt
	grep '^PORTS' $(MUTANT_DIR)/original.log > $(MUTANT_DIR)/original.ports || true
	grep '^PORTS' $(MUTANT_DIR)/mutant.log > $(MUTANT_DIR)/mutant.ports || true
	@cd $(MUTANT_DIR); \
	  lines=$$(wc -l < original.ports); \
	  first=$$(cmp original.ports mutant.ports 2>&1 | head -1); \
	  echo "port lines: $$lines original, $$(wc -l < mutant.ports) mutant" >> compare.txt; \
	  if [ "$$(grep -v '^PORTS' original.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "mutant_compare FAIL the original run of $(MUTANT_TEST) did not pass" | tee -a compare.txt; exit 1; \
	  elif [ "$$lines" -eq 0 ]; then \
	    echo "mutant_compare FAIL no port lines printed" | tee -a compare.txt; exit 1; \
	  elif [ -n "$$first" ]; then \
	    echo "mutant_compare FAIL ports differ: $$first" | tee -a compare.txt; \
	    diff original.ports mutant.ports | head -6 | tee -a compare.txt; exit 1; \
	  else \
	    echo "mutant_compare PASS $$lines port lines equal under +test=$(MUTANT_TEST)" | tee -a compare.txt; \
	  fi

.PHONY: mutant-compare
