# Layout pictures by threshold flavor

FLAVOR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAVOR_RESULTS ?= $(FLAVOR_PROJECT)/build/flow/results/asap7/mangrove_srch
FLAVOR_WORK ?= $(FLAVOR_PROJECT)/build/flavors
FLAVOR_PICTURES ?= $(FLAVOR_PROJECT)/runs
FLAVOR_THREADS ?= 1
FLAVOR_CASES = $(FLAVOR_PROJECT)/tests/cases
FLAVOR_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Table of one layout's standard cells: $(1) database, $(2) table
flavor_table = FLAVOR_ODB=$(1) FLAVOR_TABLE=$(2) \
  openroad -no_init -no_splash -threads $(FLAVOR_THREADS) -exit $(FLAVOR_PROJECT)/scripts/cell_flavors.tcl

# Table and picture of one layout: $(1) variant, $(2) run name
# The picture is drawn from the project folder, so that its source note names the table there.
define flavor_picture
	@echo "flavor-pictures: $(1) layout as run $(2)"
	mkdir -p $(FLAVOR_WORK)/$(1)
	$(call flavor_table,$(FLAVOR_RESULTS)/$(1)/6_final.odb,$(FLAVOR_WORK)/$(1)/cell_flavors.tsv) \
	  >$(FLAVOR_WORK)/$(1)/cell_flavors.log 2>&1; status=$$?; \
	  grep '^cell_flavors' $(FLAVOR_WORK)/$(1)/cell_flavors.log; test $$status -eq 0
	cd $(FLAVOR_PROJECT) && $(FLAVOR_PYTHON) scripts/render_layout.py --flavors --run $(2) \
	  $(patsubst $(FLAVOR_PROJECT)/%,%,$(FLAVOR_WORK)/$(1)/cell_flavors.tsv) $(FLAVOR_PICTURES)/$(2)-flavors.png
endef

# Run a table session that must fail: $(1) case name, $(2) database, $(3) expected message
flavor_expect_failure = mkdir -p $(FLAVOR_WORK)/failing; \
  $(call flavor_table,$(2),$(FLAVOR_WORK)/failing/$(1).tsv) >$(FLAVOR_WORK)/failing/$(1).log 2>&1; status=$$?; \
  grep '^cell_flavors' $(FLAVOR_WORK)/failing/$(1).log; \
  test $$status -ne 0 && grep -q '$(3)' $(FLAVOR_WORK)/failing/$(1).log

.PHONY: flavor-pictures flavor-pictures-failing

# Standard cells by flavor on the ECO's layout and on the base layout
flavor-pictures:
	$(call flavor_picture,leakage,release-1.3)
	$(call flavor_picture,base,release-1.2)

# Each of these must see the table or the picture fail
# The second case reuses the flavorless database of the vt-left cases.
flavor-pictures-failing:
	$(call flavor_expect_failure,missing_odb,$(FLAVOR_WORK)/failing/missing.odb,^cell_flavors: FAIL: cannot read .*/failing/missing.odb)
	@echo "flavor-pictures-failing: the table failed on the missing database, as it must"
	mkdir -p $(FLAVOR_WORK)/failing
	VT_LEFT_ODB=$(FLAVOR_RESULTS)/leakage/6_final.odb VT_LEFT_CASE_ODB=$(FLAVOR_WORK)/failing/flavorless.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(FLAVOR_CASES)/vt_left/flavorless.tcl
	$(call flavor_expect_failure,flavorless,$(FLAVOR_WORK)/failing/flavorless.odb,^cell_flavors: FAIL: no flavor suffix on the masters of 1 of [0-9]* standard cells. such as INVx[0-9]*)
	@echo "flavor-pictures-failing: the table failed on the cell without a flavor, as it must"
	$(FLAVOR_PYTHON) $(FLAVOR_PROJECT)/scripts/render_layout.py --flavors --run unknown-flavor \
	  $(FLAVOR_CASES)/cell_flavors/unknown_flavor.tsv $(FLAVOR_WORK)/failing/unknown_flavor.png \
	  >$(FLAVOR_WORK)/failing/unknown_flavor.log 2>&1; status=$$?; \
	  cat $(FLAVOR_WORK)/failing/unknown_flavor.log; \
	  test $$status -ne 0 && grep -q '^render_layout: FAIL: cell _000003_ of unknown flavor SRAM' $(FLAVOR_WORK)/failing/unknown_flavor.log
	@echo "flavor-pictures-failing: the picture failed on the cell of an unknown flavor, as it must"
