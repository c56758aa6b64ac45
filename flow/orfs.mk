# OpenROAD-flow-scripts runs

# Include this from the project Makefile. FLOW_THREADS sets the threads of each run, and
# FLOW_VARIANT names the build folder under build/flow.
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS ?= 4
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mangrove_srch/$(FLOW_VARIANT)

# Core clock period of each grade in ps: variant 1200 is the 1.2 GHz grade, the others 1.125 GHz.
# The constraints, synthesis and every timing script read it from the environment.
CORE_PERIOD_PS = $(if $(filter 1200,$(FLOW_VARIANT)),833,888)
export MANGROVE_CORE_PERIOD = $(CORE_PERIOD_PS)

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has
# no scan twin, and the RVT cells are loaded only for the port driver of the constraints.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) -C $(FLOW_PROJECT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-synth flow-floorplan flow-place-gp flow-cts flow-grt flow-route flow-final flow-gds \
  flow-check-floorplan flow-rf-slack flow-rf-slack-spoiled flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place-gp:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# Detailed placement, clock tree and timing repair
flow-cts:
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb

# Global route, judged before detailed routing
flow-grt:
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
flow-route:
	$(ORFS) $(FLOW_RESULTS)/5_route.odb

# Metal fill, final database, netlist and reports
flow-final:
	$(ORFS) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v

# Stream out the layout
flow-gds:
	$(ORFS) $(FLOW_RESULTS)/6_final.gds

flow-check-floorplan: flow-place-gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl

flow-rf-slack: flow-place-gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/rf_port_slack.tcl

flow-clean:
	$(ORFS) clean_all

# The register file port slack on spoiled copies of the placed database, each of which must fail
# with its own message: a write bit cut from its loads, and bank 2 without its clock.
RF_SPOILED_LOG = $(FLOW_WORK)/rf_slack_spoiled
rf_slack_spoiled = RF_SPOIL=$(1) $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/tests/cases/rf_port_slack/spoil.tcl \
  && { RF_ODB=rf_$(1)_3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/rf_port_slack.tcl \
  >$(RF_SPOILED_LOG)_$(1).log 2>&1; test $$? -ne 0; } && grep '^rf_port_slack: FAIL' $(RF_SPOILED_LOG)_$(1).log
flow-rf-slack-spoiled: flow-place-gp
	mkdir -p $(FLOW_WORK)
	$(call rf_slack_spoiled,cut_bit) | grep 'FAIL rf_wr_data_1: 1 of 46 bits not timed: 7 (no timed path)'
	$(call rf_slack_spoiled,no_clock) | grep -c 'FAIL rf_.._data_2: no timed path' | grep -qx 2
	@echo "flow-rf-slack-spoiled: the port slack failed on the cut bit and on the unclocked bank, as it must"

# The floorplan check on a spoiled copy of the placed database, which must fail
flow-check-floorplan-spoiled: flow-place-gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/tests/cases/spoil_placement.tcl
	! $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_ODB=$(FLOW_RESULTS)/spoiled_3_3_place_gp.odb
