# Mangrove-SRCH build and sign-off

SIGNOFF_CONFIG := signoff/mangrove_srch.toml
include flow/orfs.mk
include scripts/own_checks.mk
include scripts/capture.mk
include scripts/slack_policy.mk
include scripts/power_split.mk
include scripts/ir_peak.mk
include formal/proofs.mk
include flow/handoff.mk
include flow/eco_leakage.mk
include scripts/vt_left.mk
include scripts/cell_flavors.mk

PLACED := $(FLOW_RESULTS)/3_3_place_gp.odb
RUN_NAME ?= signoff
PYTHON_EXE ?= python3

.PHONY: ci bench mutants coverage revisit place early check-floorplan rf-slack signoff base-checks ir-map tables \
  drc-draws clean eco-signoff eco-checks

# Function: lock, design description and the twelve bench runs
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Function: mutants drawn from the RTL
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Function: line and branch coverage of the bench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Function: hit count of every minimum_revisit cover of the register file
revisit:
	$(PYTHON_EXE) scripts/revisit_hits.py --bench build/revisit

# Layout: synthesis, floorplan, power grid, scan and global placement
place: flow-place-gp

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/early

# Floorplan and scan targets on the placed database
check-floorplan: flow-check-floorplan

# Worst setup slack of each register-file port
rf-slack: flow-rf-slack

# Layout through GDS, then every sign-off check and the project's own checks on the routed layout,
# scan capture timing among them, and the equivalence proofs of the mutants that change no output;
# then the leakage recovery ECO on that layout with its own sign-off and checks. The base layout's
# checks run beside the ECO, with their log in build/base_checks.log.
signoff: FLOW_THREADS = 8
signoff: flow-gds check-floorplan
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j 8 || status=1; \
	$(MAKE) base-checks >build/base_checks.log 2>&1 & checks=$$!; \
	$(MAKE) eco-signoff || status=1; \
	wait $$checks || status=1; \
	cat build/base_checks.log; \
	exit $$status

# The project's own checks on the base layout, after its sign-off
base-checks:
	status=0; \
	RF_STAGE=6_final $(MAKE) rf-slack || status=1; \
	$(MAKE) own-checks DB_STAGE=6_final || status=1; \
	$(MAKE) capture-timing || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	$(MAKE) ir-map tables IR_MAP_PNG=build/tables/ir_drop.png || status=1; \
	$(MAKE) handoff handoff-check || status=1; \
	exit $$status

# The leakage recovery ECO, its full sign-off and the project's checks on its layout
ECO_SIGNOFF_CONFIG := signoff/mangrove_srch_leakage.toml
eco-signoff: eco-leakage
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/leakage -j 8 || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Slack policy against the base layout, power split of both layouts, scan shift, SLVT share, capture
# timing, register-file port slack, the cells left at LVT and SLVT, the IR drop map, timing tables and the hand-off views with their
# read-back on the ECO's layout, and its drop at peak activity beside them (log in build/ir_peak_leakage.log)
ECO_CHECK_VARIANT = FLOW_VARIANT=$(ECO_VARIANT) ASAP7_USE_VT='LVT SLVT RVT'
eco-checks:
	status=0; \
	mkdir -p build; \
	$(MAKE) ir-peak $(ECO_CHECK_VARIANT) IR_WORK=$(CURDIR)/build/ir_peak_leakage IR_RUN=$(RUN_NAME) \
	  >build/ir_peak_leakage.log 2>&1 & peak=$$!; \
	$(MAKE) endpoint-tables || status=1; \
	$(MAKE) endpoint-tables ENDPOINT_ODB=$(ECO_RESULTS)/6_final.odb ENDPOINT_SIGNOFF=$(CURDIR)/build/signoff/leakage \
	  ENDPOINT_WORK=$(CURDIR)/build/endpoints/leakage || status=1; \
	$(MAKE) slack-policy || status=1; \
	$(MAKE) power-split POWER_WORK=$(CURDIR)/build/power/base || status=1; \
	$(MAKE) power-split POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_SIGNOFF=$(CURDIR)/build/signoff/leakage \
	  POWER_REPORT=$(CURDIR)/build/signoff/leakage/report.json POWER_WORK=$(CURDIR)/build/power/leakage || status=1; \
	$(MAKE) scan-shift vt-share CHECK_DB=$(ECO_RESULTS)/6_final.odb OWN_WORK=$(CURDIR)/build/own_leakage || status=1; \
	$(MAKE) capture-timing CAPTURE_ODB=$(ECO_RESULTS)/6_final.odb CAPTURE_SIGNOFF=$(CURDIR)/build/signoff/leakage \
	  CAPTURE_WORK=$(CURDIR)/build/capture_leakage || status=1; \
	$(MAKE) eco-rf-slack || status=1; \
	$(MAKE) vt-left || status=1; \
	$(MAKE) ir-map tables $(ECO_CHECK_VARIANT) IR_MAP_SIGNOFF=build/signoff/leakage TABLES_SIGNOFF=build/signoff/leakage \
	  TABLES_OUT=build/tables_leakage || status=1; \
	$(MAKE) handoff handoff-check $(ECO_CHECK_VARIANT) HANDOFF_VTS='LVT SLVT RVT' \
	  HANDOFF_WORK=$(CURDIR)/build/handoff_leakage || status=1; \
	wait $$peak || status=1; \
	grep '^ir-peak\|^ir_result\|FAIL' build/ir_peak_leakage.log; \
	exit $$status

