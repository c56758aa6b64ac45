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

PLACED := $(FLOW_RESULTS)/3_3_place_gp.odb
RUN_NAME ?= signoff
PYTHON_EXE ?= python3

.PHONY: ci bench mutants coverage revisit place early check-floorplan rf-slack signoff ir-map tables \
  drc-draws clean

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
# scan capture timing among them, and the equivalence proofs of the mutants that change no output
signoff: FLOW_THREADS = 8
signoff: flow-gds check-floorplan
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j 8 || status=1; \
	RF_STAGE=6_final $(MAKE) rf-slack || status=1; \
	$(MAKE) own-checks DB_STAGE=6_final || status=1; \
	$(MAKE) capture-timing || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	$(MAKE) ir-map tables || status=1; \
	$(MAKE) handoff handoff-check || status=1; \
	exit $$status

# Timing by mode, corner and clock, and the ten worst functional paths, from the last full sign-off
tables:
	mkdir -p build/tables
	$(PYTHON_EXE) scripts/timing_table.py build/signoff/full --rst build/tables/timing.rst --run $(RUN_NAME)
	WORST_ODB=$(FLOW_RESULTS)/6_final.odb WORST_SPEF=build/signoff/full/parasitics/SS.spef \
	  WORST_RST=build/tables/worst_paths.rst WORST_RUN=$(RUN_NAME) openroad -no_init -no_splash -threads 2 -exit scripts/worst_paths.tcl

# DRC on further window draws of the routed layout, after a full sign-off
# Each seed draws other windows, and the coverage script maps those that the draws reach together.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
drc-draws:
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out build/signoff/drc-seed-$$seed -j 14 \
	    >build/signoff/drc-seed-$$seed.log 2>&1 || status=1; \
	  tail -n 2 build/signoff/drc-seed-$$seed.log; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/full $(foreach seed,$(DRC_SEEDS),build/signoff/drc-seed-$(seed)) \
	  || status=1; \
	exit $$status

# Everything that continuous integration runs
ci: bench coverage revisit mutants place early check-floorplan xcheck scan-shift vt-share

clean:
	rm -rf build/flow build/signoff build/own build/tables build/revisit build/capture build/handoff build/ir_peak build/formal

# Static IR drop map from the last full sign-off run
ir-map:
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/full/ir doc/ir_drop.png
