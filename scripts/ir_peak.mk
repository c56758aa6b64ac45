# Static IR drop at peak activity

# Include this from the project Makefile after flow/orfs.mk, or run it alone with make -f. The
# targets read the routed layout of the flow's results and never build it. IR_WORK names the build
# folder and IR_RUN the run in the logs.
IR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IR_RESULTS ?= $(or $(FLOW_RESULTS),$(IR_PROJECT)/build/flow/results/asap7/mangrove_srch/base)

# The workload runs at the core period that flow/orfs.mk exports. Run alone, this file takes the
# period from the results folder's variant, as orfs.mk does.
MANGROVE_CORE_PERIOD ?= $(if $(filter 1200,$(notdir $(IR_RESULTS))),833,888)
export MANGROVE_CORE_PERIOD

IR_WORK ?= $(IR_PROJECT)/build/ir_peak
IR_RUN ?= ir-peak
IR_THREADS ?= 4
IR_LIMIT ?= 2.0
IR_SUPPLY ?= 0.7
IR_MACROS ?= fakeram_256x64 2.0 fakeram7_64x28 0.5
IR_MACRO_MODE ?= set
IR_SIGNOFF_ACTIVITY ?= $(IR_PROJECT)/build/signoff/full/activity/activity.tcl
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

IR_LAYOUT = IR_ODB=$(IR_RESULTS)/6_final.odb IR_SPEF=$(IR_RESULTS)/6_final.spef IR_SDC=$(IR_RESULTS)/6_1_fill.sdc
IR_PEAK = $(IR_LAYOUT) IR_CORNER=TT IR_VOLTS=$(IR_SUPPLY) IR_RC=kit IR_SOURCES=pins IR_ACTIVITY=$(IR_WORK)/peak_activity.tcl \
  IR_SCOPE=ir_window/bench/dut IR_MACRO_MW="$(IR_MACROS)" IR_MACRO_MODE=$(IR_MACRO_MODE)
IR_OPENROAD = openroad -no_init -no_splash -exit

.PHONY: ir-peak ir-peak-failing ir-peak-missing ir-peak-truncated ir-peak-one-strap ir-steps

# Activity of the search window of the workload on the routed netlist
$(IR_WORK)/peak.saif: $(IR_RESULTS)/6_final.v
	mkdir -p $(IR_WORK)
	IR_WORK=$(IR_WORK)/activity IR_THREADS=$(IR_THREADS) $(IR_PROJECT)/scripts/ir_activity.sh $< $@.part
	mv $@.part $@

# The window's activity as a table for each pin
# OpenSTA's SAIF reader stops on the slash in a net name that a module kept in synthesis leaves in
# the flat netlist, so the drop reads a Tcl table instead.
$(IR_WORK)/peak_activity.tcl: $(IR_WORK)/peak.saif $(IR_PROJECT)/scripts/ir_saif_activity.py
	python3 $(IR_PROJECT)/scripts/ir_saif_activity.py $< ir_window/bench/dut $@.part
	mv $@.part $@

# Drop of both nets at peak activity, at TT and fed at the M9 pins, with its map
ir-peak: $(IR_WORK)/peak_activity.tcl
	@echo "ir-peak: run $(IR_RUN) on $(IR_RESULTS)"
	for file in 6_final.odb 6_final.spef 6_1_fill.sdc; do \
	  test -r $(IR_RESULTS)/$$file || { echo "ir-peak: FAIL: cannot read $(IR_RESULTS)/$$file"; exit 1; }; \
	done
	env $(IR_PEAK) IR_OUT=$(IR_WORK)/solve $(IR_OPENROAD) -threads $(IR_THREADS) $(IR_PROJECT)/scripts/ir_static.tcl \
	  >$(IR_WORK)/solve.log 2>&1; status=$$?; \
	  grep -h '^ir_static\|^Worstcase IR' $(IR_WORK)/solve.log; exit $$status
	status=0; \
	python3 $(IR_PROJECT)/scripts/ir_result.py $(IR_WORK)/solve $(IR_SUPPLY) $(IR_LIMIT) || status=1; \
	python3 $(IR_PROJECT)/scripts/ir_map.py $(IR_WORK)/solve $(IR_WORK)/map.png || status=1; \
	exit $$status
	@echo "ir-peak: run $(IR_RUN) passed"

# Each check of ir-peak on a bad input, which must fail
ir-peak-failing: ir-peak-missing ir-peak-truncated ir-peak-one-strap

# A missing activity file
ir-peak-missing:
	mkdir -p $(IR_WORK)/missing
	env $(IR_PEAK) IR_ACTIVITY=$(IR_WORK)/missing/none.saif IR_OUT=$(IR_WORK)/missing $(IR_OPENROAD) \
	  $(IR_PROJECT)/scripts/ir_static.tcl >$(IR_WORK)/missing.log 2>&1; status=$$?; \
	  grep '^ir_static' $(IR_WORK)/missing.log; \
	  test $$status -ne 0 && grep -q '^ir_static: FAIL: cannot read .*none.saif' $(IR_WORK)/missing.log
	python3 $(IR_PROJECT)/scripts/ir_saif_activity.py $(IR_WORK)/missing/none.saif ir_window/bench/dut \
	  $(IR_WORK)/missing/none.tcl >$(IR_WORK)/missing_table.log 2>&1; status=$$?; \
	  cat $(IR_WORK)/missing_table.log; \
	  test $$status -ne 0 && grep -q '^ir_saif_activity: FAIL: cannot read .*none.saif' $(IR_WORK)/missing_table.log
	@echo "ir-peak-missing: the solve and the activity table stopped on the missing activity, as they must"

