# 1.2 GHz speed grade

# Include this from the project Makefile after flow/orfs.mk and flow/eco_leakage.mk. The grade is
# the flow variant 1200, built from synthesis at an 833 ps core period, and every step below runs
# with FLOW_VARIANT set to it, so that make exports that period to the tools. Its sign-off keeps the
# ports, pins and outline of the base layout, so it must run after the base flow. The grade's
# design is the RTL with the patch eco/grade_1200.patch, copied by grade-rtl, on which every step
# below that reads the RTL depends.
GRADE_VARIANT := 1200
GRADE_SETTINGS := FLOW_VARIANT=$(GRADE_VARIANT)
GRADE_RESULTS := $(FLOW_WORK)/results/asap7/mangrove_srch/$(GRADE_VARIANT)
GRADE_SIGNOFF_CONFIG := signoff/mangrove_srch_1200.toml
GRADE_SIGNOFF := build/signoff/grade1200
GRADE_FLOW_THREADS := 6

# The specification's macro power, scaled with the clock to 1.2 GHz (mW)
GRADE_MACROS := fakeram_256x64 2.134 fakeram7_64x28 0.534

# Bench margin below the grade's period (ns)
GRADE_BENCH_PERIOD_NS := 0.820

# Patched copy of the RTL, which flow/config.mk reads for the variant
GRADE_RTL_SOURCE ?= rtl
GRADE_PATCH ?= eco/grade_1200.patch
GRADE_RTL_WORK ?= build/grade_1200_rtl
GRADE_RTL = $(GRADE_RTL_WORK)/rtl
GRADE_DESIGN := design_1200.json

