# Scan capture timing on the routed layout

CAPTURE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CAPTURE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CAPTURE_WORK ?= $(CAPTURE_PROJECT)/build/capture
CAPTURE_ODB ?= $(CAPTURE_PROJECT)/build/flow/results/asap7/mangrove_srch/base/6_final.odb
CAPTURE_SIGNOFF ?= $(CAPTURE_PROJECT)/build/signoff/full
CAPTURE_PARASITICS ?= $(CAPTURE_SIGNOFF)/parasitics
CAPTURE_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CAPTURE_THREADS ?= 4
CAPTURE_CASES = $(CAPTURE_PROJECT)/tests/cases/capture_timing

# One openroad session for a corner: $(1) corner, $(2) checks, $(3) output folder, then extra settings
capture_session = CAPTURE_STEP=corner CAPTURE_CORNER=$(1) CAPTURE_CHECKS="$(2)" CAPTURE_OUT=$(3) \
  CAPTURE_ODB=$(CAPTURE_ODB) CAPTURE_SPEF=$(CAPTURE_PARASITICS)/$(1).spef \
  CAPTURE_LIB_DIR=$(CAPTURE_LIB_DIR) CAPTURE_PATCHED_DIR=$(CAPTURE_SIGNOFF)/liberty $(4) \
  openroad -no_init -no_splash -threads $(CAPTURE_THREADS) -exit $(CAPTURE_PROJECT)/scripts/capture_timing.tcl

# Run a check that must fail: $(1) case name, $(2) expected message, $(3) command
capture_expect_failure = mkdir -p $(CAPTURE_WORK)/failing; \
  { $(3); } >$(CAPTURE_WORK)/failing/$(1).log 2>&1; status=$$?; \
  cat $(CAPTURE_WORK)/failing/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(CAPTURE_WORK)/failing/$(1).log

.PHONY: capture-timing capture-timing-failing capture-timing-short-period capture-timing-unclocked \
  capture-timing-no-parasitics capture-timing-unparsed capture-timing-missing-section

# Setup at SS and hold at SS and FF in mode capture, one session after the other, and a table of
# the worst paths
capture-timing:
	mkdir -p $(CAPTURE_WORK)
	env -u CAPTURE_TEST_PERIOD -u CAPTURE_EDIT $(call capture_session,SS,setup hold,$(CAPTURE_WORK)/SS)
	env -u CAPTURE_TEST_PERIOD -u CAPTURE_EDIT $(call capture_session,FF,hold,$(CAPTURE_WORK)/FF)
	CAPTURE_STEP=table CAPTURE_WORK=$(CAPTURE_WORK) CAPTURE_TABLE=$(CAPTURE_WORK)/capture_timing.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(CAPTURE_PROJECT)/scripts/capture_timing.tcl

# Each of these must see the capture check fail
# The cases run one after the other, even under make -j, so that no more than one session holds
# CAPTURE_THREADS threads at a time.
CAPTURE_FAILING_CASES = capture-timing-short-period capture-timing-unclocked capture-timing-no-parasitics \
  capture-timing-unparsed capture-timing-missing-section

capture-timing-failing:
	status=0; \
	for case in $(CAPTURE_FAILING_CASES); do \
	  $(MAKE) --no-print-directory -f $(CAPTURE_MAKEFILE) $$case || status=1; \
	done; \
	test $$status -eq 0 && echo "capture-timing-failing: every case failed with its own message, as it must"

# Both clocks at 300 ps, which the functional paths cannot meet
capture-timing-short-period:
	$(call capture_expect_failure,short_period,^capture_timing: FAIL: setup at SS on clock core_clk: slack -,\
	  $(call capture_session,SS,setup hold,$(CAPTURE_WORK)/failing/short_period,CAPTURE_TEST_PERIOD=300))
	@echo "capture-timing-short-period: the capture check failed on the 300 ps period, as it must"

# The fabric clock cut behind its port, which leaves the fabric registers unclocked
capture-timing-unclocked:
	$(call capture_expect_failure,unclocked,^capture_timing: FAIL: check_setup at SS: .*unclocked register,\
	  $(call capture_session,SS,setup hold,$(CAPTURE_WORK)/failing/unclocked,CAPTURE_EDIT=$(CAPTURE_CASES)/cut_fabric_clock.tcl))
	@echo "capture-timing-unclocked: the capture check failed on the unclocked registers, as it must"

# Parasitics that a sign-off run has not left
capture-timing-no-parasitics: CAPTURE_PARASITICS = $(CAPTURE_WORK)/failing/missing
capture-timing-no-parasitics:
	$(call capture_expect_failure,no_parasitics,^capture_timing: FAIL: cannot read .*/failing/missing/SS.spef,\
	  $(call capture_session,SS,setup hold,$(CAPTURE_WORK)/failing/no_parasitics))
	@echo "capture-timing-no-parasitics: the capture check failed on the missing parasitics, as it must"

# A result line that the table step cannot read
capture-timing-unparsed:
	$(call capture_expect_failure,unparsed,^capture_timing: FAIL: unparsed line 4 of .*/unparsed/FF/slacks.tsv,\
	  CAPTURE_STEP=table CAPTURE_WORK=$(CAPTURE_CASES)/unparsed CAPTURE_TABLE=$(CAPTURE_WORK)/failing/unparsed.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(CAPTURE_PROJECT)/scripts/capture_timing.tcl)
	@echo "capture-timing-unparsed: the table step failed on the unreadable line, as it must"

# Results without the fabric_clk hold section at FF
capture-timing-missing-section:
	$(call capture_expect_failure,missing_section,^capture_timing: FAIL: no hold section for clock fabric_clk at FF,\
	  CAPTURE_STEP=table CAPTURE_WORK=$(CAPTURE_CASES)/missing_section CAPTURE_TABLE=$(CAPTURE_WORK)/failing/missing_section.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(CAPTURE_PROJECT)/scripts/capture_timing.tcl)
	@echo "capture-timing-missing-section: the table step failed on the missing section, as it must"