# A voltage table cut off in a row
ir-peak-truncated:
	mkdir -p $(IR_WORK)
	python3 $(IR_PROJECT)/scripts/ir_result.py $(IR_PROJECT)/tests/cases/ir_truncated $(IR_SUPPLY) $(IR_LIMIT) \
	  >$(IR_WORK)/truncated.log 2>&1; status=$$?; \
	  cat $(IR_WORK)/truncated.log; \
	  test $$status -ne 0 && grep -q '^ir_result: FAIL: cannot read line 7 ' $(IR_WORK)/truncated.log
	@echo "ir-peak-truncated: the result check failed on the cut table, as it must"

# The layout with VSS fed at its westmost strap alone
ir-peak-one-strap: $(IR_WORK)/peak_activity.tcl
	env $(IR_PEAK) IR_EDIT=$(IR_PROJECT)/tests/cases/ir_one_strap.tcl IR_OUT=$(IR_WORK)/one_strap \
	  $(IR_OPENROAD) -threads $(IR_THREADS) $(IR_PROJECT)/scripts/ir_static.tcl >$(IR_WORK)/one_strap.log 2>&1 \
	  || { grep '^ir_static\|^ir_one_strap' $(IR_WORK)/one_strap.log; exit 1; }
	grep '^ir_one_strap' $(IR_WORK)/one_strap.log
	python3 $(IR_PROJECT)/scripts/ir_result.py $(IR_WORK)/one_strap $(IR_SUPPLY) $(IR_LIMIT) \
	  >$(IR_WORK)/one_strap_result.log 2>&1; status=$$?; \
	  cat $(IR_WORK)/one_strap_result.log; \
	  test $$status -ne 0 && grep -q '^ir_result: FAIL: VSS at .*, above $(IR_LIMIT)%' $(IR_WORK)/one_strap_result.log
	@echo "ir-peak-one-strap: the drop check failed on the layout fed at one strap, as it must"

# The flow's final-report analysis, taken to sign-off's assumptions one step at a time
# Step 0 repeats the flow: SS with the fast corner loaded, 0.63 V, the database's resistance,
# vectorless activity, Liberty's macro power and the pins as they are. Each later step changes one
# thing more: the kit's resistance, the 0.7 V supply, the TT libraries, the workload's activity
# from the last full sign-off, the macro figures added to Liberty's, and sign-off's own pins.
IR_STEP_0 = IR_CORNER=SS IR_VOLTS=0.63 IR_RC=flow IR_ACTIVITY=vectorless IR_MACRO_MW=none IR_SOURCES=flow
IR_STEP_1 = IR_CORNER=SS IR_VOLTS=0.63 IR_RC=kit IR_ACTIVITY=vectorless IR_MACRO_MW=none IR_SOURCES=flow
IR_STEP_2 = IR_CORNER=SS IR_VOLTS=0.7 IR_RC=kit IR_ACTIVITY=vectorless IR_MACRO_MW=none IR_SOURCES=flow
IR_STEP_3 = IR_CORNER=TT IR_VOLTS=0.7 IR_RC=kit IR_ACTIVITY=vectorless IR_MACRO_MW=none IR_SOURCES=flow
IR_STEP_4 = IR_CORNER=TT IR_VOLTS=0.7 IR_RC=kit IR_ACTIVITY=$(IR_SIGNOFF_ACTIVITY) IR_MACRO_MW=none IR_SOURCES=flow
IR_STEP_5 = IR_CORNER=TT IR_VOLTS=0.7 IR_RC=kit IR_ACTIVITY=$(IR_SIGNOFF_ACTIVITY) IR_MACRO_MW="$(IR_MACROS)" \
  IR_MACRO_MODE=add IR_SOURCES=flow
IR_STEP_6 = IR_CORNER=TT IR_VOLTS=0.7 IR_RC=kit IR_ACTIVITY=$(IR_SIGNOFF_ACTIVITY) IR_MACRO_MW="$(IR_MACROS)" \
  IR_MACRO_MODE=add IR_SOURCES=pins
IR_STEPS = 0 1 2 3 4 5 6

ir-step-%:
	mkdir -p $(IR_WORK)/step_$*
	env $(IR_LAYOUT) $(IR_STEP_$*) IR_OUT=$(IR_WORK)/step_$* $(IR_OPENROAD) -threads 1 \
	  $(IR_PROJECT)/scripts/ir_static.tcl >$(IR_WORK)/step_$*.log 2>&1 \
	  || { grep '^ir_static' $(IR_WORK)/step_$*.log; exit 1; }
	env $(IR_STEP_$*) sh -c 'python3 $(IR_PROJECT)/scripts/ir_result.py $(IR_WORK)/step_$* $$IR_VOLTS' \
	  >$(IR_WORK)/step_$*.result
	@echo "ir-step-$*: $$(grep -h 'mW in all' $(IR_WORK)/step_$*.log | cut -d' ' -f2-3)," \
	  "$$(cut -d' ' -f2-5 $(IR_WORK)/step_$*.result | tr '\n' ' ')"

ir-steps: $(addprefix ir-step-,$(IR_STEPS))
	@for step in $(IR_STEPS); do \
	  echo "ir-steps: step $$step, $$(grep -h 'mW in all' $(IR_WORK)/step_$$step.log | cut -d' ' -f2-3)," \
	    "$$(cut -d' ' -f2-5 $(IR_WORK)/step_$$step.result | tr '\n' ' ')"; \
	done