# Timing by mode, corner and clock, and the ten worst functional paths, from the last full sign-off
# TABLES_SIGNOFF and TABLES_OUT select another full run and folder, FLOW_VARIANT its layout.
TABLES_SIGNOFF ?= build/signoff/full
TABLES_OUT ?= build/tables
tables:
	mkdir -p $(TABLES_OUT)
	$(PYTHON_EXE) scripts/timing_table.py $(TABLES_SIGNOFF) --rst $(TABLES_OUT)/timing.rst --run $(RUN_NAME)
	WORST_ODB=$(FLOW_RESULTS)/6_final.odb WORST_SPEF=$(TABLES_SIGNOFF)/parasitics/SS.spef \
	  WORST_RST=$(TABLES_OUT)/worst_paths.rst WORST_RUN=$(RUN_NAME) openroad -no_init -no_splash -threads 2 -exit scripts/worst_paths.tcl

# DRC on further window draws of the routed layout, after a full sign-off
# Each seed draws other windows, and the coverage script maps those that the draws reach together.
# DRC_CONFIG, DRC_FULL and DRC_PREFIX select another layout's configuration, full run and folders
# (the ECO's: signoff/mangrove_srch_leakage.toml, build/signoff/leakage, build/signoff/leakage-drc-seed).
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_FULL ?= build/signoff/full
DRC_PREFIX ?= build/signoff/drc-seed
DRC_JOBS ?= 14
drc-draws:
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(DRC_CONFIG) --only drc --seed $$seed --out $(DRC_PREFIX)-$$seed -j $(DRC_JOBS) \
	    >$(DRC_PREFIX)-$$seed.log 2>&1 || status=1; \
	  tail -n 2 $(DRC_PREFIX)-$$seed.log; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_FULL) $(foreach seed,$(DRC_SEEDS),$(DRC_PREFIX)-$(seed)) \
	  || status=1; \
	exit $$status

# Everything that continuous integration runs
ci: bench coverage revisit mutants place early check-floorplan xcheck scan-shift vt-share

clean:
	rm -rf build/flow build/signoff build/own build/tables build/revisit build/capture build/handoff build/ir_peak build/formal

# Static IR drop map from the last full sign-off run
IR_MAP_SIGNOFF ?= build/signoff/full
IR_MAP_PNG ?= doc/ir_drop.png
ir-map:
	mkdir -p $(dir $(IR_MAP_PNG))
	$(PYTHON_EXE) scripts/ir_map.py $(IR_MAP_SIGNOFF)/ir $(IR_MAP_PNG)
