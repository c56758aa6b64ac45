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
include flow/grade_1200.mk
include scripts/bench_period.mk

PLACED := $(FLOW_RESULTS)/3_3_place_gp.odb
RUN_NAME ?= signoff
PYTHON_EXE ?= python3

.PHONY: ci bench mutants coverage revisit place early check-floorplan place-grades rf-slack signoff base-signoff \
  synth-paths synth-paths-failing \
  base-checks ir-map tables drc-draws clean eco-signoff eco-signoff-run eco-checks place-grades-failing worst-paths-failing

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

# Both grades: the base layout through GDS, then every sign-off check and the project's own checks on
# the routed layout, scan capture timing among them, and the equivalence proofs of the mutants that
# change no output; then the leakage recovery ECO on that layout with its own sign-off and checks.
# The base layout's checks run beside the ECO, with their log in build/base_checks.log. The 1.2 GHz
# grade's flow runs from the start beside the base flow, with its log in build/grade_flow.log. Its
# sign-off reads the base layout's final database for the pins and outline, so it starts once both
# flows are done and runs beside the ECO, with its checks, logged in build/grade_checks.log.
# Keep every tool command out of this recipe and of eco-signoff: make -n runs each line that calls
# make, and would run a sign-off on such a line too.
signoff: FLOW_THREADS = 8
signoff:
	status=0; \
	mkdir -p build; \
	$(MAKE) grade-flow >build/grade_flow.log 2>&1 & grade=$$!; \
	if $(MAKE) flow-gds check-floorplan FLOW_THREADS=$(FLOW_THREADS); then \
	  $(MAKE) base-signoff || status=1; \
	  $(MAKE) base-checks >build/base_checks.log 2>&1 & checks=$$!; \
	  if wait $$grade; then \
	    { failed=0; $(MAKE) grade-signoff || failed=1; $(MAKE) grade-checks || failed=1; exit $$failed; } \
	      >build/grade_checks.log 2>&1 & grade=$$!; \
	  else \
	    echo "signoff: FAIL: the 1.2 GHz grade's flow stopped, see build/grade_flow.log" >build/grade_checks.log; \
	    status=1; \
	  fi; \
	  $(MAKE) eco-signoff || status=1; \
	  wait $$checks || status=1; \
	  cat build/base_checks.log; \
	else \
	  status=1; \
	fi; \
	wait $$grade || status=1; \
	tail -n 200 build/grade_flow.log; \
	cat build/grade_checks.log; \
	exit $$status

# Full sign-off of the base layout
base-signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j 8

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
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/leakage -j 8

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
# One clock query of the endpoint cells: $(1) mode
tables_clocks = CLOCKS_MODE=$(1) CLOCKS_CORNER=SS CLOCKS_ODB=$(FLOW_RESULTS)/6_final.odb \
  CLOCKS_SPEF=$(TABLES_SIGNOFF)/parasitics/SS.spef CLOCKS_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
  CLOCKS_PATCHED_DIR=$(TABLES_SIGNOFF)/liberty CLOCKS_TABLE=$(TABLES_OUT)/endpoint_clocks_$(1).tsv \
  openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_clocks.tcl
tables:
	mkdir -p $(TABLES_OUT)
	$(call tables_clocks,func)
	$(call tables_clocks,shift)
	$(PYTHON_EXE) scripts/timing_table.py $(TABLES_SIGNOFF) --clocks $(TABLES_OUT)/endpoint_clocks_func.tsv \
	  $(TABLES_OUT)/endpoint_clocks_shift.tsv --rst $(TABLES_OUT)/timing.rst --run $(RUN_NAME) \
	  $(if $(TABLES_PAGE),--update $(TABLES_PAGE))
	WORST_ODB=$(FLOW_RESULTS)/6_final.odb WORST_SPEF=$(TABLES_SIGNOFF)/parasitics/SS.spef \
	  WORST_FF_SPEF=$(TABLES_SIGNOFF)/parasitics/FF.spef WORST_PATCHED_DIR=$(TABLES_SIGNOFF)/liberty \
	  WORST_TABLE=$(TABLES_OUT)/worst_paths.txt WORST_WORK=$(TABLES_OUT)/worst_paths WORST_RUN=$(RUN_NAME) \
	  tclsh scripts/worst_paths.tcl

# Endpoints with the least slack in the synthesized netlist, timed on one clock with no wires
# SYNTH_PATHS_NETLIST selects another netlist, FLOW_VARIANT the period.
SYNTH_PATHS_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
synth_paths = SYNTH_NETLIST=$(1) SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SYNTH_PATH_COUNT=$(or $(SYNTH_PATH_COUNT),10) \
  SYNTH_PATHS_TO='$(SYNTH_PATHS_TO)' \
  sta -no_splash -exit scripts/synth_paths.tcl
