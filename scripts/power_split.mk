# Power split by threshold flavor and unit

POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
POWER_RELEASE_ODB := $(POWER_PROJECT)/build/flow/results/asap7/mangrove_srch/base/6_final.odb
POWER_ODB ?= $(POWER_RELEASE_ODB)
POWER_SIGNOFF ?= $(POWER_PROJECT)/build/signoff/full
POWER_WORK ?= $(POWER_PROJECT)/build/power
POWER_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off's copies of the SRAM models time the read data as combinational, so the annotated
# activity of the macro outputs holds. With the platform's models 312 outputs and their loads
# lose it (800 pins, 0.33%), and the split fails.
POWER_MACRO_LIBS ?= $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib
POWER_LIMITS ?= $(POWER_PROJECT)/signoff/mangrove_srch.limits.toml
POWER_UNANNOTATED_LIMIT ?= 0.1
POWER_THREADS ?= 4
POWER_CASES = $(POWER_PROJECT)/tests/cases/power_split

# Compare with sign-off's figures only for the layout that sign-off read
POWER_REPORT ?= $(if $(filter $(POWER_RELEASE_ODB),$(abspath $(POWER_ODB))),$(POWER_SIGNOFF)/report.json)

# One openroad session for a corner: $(1) corner, $(2) output folder, then extra settings
power_session = POWER_STEP=corner POWER_CORNER=$(1) POWER_OUT=$(2) POWER_ODB=$(POWER_ODB) \
  POWER_SPEF=$(POWER_SIGNOFF)/parasitics/$(1).spef POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
  POWER_PORTS=$(POWER_SIGNOFF)/power/ports.sdc POWER_LIMITS=$(POWER_LIMITS) POWER_LIB_DIR=$(POWER_LIB_DIR) \
  POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) $(3) \
  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(POWER_PROJECT)/scripts/power_split.tcl

# The summary of the three corners: $(1) work folder, $(2) summary file, $(3) sign-off report or nothing
power_summary = POWER_STEP=summary POWER_WORK=$(1) POWER_SUMMARY=$(2) POWER_REPORT=$(3) \
  openroad -no_init -no_splash -threads 1 -exit $(POWER_PROJECT)/scripts/power_split.tcl

# Run a check that must fail: $(1) case name, $(2) expected message, $(3) command
power_expect_failure = mkdir -p $(POWER_WORK)/failing; \
  { $(3); } >$(POWER_WORK)/failing/$(1).log 2>&1; status=$$?; \
  cat $(POWER_WORK)/failing/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(POWER_WORK)/failing/$(1).log

.PHONY: power-split power-split-failing power-split-no-activity power-split-truncated-activity \
  power-split-mismatch power-split-unparsed

# TT, SS and FF side by side, then the leakage of all three and the check against sign-off
power-split:
	mkdir -p $(POWER_WORK)
	@echo "power-split: TT, SS and FF sessions with $(POWER_THREADS) threads each, logs in $(POWER_WORK)"
	pids=""; \
	for corner in TT SS FF; do \
	  $(call power_session,$$corner,$(POWER_WORK)/$$corner) >$(POWER_WORK)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in TT SS FF; do \
	  echo "power-split: $$corner"; grep '^power_split:' $(POWER_WORK)/$$corner.log; \
	done; \
	test $$status -eq 0
	$(call power_summary,$(POWER_WORK),$(POWER_WORK)/summary.txt,$(POWER_REPORT))

# Each of these must see the power split fail
# The two session cases run side by side with POWER_THREADS threads each.
power-split-failing:
	mkdir -p $(POWER_WORK)/failing
	status=0; \
	$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) power-split-no-activity \
	  >$(POWER_WORK)/failing/no_activity.make.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) power-split-truncated-activity \
	  >$(POWER_WORK)/failing/truncated_activity.make.log 2>&1 & second=$$!; \
	echo "power-split-failing: two sessions on bad activity files, logs in $(POWER_WORK)/failing"; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	tail -n 2 $(POWER_WORK)/failing/no_activity.make.log $(POWER_WORK)/failing/truncated_activity.make.log; \
	for case in power-split-mismatch power-split-unparsed; do \
	  $(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $$case || status=1; \
	done; \
	test $$status -eq 0 && echo "power-split-failing: every case failed with its own message, as it must"

# An activity file whose table is empty
power-split-no-activity:
	$(call power_expect_failure,no_activity,^power_split: FAIL: the activity file .* annotates none of the,\
	  $(call power_session,TT,$(POWER_WORK)/failing/no_activity,POWER_ACTIVITY=$(POWER_CASES)/no_activity.tcl))
	@echo "power-split-no-activity: the power split failed on the empty activity file, as it must"

# The sign-off activity cut after its first 20,000 pins
power-split-truncated-activity:
	mkdir -p $(POWER_WORK)/failing
	$(POWER_CASES)/truncate_activity.sh $(POWER_SIGNOFF)/activity/activity.tcl 20000 \
	  $(POWER_WORK)/failing/truncated_activity.tcl
	$(call power_expect_failure,truncated_activity,^power_split: FAIL: .* pins (.*) have no annotated activity,\
	  $(call power_session,TT,$(POWER_WORK)/failing/truncated,POWER_ACTIVITY=$(POWER_WORK)/failing/truncated_activity.tcl))
	@echo "power-split-truncated-activity: the power split failed on the truncated activity file, as it must"

# Rows whose internal power lies 0.1 mW above the sign-off report beside them
power-split-mismatch:
	$(call power_expect_failure,mismatch,^power_split: FAIL: the split disagrees with .*internal_power_mw,\
	  $(call power_summary,$(POWER_CASES)/mismatch,$(POWER_WORK)/failing/mismatch.txt,$(POWER_CASES)/mismatch/report.json))
	@echo "power-split-mismatch: the summary failed on the figure that sign-off does not share, as it must"

# A row that the summary cannot read
power-split-unparsed:
	$(call power_expect_failure,unparsed,^power_split: FAIL: unparsed line 4 of .*/unparsed/SS/power_split.tsv,\
	  $(call power_summary,$(POWER_CASES)/unparsed,$(POWER_WORK)/failing/unparsed.txt,))
	@echo "power-split-unparsed: the summary failed on the unreadable row, as it must"
