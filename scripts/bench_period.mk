# Locked bench at another core period

# Include this from the project Makefile, or run it alone with make -f. BENCH_PERIOD_NS is the core
# period in ns, BENCH_WORK the build folder.
BENCH_PERIOD_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_PERIOD_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
BENCH_PERIOD_NS ?= 0.820
BENCH_WORK ?= build/bench_period
BENCH_THREADS ?= 4
BENCH_CASES = $(BENCH_PERIOD_PROJECT)/tests/cases/bench_period
BENCH_FAILING = $(abspath $(BENCH_WORK))/failing

# Run the script where it must fail: $(1) case name, $(2) expected message, $(3) period, $(4) settings,
# $(5) number of failed checks if the case must fail on nothing else
# The cases share one Verilator folder, so the bench is compiled once for all of them.
bench_period_expect_failure = mkdir -p $(BENCH_FAILING); \
  env BENCH_WORK=$(BENCH_FAILING)/$(1) BENCH_OBJ=$(BENCH_FAILING)/obj BENCH_THREADS=$(BENCH_THREADS) $(4) \
  $(BENCH_PERIOD_PROJECT)/scripts/bench_period.sh $(3) >$(BENCH_FAILING)/$(1).log 2>&1; status=$$?; \
  cat $(BENCH_FAILING)/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(BENCH_FAILING)/$(1).log \
  $(if $(5),&& grep -q '^bench_period: FAIL at .*: $(5) failed$$' $(BENCH_FAILING)/$(1).log)

.PHONY: bench-period bench-period-failing bench-period-not-a-number bench-period-slow-core \
  bench-period-bogus-run bench-period-no-workload bench-period-latency-limit bench-period-hypotheses-limit \
  bench-period-timeout bench-period-assertion

# Every bench run at BENCH_PERIOD_NS with its figures
bench-period:
	BENCH_WORK=$(BENCH_WORK) BENCH_THREADS=$(BENCH_THREADS) $(BENCH_PERIOD_PROJECT)/scripts/bench_period.sh \
	  $(BENCH_PERIOD_NS)

# Each of these must see the bench fail
# The cases run one after the other, even under make -j, because they share the compiled bench. All
# but the first two run at 0.888 ns, where every run passes, so that the case's own check is the one
# that fails.
BENCH_FAILING_CASES = bench-period-not-a-number bench-period-slow-core bench-period-bogus-run \
  bench-period-no-workload bench-period-latency-limit bench-period-hypotheses-limit bench-period-timeout \
  bench-period-assertion

bench-period-failing:
	status=0; \
	for case in $(BENCH_FAILING_CASES); do \
	  $(MAKE) --no-print-directory -f $(BENCH_PERIOD_MAKEFILE) $$case || status=1; \
	done; \
	test $$status -eq 0 && echo "bench-period-failing: every case failed with its own message, as it must"

# A period that is not a number
bench-period-not-a-number:
	$(call bench_period_expect_failure,not_a_number,^bench_period: FAIL: core period .0.8x. is not a positive,0.8x)
	@echo "bench-period-not-a-number: the bench refused the period 0.8x, as it must"

# A core clock of 4 ns, slower than the fabric clock, which cannot take the beats of the stream
bench-period-slow-core:
	$(call bench_period_expect_failure,slow_core,^bench_period: FAIL: run +test=workload .*BENCH FAIL: workload,4.000)
	@echo "bench-period-slow-core: the workload failed with a 4 ns core clock, as it must"

# A design description with a run that the bench does not know
bench-period-bogus-run:
	mkdir -p $(BENCH_FAILING)
	python3 $(BENCH_CASES)/edit_runs.py $(BENCH_PERIOD_PROJECT)/design.json $(BENCH_FAILING)/bogus_run.json \
	  --add +test=no_such_run
	$(call bench_period_expect_failure,bogus_run,^bench_period: FAIL: run +test=no_such_run .*BENCH FAIL: no_such_run,\
	  0.888,BENCH_DESIGN=$(BENCH_FAILING)/bogus_run.json,1)
	@echo "bench-period-bogus-run: the unknown run failed, as it must"

# A design description without the workload, which leaves no hypotheses figure
bench-period-no-workload:
	mkdir -p $(BENCH_FAILING)
	python3 $(BENCH_CASES)/edit_runs.py $(BENCH_PERIOD_PROJECT)/design.json $(BENCH_FAILING)/no_workload.json \
	  --drop +test=workload
	$(call bench_period_expect_failure,no_workload,^bench_period: FAIL: no +test=workload run in ,\
	  0.888,BENCH_DESIGN=$(BENCH_FAILING)/no_workload.json,1)
	@echo "bench-period-no-workload: the missing workload failed, as it must"

# A latency limit of 7 cycles, one less than the bench gives
bench-period-latency-limit:
	$(call bench_period_expect_failure,latency_limit,^bench_period: FAIL: FIGURE symbol_latency_cycles 8.* not 7$$,\
	  0.888,BENCH_LATENCY=7,1)
	@echo "bench-period-latency-limit: the latency of 8 cycles failed the limit of 7, as it must"

# At least 64.5 hypotheses per cycle, above the 64 of the workload
bench-period-hypotheses-limit:
	$(call bench_period_expect_failure,hypotheses_limit,^bench_period: FAIL: FIGURE chip_hypotheses_per_cycle 64.000.* below 64.5$$,\
	  0.888,BENCH_HYPOTHESES=64.5,1)
	@echo "bench-period-hypotheses-limit: 64 hypotheses per cycle failed the least of 64.5, as it must"

# A time-out of 20 ms for each run, a quarter of the fastest workload run
bench-period-timeout:
	$(call bench_period_expect_failure,timeout,^bench_period: FAIL: run +test=workload .*timed out after 0.02 s,\
	  0.888,BENCH_TIMEOUT=0.02)
	@echo "bench-period-timeout: every run timed out, as it must"

# A copy of the RTL whose sequencer assertion fires at the end of every search
bench-period-assertion:
	rm -rf $(BENCH_FAILING)/assertion_source
	mkdir -p $(BENCH_FAILING)/assertion_source
	cp -r $(BENCH_PERIOD_PROJECT)/rtl $(BENCH_FAILING)/assertion_source/rtl
	patch -s -p1 -d $(BENCH_FAILING)/assertion_source <$(BENCH_CASES)/sequencer_done_assertion.patch
	$(call bench_period_expect_failure,assertion,^bench_period: FAIL: run +test=workload .*Assertion failed in .*sequencer_done_outside_search,\
	  0.888,BENCH_SOURCE=$(BENCH_FAILING)/assertion_source BENCH_OBJ=$(BENCH_FAILING)/assertion_obj)
	@echo "bench-period-assertion: the workload failed on the assertion, as it must"
