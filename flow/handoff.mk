# Hand-off views of the routed block

# Include this from the project Makefile after flow/orfs.mk. FLOW_RESULTS names the routed results
# that the views are written from, HANDOFF_VIEWS the folder that handoff-check reads. Every session
# runs on one thread, and HANDOFF_JOBS of them run at a time.
HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_WORK ?= $(HANDOFF_PROJECT)/build/handoff
HANDOFF_VIEWS ?= $(HANDOFF_WORK)/views
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/check
HANDOFF_JOBS ?= 4
FLOW_RESULTS ?= $(HANDOFF_PROJECT)/build/flow/results/asap7/mangrove_srch/base

HANDOFF_MODES = func shift
HANDOFF_MODEL_CORNERS = ss ff
HANDOFF_SPEF_CORNERS = ss tt ff
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(mode)_$(corner)))
HANDOFF_MODEL_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(mode)_$(corner)))

# Platform files
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(foreach vt,L SL R,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MACRO_LEFS = $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef $(HANDOFF_PLATFORM)/lef/fakeram7_64x28.lef
HANDOFF_MACRO_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x64.lib $(HANDOFF_LIB_DIR)/fakeram7_64x28.lib

# Liberty by corner
# The cells' flavors (LVT and SLVT as in flow/config.mk, RVT too after the leakage recovery), the
# RVT buffer that drives the ports in the constraints,
# and the SRAM macros, which have a typical view only. The sequential cells come from a run-time
# copy without the condition on the clock gate's clock arc: with it, OpenSTA passes no edge through
# a gate whose test enable is held at 1, which leaves every gated register untimed in shift. The
# sign-off times them, so the views must too.
HANDOFF_LIBERTY_WORK = $(HANDOFF_WORK)/liberty
handoff_seq_lib = $(HANDOFF_LIBERTY_WORK)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
HANDOFF_VTS ?= LVT SLVT
handoff_cell_libs = $(foreach vt,$(HANDOFF_VTS),\
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call handoff_seq_lib,$(vt),$(1)) \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
handoff_driver_lib = $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
handoff_libs = $(call handoff_cell_libs,$(1)) $(if $(filter RVT,$(HANDOFF_VTS)),,$(call handoff_driver_lib,$(1))) \
  $(HANDOFF_MACRO_LIBS)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

HANDOFF_LIBERTY = $(foreach run,$(HANDOFF_MODEL_RUNS),\
  $(HANDOFF_VIEWS)/mangrove_srch_$(run).lib $(HANDOFF_VIEWS)/mangrove_srch_$(run)_early.lib)
HANDOFF_FILES = $(HANDOFF_VIEWS)/mangrove_srch.gds $(HANDOFF_VIEWS)/mangrove_srch.lef \
  $(HANDOFF_VIEWS)/mangrove_srch.v $(HANDOFF_VIEWS)/mangrove_srch_pg.v \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_VIEWS)/mangrove_srch_$(corner).spef) \
  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_VIEWS)/mangrove_srch_$(run).sdc) \
  $(foreach run,$(HANDOFF_MODEL_RUNS),$(HANDOFF_VIEWS)/mangrove_srch_$(run)_model.sdc) \
  $(HANDOFF_LIBERTY) $(HANDOFF_VIEWS)/mangrove_srch_scan_chains.txt

# An OpenROAD session with its log; the log is printed in part when the session fails
handoff_openroad = openroad -no_init -no_splash -threads 1 -exit $(1) >$(2) 2>&1 \
  || { tail -n 30 $(2); echo "handoff: FAIL: $(1) stopped, see $(2)"; exit 1; }

.PHONY: handoff handoff-views handoff-check handoff-check-sessions handoff-check-failing \
  handoff-check-truncated-lef handoff-check-sdc-path handoff-check-corner-min

handoff:
	$(MAKE) -f $(HANDOFF_MAKEFILE) -j$(HANDOFF_JOBS) FLOW_RESULTS=$(FLOW_RESULTS) \
	  HANDOFF_VIEWS=$(HANDOFF_VIEWS) handoff-views
	@ls -l $(HANDOFF_FILES)

handoff-views: $(HANDOFF_FILES)

# Layout
$(HANDOFF_VIEWS)/mangrove_srch.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@echo "handoff: copying the streamed layout"
	cp $< $@.part && mv $@.part $@

