# Project checks outside the sign-off command

# Include this from the project Makefile after flow/orfs.mk. DB_STAGE picks the database of the
# flow's results for the scan shift and SLVT checks (6_final for the routed layout), or CHECK_DB
# names any database. Its chain listing must lie beside it as scan_chains.txt. The checks read the
# database and never build it, so run make place first.
OWN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_WORK ?= $(OWN_PROJECT)/build/own
DB_STAGE ?= 3_3_place_gp
CHECK_DB ?= $(FLOW_RESULTS)/$(DB_STAGE).odb
VT_LIMIT ?= 35
OWN_THREADS ?= 4

.PHONY: own-checks own-checks-failing scan-shift scan-shift-cut scan-shift-swap xcheck xcheck-no-reset \
  vt-share vt-share-swapped map-bench map-bench-mutant

own-checks: scan-shift xcheck vt-share map-bench

# Each of these must see its check fail
own-checks-failing: scan-shift-cut scan-shift-swap xcheck-no-reset vt-share-swapped map-bench-mutant

# Scan shift through every chain of the database's netlist
scan-shift:
	SCAN_WORK=$(OWN_WORK)/scan_shift SCAN_THREADS=$(OWN_THREADS) $(OWN_PROJECT)/scripts/scan_shift.sh $(CHECK_DB)

# The same with chain 5 cut, which must fail on that chain
scan-shift-cut:
	mkdir -p $(OWN_WORK)
	SCAN_WORK=$(OWN_WORK)/scan_cut SCAN_THREADS=$(OWN_THREADS) SCAN_EDIT=$(OWN_PROJECT)/tests/cases/scan_cut.tcl \
	  $(OWN_PROJECT)/scripts/scan_shift.sh $(CHECK_DB) >$(OWN_WORK)/scan_cut.log 2>&1; status=$$?; \
	  cat $(OWN_WORK)/scan_cut.log; \
	  test $$status -ne 0 && grep -q '^scan_shift: FAIL chain 5:' $(OWN_WORK)/scan_cut.log
	@echo "scan-shift-cut: the scan shift check failed on the cut chain, as it must"

# The same with two stages of chain 3 swapped, which must fail on the stage order
scan-shift-swap:
	mkdir -p $(OWN_WORK)
	SCAN_WORK=$(OWN_WORK)/scan_swap SCAN_THREADS=$(OWN_THREADS) SCAN_EDIT=$(OWN_PROJECT)/tests/cases/scan_swap.tcl \
	  $(OWN_PROJECT)/scripts/scan_shift.sh $(CHECK_DB) >$(OWN_WORK)/scan_swap.log 2>&1; status=$$?; \
	  cat $(OWN_WORK)/scan_swap.log; \
	  test $$status -ne 0 && grep -q '^scan_shift: FAIL chain 3: 2 of' $(OWN_WORK)/scan_swap.log
	@echo "scan-shift-swap: the scan shift check failed on the swapped stages, as it must"

# Four-state RTL run with no unknown control output after reset
# XCHECK_RTL names another RTL folder, such as a grade's patched copy.
XCHECK_RTL ?= $(OWN_PROJECT)/rtl
xcheck:
	XCHECK_WORK=$(OWN_WORK)/xcheck $(OWN_PROJECT)/scripts/xcheck.sh $(XCHECK_RTL)

# The same on a copy of the RTL without the interrupt status reset, which must fail
xcheck-no-reset:
	$(OWN_PROJECT)/tests/cases/xcheck_drop_reset.sh $(OWN_WORK)/xcheck_no_reset/rtl
	XCHECK_WORK=$(OWN_WORK)/xcheck_no_reset/sim $(OWN_PROJECT)/scripts/xcheck.sh $(OWN_WORK)/xcheck_no_reset/rtl \
	  >$(OWN_WORK)/xcheck_no_reset.log 2>&1; status=$$?; \
	  cat $(OWN_WORK)/xcheck_no_reset.log; \
	  test $$status -ne 0 && grep -q '^xcheck: .* ahb_irq is x at' $(OWN_WORK)/xcheck_no_reset.log
	@echo "xcheck-no-reset: the four-state check failed on the missing reset, as it must"

# Register map bench: every word of the address space read, written and read again at the ports
# MAP_RTL names another RTL folder, such as a grade's patched copy, and MAP_PERIOD_NS the core period.
MAP_RTL ?= $(OWN_PROJECT)/rtl
MAP_PERIOD_NS ?= 0.888
map-bench:
	MAP_WORK=$(OWN_WORK)/map_bench MAP_PERIOD_NS=$(MAP_PERIOD_NS) MAP_THREADS=$(OWN_THREADS) \
	  $(OWN_PROJECT)/scripts/map_bench.sh $(MAP_RTL)

# The same on a copy of the RTL whose finger decode compares three offset bits, which must fail on the
# first finger offset that the copy maps
map-bench-mutant:
	rm -rf $(OWN_WORK)/map_bench_mutant
	mkdir -p $(OWN_WORK)/map_bench_mutant
	cp -r $(OWN_PROJECT)/rtl $(OWN_WORK)/map_bench_mutant/rtl
	patch -s -p1 -d $(OWN_WORK)/map_bench_mutant <$(OWN_PROJECT)/tests/cases/map_bench_finger_offset.patch
	MAP_WORK=$(OWN_WORK)/map_bench_mutant/sim MAP_THREADS=$(OWN_THREADS) $(OWN_PROJECT)/scripts/map_bench.sh \
	  $(OWN_WORK)/map_bench_mutant/rtl >$(OWN_WORK)/map_bench_mutant.log 2>&1; status=$$?; \
	  cat $(OWN_WORK)/map_bench_mutant.log; \
	  test $$status -ne 0 \
	  && grep -q 'ERROR map: after reset: read 0x220 answered OKAY with 0x00000000, expected ERROR (unmapped)' \
	    $(OWN_WORK)/map_bench_mutant.log
	@echo "map-bench-mutant: the register map bench failed on the three-bit finger decode, as it must"

# SLVT share of the standard cells
vt-share:
	VT_ODB=$(CHECK_DB) VT_LIMIT=$(VT_LIMIT) openroad -no_init -no_splash -exit $(OWN_PROJECT)/scripts/vt_share.tcl

# The same on a copy with half the LVT cells swapped to SLVT, which must fail
vt-share-swapped:
	mkdir -p $(OWN_WORK)/vt_share
	VT_ODB=$(CHECK_DB) VT_SWAPPED_ODB=$(OWN_WORK)/vt_share/slvt_swapped.odb \
	  openroad -no_init -no_splash -exit $(OWN_PROJECT)/tests/cases/vt_swap.tcl
	VT_ODB=$(OWN_WORK)/vt_share/slvt_swapped.odb VT_LIMIT=$(VT_LIMIT) \
	  openroad -no_init -no_splash -exit $(OWN_PROJECT)/scripts/vt_share.tcl >$(OWN_WORK)/vt_share_swapped.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/vt_share_swapped.log; \
	  test $$status -ne 0 && grep -q '^vt_share: FAIL: SLVT is' $(OWN_WORK)/vt_share_swapped.log
	@echo "vt-share-swapped: the SLVT share check failed on the swapped copy, as it must"