# Mutants of the patched bridge
# Each runs the bench at the grade's margin first, then at the 1.125 GHz period, which the grade
# must also serve: a counter that wraps shows only where the acknowledge comes late.
GRADE_MUTANT_PERIODS := $(GRADE_BENCH_PERIOD_NS) 0.888
GRADE_MUTANTS ?= $(sort $(wildcard tests/cases/grade_1200_mutants/*.patch))
GRADE_MUTANT_WORK ?= build/grade_mutants

# Proof of the patched bridge's acknowledge condition
# formal/grade_bridge.sby holds bus_bridge_fabric, with every input free, to the condition of the
# interface: an access ends without the core in reset only on the acknowledge once the request has
# been up three cycles, and does end then. Each mutant runs it on its own copy before the bench.
GRADE_BRIDGE_PROOF_WORK ?= build/grade_bridge_proof
GRADE_BRIDGE_MUTANT ?= tests/cases/grade_1200_mutants/ack_stuck_high.patch

.PHONY: grade-bridge-proof grade-bridge-proof-failing grade-pin-file grade-pin-file-check grade-pin-file-failing

# Pin file of the grade, written from the 1.125 GHz layout's final database
GRADE_PIN_FILE := flow/pins_1125.tcl
GRADE_PIN_SOURCE = $(FLOW_WORK)/results/asap7/mangrove_srch/base/6_final.odb
GRADE_PIN_SOURCE_NAME := the 1.125 GHz layout (release 1.3)
grade_pin_file = PIN_SOURCE_ODB=$(1) PIN_FILE=$(2) PIN_SOURCE_NAME="$(GRADE_PIN_SOURCE_NAME)" \
  openroad -no_init -no_splash -threads 1 -exit scripts/pin_file.tcl

.PHONY: grade-rtl grade-rtl-failing grade-rtl-dates grade-flow grade-place grade-early grade-check-floorplan \
  grade-signoff grade-checks grade-mutants grade-mutants-failing

# Apply a patch to the rtl folder in a scratch folder: $(1) patch, $(2) folder, $(3) log
# An offset or fuzz would mean that the patch was made against other RTL, so any message but the
# file name counts as a failure.
grade_apply = { patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(2) <$(1) >$(3) 2>&1 \
  && ! grep -v '^patching file ' $(3) >/dev/null; }

# Run the bridge proof on a copy of the bridge in a fresh folder: $(1) bus_bridge_fabric.sv, $(2) folder
# Sets proof to the status that sby wrote: PASS, FAIL for a counterexample, TIMEOUT, UNKNOWN, ERROR,
# or none when sby wrote none.
grade_bridge_prove = rm -rf $(2); mkdir -p $(2); \
  cp formal/grade_bridge.sby formal/grade_bridge_harness.sv $(2)/ && cp $(1) $(2)/bus_bridge_fabric.sv \
  && (cd $(2) && sby -f grade_bridge.sby >sby.log 2>&1); \
  proof=$$(awk '{ print $$1; exit }' $(2)/grade_bridge/status 2>/dev/null); proof=$${proof:-none}
# The assertions that a counterexample of the proof in $(1) breaks, one a line
grade_bridge_failed = grep -hs 'Assert failed in ' $(1)/sby.log | sed 's/.*Assert failed in [^:]*: */  counterexample to /' | sort -u

# Copy of the RTL with the grade's patch
# A file is written only when its content changes, because ORFS and make go by dates: an unchanged
# copy must not start synthesis again. The patch is applied in a temporary folder outside the project
# to leave even the folder dates alone.
grade-rtl:
	@set -e; \
	mkdir -p $(GRADE_RTL); \
	patching=$$(mktemp -d); \
	trap 'rm -rf '$$patching EXIT; \
	cp -r $(GRADE_RTL_SOURCE)/. $$patching/rtl; \
	if ! $(call grade_apply,$(GRADE_PATCH),$$patching,$$patching/patch.log); then \
	  cat $$patching/patch.log; \
	  echo "grade-rtl: FAIL: $(GRADE_PATCH) does not apply cleanly to $(GRADE_RTL_SOURCE), $(GRADE_RTL) is left as it was"; \
	  exit 1; \
	fi; \
	changed=0; \
	for file in $$(cd $$patching/rtl && find . -type f | sort); do \
	  if ! cmp -s $$patching/rtl/$$file $(GRADE_RTL)/$$file; then \
	    mkdir -p $$(dirname $(GRADE_RTL)/$$file); \
	    cp $$patching/rtl/$$file $(GRADE_RTL)/$$file.new; \
	    mv $(GRADE_RTL)/$$file.new $(GRADE_RTL)/$$file; \
	    echo "grade-rtl: wrote $${file#./}"; \
	    changed=$$((changed + 1)); \
	  fi; \
	done; \
	for file in $$(cd $(GRADE_RTL) && find . -type f | sort); do \
	  if [ ! -e $$patching/rtl/$$file ]; then \
	    rm $(GRADE_RTL)/$$file; \
	    echo "grade-rtl: removed $${file#./}, which is not in $(GRADE_RTL_SOURCE)"; \
	    changed=$$((changed + 1)); \
	  fi; \
	done; \
	echo "grade-rtl: $(GRADE_RTL) is $(GRADE_RTL_SOURCE) with $(GRADE_PATCH), $$changed files changed"

# Layout from synthesis through GDS
# The thread count is fixed on the command line, because make signoff runs this flow beside the
# base layout's 8 threads.
grade-flow: grade-rtl
	$(MAKE) flow-gds $(GRADE_SETTINGS) FLOW_THREADS=$(GRADE_FLOW_THREADS)

# Placement, then constraints and taps on the placed database
grade-place: grade-rtl
	$(MAKE) place $(GRADE_SETTINGS)

grade-early: FLOW_VARIANT = $(GRADE_VARIANT)
grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_1200

# Floorplan and scan targets on the placed database
grade-check-floorplan: grade-rtl
	$(MAKE) check-floorplan $(GRADE_SETTINGS)

# Full sign-off, after grade-flow and the base flow
grade-signoff: FLOW_VARIANT = $(GRADE_VARIANT)
grade-signoff: grade-rtl
	signoff run $(GRADE_SIGNOFF_CONFIG) --out $(GRADE_SIGNOFF) -j 8

# The project's own checks on the grade's routed layout, after its sign-off
# The drop at peak activity runs beside the others, with its log in build/ir_peak_1200.log.
grade-checks: grade-rtl
	status=0; \
	mkdir -p build; \
	$(MAKE) ir-peak $(GRADE_SETTINGS) IR_WORK=$(CURDIR)/build/ir_peak_1200 IR_RUN=$(RUN_NAME) \
	  IR_MACROS='$(GRADE_MACROS)' >build/ir_peak_1200.log 2>&1 & peak=$$!; \
	$(MAKE) check-floorplan $(GRADE_SETTINGS) || status=1; \
	$(MAKE) scan-shift vt-share $(GRADE_SETTINGS) CHECK_DB=$(GRADE_RESULTS)/6_final.odb \
	  OWN_WORK=$(CURDIR)/build/own_1200 || status=1; \
	$(MAKE) capture-timing $(GRADE_SETTINGS) CAPTURE_ODB=$(GRADE_RESULTS)/6_final.odb \
	  CAPTURE_SIGNOFF=$(CURDIR)/$(GRADE_SIGNOFF) CAPTURE_WORK=$(CURDIR)/build/capture_1200 || status=1; \
	RF_STAGE=6_final $(MAKE) rf-slack $(GRADE_SETTINGS) || status=1; \
	$(MAKE) ir-map tables $(GRADE_SETTINGS) IR_MAP_SIGNOFF=$(GRADE_SIGNOFF) TABLES_SIGNOFF=$(GRADE_SIGNOFF) \
	  TABLES_OUT=build/tables_1200 IR_MAP_PNG=build/tables_1200/ir_drop.png || status=1; \
	$(MAKE) handoff handoff-check $(GRADE_SETTINGS) HANDOFF_WORK=$(CURDIR)/build/handoff_1200 || status=1; \
	$(MAKE) power-split $(GRADE_SETTINGS) POWER_ODB=$(GRADE_RESULTS)/6_final.odb POWER_SIGNOFF=$(CURDIR)/$(GRADE_SIGNOFF) \
	  POWER_REPORT=$(CURDIR)/$(GRADE_SIGNOFF)/report.json POWER_LIMITS=$(CURDIR)/signoff/mangrove_srch_1200.limits.toml \
	  POWER_WORK=$(CURDIR)/build/power/1200 || status=1; \
	$(MAKE) xcheck OWN_WORK=$(CURDIR)/build/own_1200 XCHECK_RTL=$(CURDIR)/$(GRADE_RTL) || status=1; \
	$(MAKE) map-bench OWN_WORK=$(CURDIR)/build/own_1200 MAP_RTL=$(CURDIR)/$(GRADE_RTL) \
	  MAP_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) || status=1; \
	$(MAKE) bench-period BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) BENCH_DESIGN=$(CURDIR)/$(GRADE_DESIGN) \
	  BENCH_WORK=build/bench_period_1200 || status=1; \
	$(MAKE) grade-pin-file-check || status=1; \
	$(MAKE) grade-bridge-proof || status=1; \
	$(MAKE) grade-mutants || status=1; \
	wait $$peak || status=1; \
	grep '^ir-peak\|^ir_result\|FAIL' build/ir_peak_1200.log; \
	exit $$status

