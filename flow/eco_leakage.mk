# Leakage recovery ECO on the routed base layout

# Include this from the project Makefile after flow/orfs.mk. The ECO reads the base variant's final
# database with the parasitics and Liberty copies of its full sign-off run, and writes the variant
# leakage: 6_1_fill.odb from the swap list, then the flow's final report and GDS steps.
ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_VARIANT := leakage
ECO_BASE_RESULTS := $(FLOW_WORK)/results/asap7/mangrove_srch/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/mangrove_srch/$(ECO_VARIANT)
ECO_BASE_SIGNOFF ?= $(ECO_PROJECT)/build/signoff/full
ECO_WORK ?= $(ECO_PROJECT)/build/eco/$(ECO_VARIANT)
ECO_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_RVT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
ECO_THREADS ?= 4
ECO_FLOPS ?= 0

# The variant reads the RVT cells' LEF, Liberty and GDS beside the LVT and SLVT ones.
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ASAP7_USE_VT='LVT SLVT RVT'

# One openroad session of the ECO script: $(1) step, $(2) mode, $(3) report folder if not the work folder
eco_session = ECO_VERBOSE=1 ECO_STEP=$(1) ECO_MODE=$(2) ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb \
  ECO_SWAPS=$(ECO_WORK)/swaps.tsv ECO_RVT_LEF=$(ECO_RVT_LEF) ECO_PARASITICS=$(ECO_BASE_SIGNOFF)/parasitics \
  ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_PATCHED_DIR=$(ECO_BASE_SIGNOFF)/liberty ECO_REPORTS=$(or $(3),$(ECO_WORK)) \
  ECO_CELLS=$(ECO_WORK)/vt_cells.tsv ECO_FLOPS=$(ECO_FLOPS) ECO_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit $(ECO_PROJECT)/scripts/eco_leakage.tcl

# Inputs whose content decides the ECO
ECO_INPUTS = $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_SIGNOFF)/parasitics/SS.spef \
  $(ECO_BASE_SIGNOFF)/parasitics/FF.spef $(ECO_PROJECT)/scripts/eco_leakage.tcl \
  $(ECO_PROJECT)/scripts/vt_cells.py $(ECO_PROJECT)/scripts/timing_session.tcl \
  $(ECO_PROJECT)/flow/mangrove_srch.sdc $(ECO_PROJECT)/flow/eco_leakage.mk

.PHONY: eco-leakage eco-leakage-swaps eco-leakage-layout eco-rf-slack

# Swap list, final database, netlist, DEF, parasitics and GDS of the ECO
eco-leakage: eco-leakage-swaps eco-leakage-layout

