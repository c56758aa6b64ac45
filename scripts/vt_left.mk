# Cells left at LVT and SLVT after the leakage recovery

VT_LEFT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VT_LEFT_ODB ?= $(VT_LEFT_PROJECT)/build/flow/results/asap7/mangrove_srch/leakage/6_final.odb
VT_LEFT_SIGNOFF ?= $(VT_LEFT_PROJECT)/build/signoff/full
VT_LEFT_WORK ?= $(VT_LEFT_PROJECT)/build/vt_left
VT_LEFT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_LEFT_THREADS ?= 4
VT_LEFT_CASES = $(VT_LEFT_PROJECT)/tests/cases/vt_left

# One openroad session in mode func at SS: $(1) output folder, then extra settings
# The ECO changes no wire, so the base layout's parasitics serve for its layout too.
vt_left_session = VT_LEFT_ODB=$(VT_LEFT_ODB) VT_LEFT_SPEF=$(VT_LEFT_SIGNOFF)/parasitics/SS.spef \
  VT_LEFT_LIB_DIR=$(VT_LEFT_LIB_DIR) VT_LEFT_PATCHED_DIR=$(VT_LEFT_SIGNOFF)/liberty VT_LEFT_OUT=$(1) $(2) \
  openroad -no_init -no_splash -threads $(VT_LEFT_THREADS) -exit $(VT_LEFT_PROJECT)/scripts/vt_left.tcl

# Run a session that must fail: $(1) case name, $(2) expected message, $(3) extra settings
vt_left_expect_failure = mkdir -p $(VT_LEFT_WORK)/failing; \
  $(call vt_left_session,$(VT_LEFT_WORK)/failing/$(1),$(3)) >$(VT_LEFT_WORK)/failing/$(1).log 2>&1; status=$$?; \
  grep '^vt_left' $(VT_LEFT_WORK)/failing/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(VT_LEFT_WORK)/failing/$(1).log

.PHONY: vt-left vt-left-failing

# Table and summary of the cells left at LVT and SLVT, by unit, class and setup slack
vt-left:
	mkdir -p $(VT_LEFT_WORK)
	@echo "vt-left: timing $(VT_LEFT_ODB) with $(VT_LEFT_THREADS) threads, log in $(VT_LEFT_WORK)/vt_left.log"
	$(call vt_left_session,$(VT_LEFT_WORK)) >$(VT_LEFT_WORK)/vt_left.log 2>&1; status=$$?; \
	  grep '^vt_left' $(VT_LEFT_WORK)/vt_left.log; \
	  test $$status -eq 0 && cat $(VT_LEFT_WORK)/summary.txt

# Each of these must see the report fail
# The second case swaps one LVT cell of a copy of the database to a master named without a
# flavor suffix.
vt-left-failing:
	$(call vt_left_expect_failure,missing_spef,^vt_left: FAIL: cannot read .*/failing/missing.spef,\
	  VT_LEFT_SPEF=$(VT_LEFT_WORK)/failing/missing.spef)
	@echo "vt-left-failing: the report failed on the missing parasitics, as it must"
	VT_LEFT_ODB=$(VT_LEFT_ODB) VT_LEFT_CASE_ODB=$(VT_LEFT_WORK)/failing/flavorless.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(VT_LEFT_CASES)/flavorless.tcl
	$(call vt_left_expect_failure,flavorless,^vt_left: FAIL: no flavor suffix on the masters of 1 of [0-9]* standard cells. such as INVx[0-9]*,\
	  VT_LEFT_ODB=$(VT_LEFT_WORK)/failing/flavorless.odb)
	@echo "vt-left-failing: the report failed on the cell without a flavor, as it must"