synth-paths:
	@mkdir -p build/synth_paths
	@$(call synth_paths,$(SYNTH_PATHS_NETLIST)) >build/synth_paths/sta.log 2>&1; status=$$?; \
	  grep -v '^Warning' build/synth_paths/sta.log; exit $$status

# A missing netlist and a period that is not a number, each of which must fail
synth-paths-failing:
	@mkdir -p build/synth_paths
	@$(call synth_paths,build/synth_paths/missing.v) >build/synth_paths/missing.log 2>&1; \
	  test $$? -ne 0 && grep '^synth_paths: FAIL' build/synth_paths/missing.log || \
	  { echo "synth-paths-failing: FAIL: a missing netlist passed"; exit 1; }
	@MANGROVE_CORE_PERIOD=fast $(call synth_paths,$(SYNTH_PATHS_NETLIST)) >build/synth_paths/period.log 2>&1; \
	  test $$? -ne 0 && grep '^synth_paths: FAIL' build/synth_paths/period.log || \
	  { echo "synth-paths-failing: FAIL: a period of 'fast' passed"; exit 1; }
	@echo "synth-paths-failing: both bad inputs failed, as they must"

# Bad inputs that the worst path excerpt must refuse
worst-paths-failing:
	WORST_CASES_WORK=$(CURDIR)/build/worst_paths/cases tests/cases/worst_paths_cases.sh

# DRC on further window draws of the routed layout, after a full sign-off
# Each seed draws other windows, and the coverage script maps those that the draws reach together.
# DRC_CONFIG, DRC_FULL and DRC_PREFIX select another layout's configuration, full run and folders
# (the ECO's: signoff/mangrove_srch_leakage.toml, build/signoff/leakage, build/signoff/leakage-drc-seed;
# the 1.2 GHz grade's: signoff/mangrove_srch_1200.toml, build/signoff/grade1200,
# build/signoff/grade1200-drc-seed).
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
ci: bench coverage revisit mutants place-grades xcheck scan-shift vt-share map-bench map-bench-mutant

# Placement, early sign-off and floorplan check of both grades side by side, 4 threads each
# Each grade's log is printed once both have finished. PLACE_MAKEFILE and PLACE_LOGS name another
# makefile with the same steps and another log folder.
PLACE_MAKEFILE ?= Makefile
PLACE_LOGS ?= build
place-grades:
	status=0; \
	mkdir -p $(PLACE_LOGS); \
	$(MAKE) -f $(PLACE_MAKEFILE) place early check-floorplan FLOW_THREADS=4 >$(PLACE_LOGS)/place_base.log 2>&1 & base=$$!; \
	$(MAKE) -f $(PLACE_MAKEFILE) grade-early grade-check-floorplan FLOW_THREADS=4 >$(PLACE_LOGS)/place_1200.log 2>&1 & \
	grade=$$!; \
	wait $$base; base_status=$$?; \
	wait $$grade; grade_status=$$?; \
	cat $(PLACE_LOGS)/place_base.log $(PLACE_LOGS)/place_1200.log; \
	test $$base_status -eq 0 || { status=1; echo "place-grades: FAIL: the base grade's steps failed, see $(PLACE_LOGS)/place_base.log"; }; \
	test $$grade_status -eq 0 || { status=1; echo "place-grades: FAIL: the 1.2 GHz grade's steps failed, see $(PLACE_LOGS)/place_1200.log"; }; \
	exit $$status

# The same on stand-in steps of which the grade's fail, which must fail after both logs are printed
place-grades-failing:
	mkdir -p build/place_grades_failing
	$(MAKE) --no-print-directory place-grades PLACE_MAKEFILE=tests/cases/place_grades_one_failing.mk \
	  PLACE_LOGS=build/place_grades_failing >build/place_grades_failing/make.log 2>&1; status=$$?; \
	  cat build/place_grades_failing/make.log; \
	  test $$status -ne 0 \
	  && grep -q "^place-grades: FAIL: the 1.2 GHz grade's steps failed" build/place_grades_failing/make.log \
	  && ! grep -q "^place-grades: FAIL: the base grade" build/place_grades_failing/make.log \
	  && grep -q '^check-floorplan: base step done' build/place_grades_failing/make.log
	@echo "place-grades-failing: place-grades failed on the failing grade with both logs printed, as it must"

clean:
	rm -rf build/flow build/signoff build/own build/tables build/revisit build/capture build/handoff build/ir_peak build/formal

# Static IR drop map from the last full sign-off run
IR_MAP_SIGNOFF ?= build/signoff/full
IR_MAP_PNG ?= doc/ir_drop.png
ir-map:
	mkdir -p $(dir $(IR_MAP_PNG))
	$(PYTHON_EXE) scripts/ir_map.py $(IR_MAP_SIGNOFF)/ir $(IR_MAP_PNG)