# Bridge proof, then bench at the grade's margin, on each mutant of the patched copy, every one of
# which must be caught
# A counterexample of the proof or a failing bench catches the mutant. The bench runs on every
# mutant, so that its own catches stay counted, and a mutant that Verilator cannot build is not
# counted as caught.
grade-mutants: grade-rtl
	@test -n "$(GRADE_MUTANTS)" || { echo "grade-mutants: FAIL: no mutants"; exit 1; }
	@status=0; \
	by_proof=0; \
	by_bench=0; \
	for mutant in $(GRADE_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  work=$(GRADE_MUTANT_WORK)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work/source/$(GRADE_RTL_WORK); \
	  cp -r $(GRADE_RTL) $$work/source/$(GRADE_RTL); \
	  if ! $(call grade_apply,$$mutant,$$work/source/$(GRADE_RTL_WORK),$$work/patch.log); then \
	    cat $$work/patch.log; \
	    echo "grade-mutants: FAIL: $$mutant does not apply cleanly to $(GRADE_RTL)"; \
	    status=1; \
	    continue; \
	  fi; \
	  echo "grade-mutants: $$name: $$(head -1 $$mutant)"; \
	  caught=0; \
	  from=$$(date +%s); \
	  $(call grade_bridge_prove,$$work/source/$(GRADE_RTL)/bus_bridge_fabric.sv,$$work/proof); \
	  seconds=$$(($$(date +%s) - from)); \
	  if [ "$$proof" = FAIL ]; then \
	    $(call grade_bridge_failed,$$work/proof); \
	    echo "grade-mutants: $$name caught by the bridge proof in $$seconds s"; \
	    caught=1; \
	    by_proof=$$((by_proof + 1)); \
	  elif [ "$$proof" != PASS ]; then \
	    echo "grade-mutants: $$name: the bridge proof ended $$proof, see $$work/proof/sby.log"; \
	  fi; \
	  for period in $(GRADE_MUTANT_PERIODS); do \
	    from=$$(date +%s); \
	    BENCH_DESIGN=$(GRADE_DESIGN) BENCH_SOURCE=$$work/source BENCH_WORK=$$work/bench BENCH_OBJ=$$work/obj \
	      BENCH_THREADS=$(BENCH_THREADS) scripts/bench_period.sh $$period >$$work/bench_$$period.log 2>&1; bench=$$?; \
	    seconds=$$(($$(date +%s) - from)); \
	    if ! grep -q '^bench_period: compiled in' $$work/bench_$$period.log; then \
	      tail -5 $$work/bench_$$period.log; \
	      echo "grade-mutants: FAIL: $$name did not build, see $$work/bench_$$period.log"; \
	      status=1; \
	      caught=1; \
	      break; \
	    elif [ $$bench -ne 0 ]; then \
	      grep '^bench_period: FAIL: ' $$work/bench_$$period.log | sed 's/, see .*//; s/^bench_period: FAIL: /  /'; \
	      echo "grade-mutants: $$name caught by the bench at $$period ns in $$seconds s"; \
	      caught=1; \
	      by_bench=$$((by_bench + 1)); \
	      break; \
	    fi; \
	  done; \
	  if [ $$caught -eq 0 ]; then \
	    echo "grade-mutants: FAIL: $$name survived the bridge proof and the bench at $(GRADE_MUTANT_PERIODS) ns, see $$work"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "grade-mutants: PASS, the bridge proof or the bench failed on all $(words $(GRADE_MUTANTS)) mutants, the proof on $$by_proof and the bench on $$by_bench"

# Bridge proof on the patched copy, which must pass: a counterexample, an error, a time-out or an
# undecided proof fails
grade-bridge-proof: grade-rtl
	@$(call grade_bridge_prove,$(GRADE_RTL)/bus_bridge_fabric.sv,$(GRADE_BRIDGE_PROOF_WORK)/patched); \
	if [ "$$proof" = PASS ]; then \
	  echo "grade-bridge-proof: PASS, $(GRADE_RTL)/bus_bridge_fabric.sv takes the acknowledge as specified"; \
	else \
	  tail -5 $(GRADE_BRIDGE_PROOF_WORK)/patched/sby.log 2>/dev/null; \
	  $(call grade_bridge_failed,$(GRADE_BRIDGE_PROOF_WORK)/patched); \
	  [ "$$proof" = FAIL ] && proof="with a counterexample"; \
	  echo "grade-bridge-proof: FAIL: the proof ended $$proof, see $(GRADE_BRIDGE_PROOF_WORK)/patched/sby.log"; \
	  exit 1; \
	fi

# Write the pin file from the base layout
grade-pin-file:
	$(call grade_pin_file,$(GRADE_PIN_SOURCE),$(GRADE_PIN_FILE))

# Compare the committed pin file with one written from the base layout of this build
grade-pin-file-check:
	@mkdir -p build/grade_pin_file
	@$(call grade_pin_file,$(GRADE_PIN_SOURCE),build/grade_pin_file/pins.tcl) >build/grade_pin_file/check.log 2>&1 || \
	  { cat build/grade_pin_file/check.log; echo "grade-pin-file-check: FAIL: no pin file from $(GRADE_PIN_SOURCE)"; exit 1; }
	@if cmp -s build/grade_pin_file/pins.tcl $(GRADE_PIN_FILE); then \
	  echo "grade-pin-file-check: PASS, $(GRADE_PIN_FILE) holds the pins of $(GRADE_PIN_SOURCE)"; \
	else \
	  diff $(GRADE_PIN_FILE) build/grade_pin_file/pins.tcl | head -10; \
	  echo "grade-pin-file-check: FAIL: $(GRADE_PIN_FILE) differs from the pins of $(GRADE_PIN_SOURCE)"; \
	  exit 1; \
	fi

# Failing cases
# Patches that are not clean against rtl/, which must fail and leave the copy alone
GRADE_RTL_CASES = build/grade_1200_rtl_cases
grade_rtl_listing = find $(GRADE_RTL_CASES)/copy/rtl -type f -printf '%P %T@\n' | sort
grade-rtl-failing:
	rm -rf $(GRADE_RTL_CASES)
	mkdir -p $(GRADE_RTL_CASES)
	$(MAKE) --no-print-directory grade-rtl GRADE_RTL_WORK=$(GRADE_RTL_CASES)/copy
	$(grade_rtl_listing) >$(GRADE_RTL_CASES)/before.txt
	sed '0,/^@@ -28,/s/^@@ -28,9 +28,11 @@$$/@@ -25,9 +25,11 @@/' $(GRADE_PATCH) >$(GRADE_RTL_CASES)/offset.patch
	sed 's/^   assign refuse = !bridge_req & request & core_in_reset;$$/   assign refuse = request \& core_in_reset;/' \
	  $(GRADE_PATCH) >$(GRADE_RTL_CASES)/context.patch
	status=0; \
	for case in offset context; do \
	  if cmp -s $(GRADE_PATCH) $(GRADE_RTL_CASES)/$$case.patch; then \
	    echo "grade-rtl-failing: FAIL: the $$case case is the patch itself"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory grade-rtl GRADE_RTL_WORK=$(GRADE_RTL_CASES)/copy \
	    GRADE_PATCH=$(GRADE_RTL_CASES)/$$case.patch >$(GRADE_RTL_CASES)/$$case.log 2>&1 && status=1; \
	  cat $(GRADE_RTL_CASES)/$$case.log; \
	  grep -q '^grade-rtl: FAIL: .* does not apply cleanly' $(GRADE_RTL_CASES)/$$case.log || status=1; \
	  $(grade_rtl_listing) | cmp -s - $(GRADE_RTL_CASES)/before.txt \
	    || { echo "grade-rtl-failing: FAIL: the $$case patch changed the copy"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "grade-rtl-failing: the patch with an offset and the one with other context failed and left the copy alone, as they must"

# An unchanged run keeps every date, a changed source file is written again and a stale file goes
grade-rtl-dates:
	rm -rf $(GRADE_RTL_CASES)
	mkdir -p $(GRADE_RTL_CASES)
	cp -r $(GRADE_RTL_SOURCE) $(GRADE_RTL_CASES)/source
	$(MAKE) --no-print-directory grade-rtl GRADE_RTL_WORK=$(GRADE_RTL_CASES)/copy GRADE_RTL_SOURCE=$(GRADE_RTL_CASES)/source
	$(grade_rtl_listing) >$(GRADE_RTL_CASES)/first.txt
	sleep 1
	$(MAKE) --no-print-directory grade-rtl GRADE_RTL_WORK=$(GRADE_RTL_CASES)/copy GRADE_RTL_SOURCE=$(GRADE_RTL_CASES)/source
	$(grade_rtl_listing) | diff $(GRADE_RTL_CASES)/first.txt -
	echo '// edited' >>$(GRADE_RTL_CASES)/source/mgv_sync.sv
	touch -d '2001-01-01' $(GRADE_RTL_CASES)/source/srch_window.sv
	echo 'module stale_module; endmodule' >$(GRADE_RTL_CASES)/copy/rtl/stale_module.sv
	$(grade_rtl_listing) >$(GRADE_RTL_CASES)/second.txt
	$(MAKE) --no-print-directory grade-rtl GRADE_RTL_WORK=$(GRADE_RTL_CASES)/copy GRADE_RTL_SOURCE=$(GRADE_RTL_CASES)/source
	$(grade_rtl_listing) | diff $(GRADE_RTL_CASES)/second.txt - | grep '^[<>]' | cut -d' ' -f1,2 | LC_ALL=C sort \
	  >$(GRADE_RTL_CASES)/changes.txt || true
	cat $(GRADE_RTL_CASES)/changes.txt
	printf '%s\n' '< mgv_sync.sv' '< stale_module.sv' '> mgv_sync.sv' | diff - $(GRADE_RTL_CASES)/changes.txt
	@echo "grade-rtl-dates: only the edited file was written again and the stale file removed"

# A mutant that changes nothing, which grade-mutants must report as surviving
grade-mutants-failing:
	mkdir -p $(GRADE_MUTANT_WORK)
	$(MAKE) --no-print-directory grade-mutants GRADE_MUTANTS=tests/cases/grade_1200_mutants/equivalent/at_least_three.patch \
	  GRADE_MUTANT_WORK=$(GRADE_MUTANT_WORK)/failing >$(GRADE_MUTANT_WORK)/failing.log 2>&1; status=$$?; \
	  cat $(GRADE_MUTANT_WORK)/failing.log; \
	  test $$status -ne 0 && grep -q '^grade-mutants: FAIL: at_least_three survived' $(GRADE_MUTANT_WORK)/failing.log
	@echo "grade-mutants-failing: the equivalent mutant survived and grade-mutants failed, as it must"

# A database that is missing, and a pin file with one pin moved by two tracks
grade-pin-file-failing:
	@mkdir -p build/grade_pin_file
	@$(MAKE) --no-print-directory grade-pin-file-check GRADE_PIN_SOURCE=build/grade_pin_file/missing.odb; \
	  test $$? -ne 0 || { echo "grade-pin-file-failing: FAIL: a missing database passed"; exit 1; }
	@sed 's/-location {182.508 /-location {182.700 /' $(GRADE_PIN_FILE) >build/grade_pin_file/moved.tcl
	@! cmp -s build/grade_pin_file/moved.tcl $(GRADE_PIN_FILE) || { echo "grade-pin-file-failing: FAIL: no pin moved"; exit 1; }
	@$(MAKE) --no-print-directory grade-pin-file-check GRADE_PIN_FILE=build/grade_pin_file/moved.tcl; \
	  test $$? -ne 0 || { echo "grade-pin-file-failing: FAIL: a moved pin passed"; exit 1; }
	@echo "grade-pin-file-failing: both bad inputs failed, as they must"

# The bridge with the acknowledge stuck at 1 in the patched condition, on which the proof must give
# a counterexample to the acknowledge condition
grade-bridge-proof-failing: grade-rtl
	@work=$(GRADE_BRIDGE_PROOF_WORK)/failing; \
	rm -rf $$work; \
	mkdir -p $$work/source; \
	cp -r $(GRADE_RTL) $$work/source/rtl; \
	if ! $(call grade_apply,$(GRADE_BRIDGE_MUTANT),$$work/source,$$work/patch.log); then \
	  cat $$work/patch.log; \
	  echo "grade-bridge-proof-failing: FAIL: $(GRADE_BRIDGE_MUTANT) does not apply cleanly to $(GRADE_RTL)"; \
	  exit 1; \
	fi; \
	$(call grade_bridge_prove,$$work/source/rtl/bus_bridge_fabric.sv,$$work/proof); \
	$(call grade_bridge_failed,$$work/proof); \
	if [ "$$proof" != FAIL ] || ! grep -q 'Assert failed in [^:]*: ack_early$$' $$work/proof/sby.log; then \
	  echo "grade-bridge-proof-failing: FAIL: the proof ended $$proof on $(GRADE_BRIDGE_MUTANT), not with a counterexample to ack_early, see $$work/proof/sby.log"; \
	  exit 1; \
	fi; \
	echo "grade-bridge-proof-failing: the proof gave a counterexample to ack_early on $(notdir $(GRADE_BRIDGE_MUTANT)), as it must"