# Abstract and netlists
$(HANDOFF_VIEWS)/mangrove_srch.lef $(HANDOFF_VIEWS)/mangrove_srch.v $(HANDOFF_VIEWS)/mangrove_srch_pg.v &: \
    $(FLOW_RESULTS)/6_final.odb $(HANDOFF_PROJECT)/scripts/handoff_physical.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: writing the abstract and the netlists"
	@HANDOFF_ODB=$< HANDOFF_VIEWS=$(@D) HANDOFF_TEMP=$(HANDOFF_WORK)/logs \
	  $(call handoff_openroad,$(HANDOFF_PROJECT)/scripts/handoff_physical.tcl,$(HANDOFF_WORK)/logs/physical.log)
	@grep '^handoff' $(HANDOFF_WORK)/logs/physical.log

# Parasitics
# OpenRCX has one set of rules for ASAP7, so the three corners get the same extraction.
$(HANDOFF_VIEWS)/mangrove_srch_%.spef: $(FLOW_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	@echo "handoff: writing the $(call handoff_upper,$*) parasitics"
	{ echo "// mangrove_srch parasitics for the $(call handoff_upper,$*) corner, written by flow/handoff.mk"; \
	  echo "// from the $(notdir $(FLOW_RESULTS)) results. ASAP7 has one set of OpenRCX rules, so the SS, TT"; \
	  echo "// and FF files are the same extraction and are identical below this header."; \
	  cat $<; } >$@.part && mv $@.part $@

# Constraints by mode, read on the routed database at SS and FF together
# Scan chains, in the order of the last stitch
$(HANDOFF_VIEWS)/mangrove_srch_scan_chains.txt: $(FLOW_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	{ echo "# mangrove_srch scan chains: chain INDEX DOMAIN LENGTH, then the stages from scan_in to scan_out."; \
	  echo "# Every stage is an SDFHx1 with QN only, so each stage inverts. Copied by flow/handoff.mk."; \
	  cat $<; } >$@.part && mv $@.part $@

# Constraints by mode and corner, each read on the routed database at its corner alone
# The SS and FF sessions also write the port delays as numbers for the timing models.
handoff_sdc_recipe = \
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs; \
	echo "handoff: writing the $(1) constraints at $(call handoff_upper,$(2))"; \
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_OUT=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).sdc \
	  $(if $(filter $(2),$(HANDOFF_MODEL_CORNERS)),HANDOFF_MODEL_OUT=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_model.sdc) \
	  HANDOFF_RESULTS_NAME=$(notdir $(FLOW_RESULTS)) HANDOFF_SDC=$(HANDOFF_PROJECT)/flow/mangrove_srch.sdc \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_upper,$(2)))' \
	  $(call handoff_openroad,$(HANDOFF_PROJECT)/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2).log); \
	grep '^handoff' $(HANDOFF_WORK)/logs/sdc_$(1)_$(2).log

define handoff_sdc_rule
$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).sdc $(if $(filter $(2),$(HANDOFF_MODEL_CORNERS)),$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_model.sdc) &: \
    $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(HANDOFF_PROJECT)/flow/mangrove_srch.sdc \
    $(HANDOFF_PROJECT)/scripts/handoff_sdc.tcl | $(HANDOFF_LIBERTY_WORK)/.done
	$$(call handoff_sdc_recipe,$(1),$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Sequential Liberty without the clock gate's arc condition
$(HANDOFF_LIBERTY_WORK)/.done:
	@mkdir -p $(@D)
	@echo "handoff: copying the sequential Liberty without the clock gate's arc condition"
	@for corner in SS TT FF; do for vt in $(HANDOFF_VTS); do \
	  source=$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	  target=$(HANDOFF_LIBERTY_WORK)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $$source >$$target.part || exit 1; \
	  removed=$$(diff $$source $$target.part | grep -c '^<' || true); \
	  test $$removed -gt 0 || { echo "handoff: FAIL: no clock gate condition found in $$source"; exit 1; }; \
	  mv $$target.part $$target; \
	done; done
	@touch $@

# Timing models, two sessions per mode and corner
# The first takes the block's timing at its ports from the hand-off constraints of its mode and
# corner, the second sets the arcs against the model's pins in the wrapper and writes the late model
# for setup and the early one for hold.
handoff_liberty_recipe = \
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs; \
	echo "handoff: writing the $(1) models at $(call handoff_upper,$(2))"; \
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_upper,$(2)) \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).sdc HANDOFF_TEMP=$(HANDOFF_WORK)/logs \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_upper,$(2)))' \
	  $(call handoff_openroad,$(HANDOFF_PROJECT)/scripts/handoff_liberty.tcl,$(HANDOFF_WORK)/logs/liberty_$(1)_$(2).log); \
	grep '^handoff' $(HANDOFF_WORK)/logs/liberty_$(1)_$(2).log; \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_TEMP=$(HANDOFF_WORK)/logs \
	  HANDOFF_LIBS='$(call handoff_driver_lib,$(call handoff_upper,$(2)))' \
	  HANDOFF_MODEL_SDC=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_model.sdc \
	  HANDOFF_WRAPPER=$(HANDOFF_PROJECT)/tests/cases/handoff_wrapper.v \
	  HANDOFF_OUT=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).lib HANDOFF_OUT_EARLY=$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_early.lib \
	  sta -no_init -no_splash -threads 1 -exit $(HANDOFF_PROJECT)/scripts/handoff_liberty_arcs.tcl \
	  >$(HANDOFF_WORK)/logs/liberty_arcs_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/liberty_arcs_$(1)_$(2).log; \
	       echo "handoff: FAIL: scripts/handoff_liberty_arcs.tcl stopped, see $(HANDOFF_WORK)/logs/liberty_arcs_$(1)_$(2).log"; exit 1; }; \
	grep '^handoff' $(HANDOFF_WORK)/logs/liberty_arcs_$(1)_$(2).log