# Swap in functional mode, then undo what breaks any mode
# Each round times the three modes side by side on the same list and then takes out every swap
# that one of them undid. The rounds repeat until one undoes nothing. The swap list is kept while
# its inputs' content is unchanged, so that a later make starts from it.
eco-leakage-swaps:
	mkdir -p $(ECO_WORK)
	md5sum $(ECO_INPUTS) | sed 's|$(ECO_PROJECT)/||' >$(ECO_WORK)/inputs.new
	if [ -f $(ECO_WORK)/swaps.done ] && cmp -s $(ECO_WORK)/inputs.new $(ECO_WORK)/swaps.done; then \
	  echo "eco-leakage: the swap list is up to date with its inputs"; \
	else \
	  rm -rf $(ECO_WORK)/swaps.done $(ECO_WORK)/swaps.tsv $(ECO_WORK)/repair_* && \
	  $(PYTHON_EXE) $(ECO_PROJECT)/scripts/vt_cells.py $(ECO_LIB_DIR) $(ECO_WORK)/vt_cells.tsv && \
	  { $(call eco_session,swap,func) >$(ECO_WORK)/swap.log 2>&1; status=$$?; \
	    grep '^eco_leakage' $(ECO_WORK)/swap.log | grep -v ' trial '; test $$status -eq 0; } && \
	  for round in 1 2 3; do \
	    pids=""; \
	    for mode in shift capture func; do \
	      mkdir -p $(ECO_WORK)/repair_$$round; \
	      $(call eco_session,repair,$$mode,$(ECO_WORK)/repair_$$round) >$(ECO_WORK)/repair_$$round/$$mode.log 2>&1 & \
	      pids="$$pids $$!"; \
	    done; \
	    status=0; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for mode in shift capture func; do \
	      grep '^eco_leakage' $(ECO_WORK)/repair_$$round/$$mode.log; \
	      grep -q '^eco_leakage: mode .* holds the policy' $(ECO_WORK)/repair_$$round/$$mode.log || status=1; \
	    done; \
	    test $$status -eq 0 || exit 1; \
	    undone=$$(cat $(ECO_WORK)/repair_$$round/undone_*.tsv | grep -v '^instance' | cut -f1 | sort -u | wc -l); \
	    echo "eco-leakage: repair round $$round undoes $$undone swaps"; \
	    if [ $$undone -eq 0 ]; then break; fi; \
	    if [ $$round -eq 3 ]; then echo "eco-leakage: FAIL: the repairs still undo swaps after three rounds"; exit 1; fi; \
	    cat $(ECO_WORK)/repair_$$round/undone_*.tsv | grep -v '^instance' | cut -f1 | sort -u >$(ECO_WORK)/repair_$$round/undone.txt; \
	    awk -F'\t' 'NR == FNR { undone[$$1] = 1; next } !($$1 in undone)' $(ECO_WORK)/repair_$$round/undone.txt \
	      $(ECO_WORK)/swaps.tsv >$(ECO_WORK)/swaps.tsv.part && mv $(ECO_WORK)/swaps.tsv.part $(ECO_WORK)/swaps.tsv; \
	  done && \
	  mv $(ECO_WORK)/inputs.new $(ECO_WORK)/swaps.done; \
	fi

# Apply the list to the base database, then the flow's final report and stream-out
eco-leakage-layout: eco-leakage-swaps
	mkdir -p $(ECO_RESULTS)
	$(call eco_session,apply,func) >$(ECO_WORK)/apply.log 2>&1; status=$$?; \
	  grep '^eco_leakage' $(ECO_WORK)/apply.log; test $$status -eq 0
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	rm -f $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# Worst setup slack of each register-file port on the ECO's routed database
# The flow's rf-slack target first makes its placement, which the ECO's variant must never rebuild:
# that would synthesize and place a new layout over the copied netlist and chain listing.
eco-rf-slack:
	RF_STAGE=6_final $(ECO_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/scripts/rf_port_slack.tcl

# The apply step on bad swap lists, each of which must fail with its own message
ECO_CASES = $(ECO_PROJECT)/tests/cases/eco_leakage
eco_expect_failure = mkdir -p $(ECO_WORK)/failing; \
  ECO_SWAPS=$(ECO_CASES)/$(1).tsv ECO_OUT_ODB=$(ECO_WORK)/failing/$(1).odb $(eco_apply_case) \
  >$(ECO_WORK)/failing/$(1).log 2>&1; status=$$?; \
  grep '^eco_leakage' $(ECO_WORK)/failing/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(ECO_WORK)/failing/$(1).log
eco_apply_case = ECO_STEP=apply ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_RVT_LEF=$(ECO_RVT_LEF) \
  openroad -no_init -no_splash -threads 1 -exit $(ECO_PROJECT)/scripts/eco_leakage.tcl

.PHONY: eco-leakage-failing
eco-leakage-failing:
	$(call eco_expect_failure,wrong_master,^eco_leakage: FAIL: place7125 is BUFx10_ASAP7_75t_SL in .* not BUFx10_ASAP7_75t_L)
	$(call eco_expect_failure,other_footprint,^eco_leakage: FAIL: BUFx12_ASAP7_75t_R has another footprint than BUFx10_ASAP7_75t_SL)
	$(call eco_expect_failure,unparsed,^eco_leakage: FAIL: unparsed line 3 of)
	@echo "eco-leakage-failing: the apply step failed on each bad swap list, as it must"