define handoff_liberty_rule
$(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).lib $(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_early.lib &: \
    $(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2).sdc $(HANDOFF_VIEWS)/mangrove_srch_$(1)_$(2)_model.sdc \
    $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(HANDOFF_PROJECT)/scripts/handoff_liberty.tcl \
    $(HANDOFF_PROJECT)/scripts/handoff_liberty_arcs.tcl $(HANDOFF_PROJECT)/scripts/handoff_ports.tcl \
    $(HANDOFF_PROJECT)/tests/cases/handoff_wrapper.v
	$$(call handoff_liberty_recipe,$(1),$(2))
endef
$(foreach run,$(HANDOFF_MODEL_RUNS),\
  $(eval $(call handoff_liberty_rule,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# Read the views back
# Every reading session runs even when another fails, and leaves its exit code beside its log.
# The summary fails on a missing view, a failed session or a missing result.
handoff-check: | $(if $(filter handoff,$(MAKECMDGOALS)),handoff)
	rm -rf $(HANDOFF_CHECK_WORK)
	mkdir -p $(HANDOFF_CHECK_WORK)
	-$(MAKE) -k -f $(HANDOFF_MAKEFILE) -j$(HANDOFF_JOBS) FLOW_RESULTS=$(FLOW_RESULTS) \
	  HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) handoff-check-sessions
	HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) \
	  tclsh $(HANDOFF_PROJECT)/scripts/handoff_check.tcl

handoff-check-sessions: $(HANDOFF_CHECK_WORK)/gds.rc $(HANDOFF_CHECK_WORK)/lef.rc \
  $(HANDOFF_CHECK_WORK)/netlist_pg.rc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_WORK)/netlist_$(mode).rc) \
  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK_WORK)/block_$(run).rc $(HANDOFF_CHECK_WORK)/sdc_$(run).rc) \
  $(foreach run,$(HANDOFF_MODEL_RUNS),$(HANDOFF_CHECK_WORK)/model_$(run).rc $(HANDOFF_CHECK_WORK)/corner_$(run).rc)

# Checking session: script, log stem, then the command prefix
handoff_check_run = echo "handoff-check: $(2)"; \
  $(3) $(1) >$(HANDOFF_CHECK_WORK)/$(2).log 2>&1; echo $$? >$(HANDOFF_CHECK_WORK)/$(2).rc; \
  grep '^handoff-check' $(HANDOFF_CHECK_WORK)/$(2).log || true
handoff_check_openroad = openroad -no_init -no_splash -threads 1 -exit
handoff_check_env = HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) \
  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CELL_LEFS='$(HANDOFF_CELL_LEFS)' \
  HANDOFF_MACRO_LEFS='$(HANDOFF_MACRO_LEFS)' HANDOFF_WRAPPER=$(HANDOFF_PROJECT)/tests/cases/handoff_wrapper.v

$(HANDOFF_CHECK_WORK)/gds.rc:
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_gds.py $(HANDOFF_VIEWS)/mangrove_srch.gds,gds,\
	  HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) $(or $(PYTHON_EXE),python3))

$(HANDOFF_CHECK_WORK)/lef.rc:
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_lef.tcl,lef,\
	  $(handoff_check_env) $(handoff_check_openroad))

$(HANDOFF_CHECK_WORK)/netlist_pg.rc:
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_netlist.tcl,netlist_pg,\
	  $(handoff_check_env) HANDOFF_NETLIST=mangrove_srch_pg.v $(handoff_check_openroad))

$(HANDOFF_CHECK_WORK)/netlist_%.rc: | $(HANDOFF_LIBERTY_WORK)/.done
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_netlist.tcl,netlist_$*,\
	  $(handoff_check_env) HANDOFF_NETLIST=mangrove_srch.v HANDOFF_MODE=$* \
	  HANDOFF_LIBS='$(call handoff_libs,SS)' $(handoff_check_openroad))

# The block at its ports, with the mode's own constraints as sign-off reads them
$(HANDOFF_CHECK_WORK)/block_%.rc: | $(HANDOFF_LIBERTY_WORK)/.done
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_block.tcl,block_$*,\
	  $(handoff_check_env) HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_RUN=$* \
	  HANDOFF_SDC=$(HANDOFF_PROJECT)/flow/mangrove_srch.sdc \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_upper,$(lastword $(subst _, ,$*))))' $(handoff_check_openroad))

# The block again, with the hand-off constraints of the mode and corner instead of its own
$(HANDOFF_CHECK_WORK)/sdc_%.rc: | $(HANDOFF_LIBERTY_WORK)/.done
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_block.tcl,sdc_$*,\
	  $(handoff_check_env) HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_RUN=$* HANDOFF_STANDALONE=1 \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_upper,$(lastword $(subst _, ,$*))))' $(handoff_check_openroad))

# The models in the wrapper, with the block's constraints in numbers
$(HANDOFF_CHECK_WORK)/model_%.rc: $(HANDOFF_CHECK_WORK)/block_%.rc
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_model.tcl,model_$*,\
	  $(handoff_check_env) HANDOFF_RUN=$* \
	  HANDOFF_LIBS='$(call handoff_driver_lib,$(call handoff_upper,$(lastword $(subst _, ,$*))))' \
	  sta -no_init -no_splash -threads 1 -exit)

# The models in the wrapper again, with the hand-off model SDC of their mode and corner
$(HANDOFF_CHECK_WORK)/corner_%.rc: $(HANDOFF_CHECK_WORK)/model_%.rc
	@$(call handoff_check_run,$(HANDOFF_PROJECT)/scripts/handoff_check_model.tcl,corner_$*,\
	  $(handoff_check_env) HANDOFF_RUN=$* HANDOFF_CORNER_SDC=1 \
	  HANDOFF_LIBS='$(call handoff_driver_lib,$(call handoff_upper,$(lastword $(subst _, ,$*))))' \
	  sta -no_init -no_splash -threads 1 -exit)

# The check on spoiled copies of the views, which must fail on the spoiled view: the abstract
# cut in half, the func SS SDC with a sourced file, the func SS model SDC without the minimum delays
# of west_data, the func SS models with hold arcs 20 ps short and the func FF model SDC with one
# input delay 2 ps off
# Each runs its own sessions on HANDOFF_JOBS threads, so they go one after the other.
.NOTPARALLEL: handoff-check-failing
handoff-check-failing: handoff-check-truncated-lef handoff-check-sdc-path handoff-check-corner-min \
  handoff-check-model-hold handoff-check-port-delay

handoff_check_spoiled = \
	$(HANDOFF_PROJECT)/tests/cases/handoff_spoil_views.sh $(1) $(HANDOFF_VIEWS) $(HANDOFF_WORK)/$(1)/views || exit 1; \
	$(MAKE) -f $(HANDOFF_MAKEFILE) handoff-check FLOW_RESULTS=$(FLOW_RESULTS) \
	  HANDOFF_VIEWS=$(HANDOFF_WORK)/$(1)/views HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/$(1)/check \
	  >$(HANDOFF_WORK)/$(1)/check.log 2>&1; status=$$?; \
	  grep '^handoff-check: FAIL\|^handoff-check: PASS' $(HANDOFF_WORK)/$(1)/check.log; \
	  test $$status -ne 0 && grep -q '^handoff-check: FAIL $(2)' $(HANDOFF_WORK)/$(1)/check.log

handoff-check-truncated-lef:
	@$(call handoff_check_spoiled,truncated-lef,lef:)
	@echo "handoff-check-truncated-lef: the check failed on the truncated abstract, as it must"

handoff-check-sdc-path:
	@$(call handoff_check_spoiled,sdc-path,netlist_func: line 1 refers to a path or variable)
	@echo "handoff-check-sdc-path: the check failed on the sourced file in the constraints, as it must"

handoff-check-corner-min:
	@$(call handoff_check_spoiled,corner-min,corner_func_ss: 16 port delays missing)
	@echo "handoff-check-corner-min: the check failed on the model SDC without minimum delays, as it must"

handoff-check-model-hold:
	@$(call handoff_check_spoiled,model-hold,model_func_ss: west_in hold is optimistic)
	@echo "handoff-check-model-hold: the check failed on the models with short hold arcs, as it must"

handoff-check-port-delay:
	@$(call handoff_check_spoiled,port-delay,corner_func_ff: west_valid setup differs)
	@echo "handoff-check-port-delay: the check failed on the model SDC with a delay 2 ps off, as it must"
