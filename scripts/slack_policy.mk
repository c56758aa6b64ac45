# Endpoint slack tables and the slack policy of an ECO

ENDPOINT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENDPOINT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ENDPOINT_ODB ?= $(ENDPOINT_PROJECT)/build/flow/results/asap7/mangrove_srch/base/6_final.odb
ENDPOINT_SIGNOFF ?= $(ENDPOINT_PROJECT)/build/signoff/full
ENDPOINT_PARASITICS ?= $(ENDPOINT_SIGNOFF)/parasitics
ENDPOINT_WORK ?= $(ENDPOINT_PROJECT)/build/endpoints/base
ENDPOINT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ENDPOINT_THREADS ?= 4
ENDPOINT_JOBS ?= 3
ENDPOINT_FAILING ?= $(ENDPOINT_PROJECT)/build/endpoints/failing
ENDPOINT_SESSIONS = func-SS func-FF shift-SS shift-FF capture-SS capture-FF
SLACK_BASE ?= $(ENDPOINT_PROJECT)/build/endpoints/base
SLACK_NEW ?= $(ENDPOINT_PROJECT)/build/endpoints/leakage
SLACK_FLOOR ?= 10
SLACK_CASES = $(ENDPOINT_PROJECT)/tests/cases/slack_policy
SLACK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# One openroad session: $(1) mode, $(2) corner, $(3) table, then extra settings
# Setup is timed at SS only, hold at both corners.
endpoint_session = ENDPOINT_MODE=$(1) ENDPOINT_CORNER=$(2) ENDPOINT_CHECKS="$(if $(filter SS,$(2)),setup hold,hold)" \
  ENDPOINT_TABLE=$(3) ENDPOINT_ODB=$(ENDPOINT_ODB) ENDPOINT_SPEF=$(ENDPOINT_PARASITICS)/$(2).spef \
  ENDPOINT_LIB_DIR=$(ENDPOINT_LIB_DIR) ENDPOINT_PATCHED_DIR=$(ENDPOINT_SIGNOFF)/liberty $(4) \
  openroad -no_init -no_splash -threads $(ENDPOINT_THREADS) -exit $(ENDPOINT_PROJECT)/scripts/endpoint_slack.tcl

# Run a check that must fail: $(1) case name, $(2) expected message, $(3) command
endpoint_expect_failure = mkdir -p $(ENDPOINT_FAILING); \
  { $(3); } >$(ENDPOINT_FAILING)/$(1).log 2>&1; status=$$?; \
  grep -v '^  ' $(ENDPOINT_FAILING)/$(1).log; \
  test $$status -ne 0 && grep -q '$(2)' $(ENDPOINT_FAILING)/$(1).log

.PHONY: endpoint-tables slack-policy slack-policy-limits slack-policy-failing endpoint-tables-failing

# Tables of every mode and corner, at most ENDPOINT_JOBS sessions at once
# The sessions run in a make of their own, so that its job count holds whatever -j the caller gave.
endpoint-tables:
	mkdir -p $(ENDPOINT_WORK)
	@echo "endpoint-tables: $(words $(ENDPOINT_SESSIONS)) sessions into $(ENDPOINT_WORK), $(ENDPOINT_JOBS) at once with $(ENDPOINT_THREADS) threads each"
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(ENDPOINT_JOBS) -f $(ENDPOINT_MAKEFILE) \
	  $(addprefix endpoint-session-,$(ENDPOINT_SESSIONS)) || status=1; \
	for session in $(subst -,_,$(ENDPOINT_SESSIONS)); do \
	  if [ -s $(ENDPOINT_WORK)/$$session.tsv ]; then \
	    grep -h '^endpoint_slack: .* endpoints, worst' $(ENDPOINT_WORK)/$$session.log; \
	  else \
	    echo "endpoint-tables: no table $(ENDPOINT_WORK)/$$session.tsv"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "endpoint-tables: FAIL: a session failed, see its log in $(ENDPOINT_WORK)"; exit 1; fi; \
	echo "endpoint-tables: every session wrote its table"

# One session, its old table removed first so that a failed run leaves none behind
# The session targets are not declared phony, because make skips pattern rules for phony targets.
endpoint-session-%:
	@echo "endpoint-tables: $* started"
	@table=$(ENDPOINT_WORK)/$(subst -,_,$*).tsv; log=$(ENDPOINT_WORK)/$(subst -,_,$*).log; \
	rm -f $$table; \
	env -u CAPTURE_TEST_PERIOD -u ENDPOINT_EDIT \
	  $(call endpoint_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$$table) >$$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then grep -v '^  ' $$log | tail -n 5; echo "endpoint-tables: $* FAILED"; exit 1; fi; \
	echo "endpoint-tables: $* done, $$(grep -h '^endpoint_slack: wrote' $$log | sed 's/^endpoint_slack: wrote //')"

# Policy of the ECO against the release tables
slack-policy:
	$(SLACK_PYTHON) $(ENDPOINT_PROJECT)/scripts/slack_policy.py $(SLACK_BASE) $(SLACK_NEW) --floor $(SLACK_FLOOR)

# Tables exactly at their limits, and one endpoint new at the floor, which must pass
slack-policy-limits:
	$(SLACK_PYTHON) $(ENDPOINT_PROJECT)/scripts/slack_policy.py $(SLACK_CASES)/base $(SLACK_CASES)/at_limits \
	  --report $(ENDPOINT_FAILING)/at_limits.txt
	@echo "slack-policy-limits: the tables at their limits passed, as they must"

# Each of these must see the policy fail
# The last case edits a copy of the release tables, so it needs make endpoint-tables first.
slack-policy-failing: slack-policy-limits
	@status=0; \
	for case in below_floor lost_below_base missing_endpoint added_below_floor unparsed missing_table empty_table; do \
	  case $$case in \
	    below_floor) expected='^slack_policy: FAIL: 1 breach, worst func SS setup .*slip_count\[13\].* at 9.999 ps against 10.000 ps' ;; \
	    lost_below_base) expected='^slack_policy: FAIL: 1 breach, worst func SS setup .*filter\[21\].* at 6.075 ps against 6.076 ps' ;; \
	    missing_endpoint) expected='^slack_policy: FAIL: 1 missing endpoint, first func FF hold .*bridge_wdata\[23\]' ;; \
	    added_below_floor) expected='^slack_policy: FAIL: 1 breach, worst func SS hold .*filter\[4\].* at 9.000 ps against 10.000 ps' ;; \
	    unparsed) expected='^slack_policy: FAIL: unparsed line 5 of .*/unparsed/func_SS.tsv' ;; \
	    missing_table) expected='^slack_policy: FAIL: 1 missing table (func FF hold)' ;; \
	    empty_table) expected='^slack_policy: FAIL: .*/empty_table/func_FF.tsv is an empty table' ;; \
	  esac; \
	  echo "slack-policy-failing: case $$case"; \
	  mkdir -p $(ENDPOINT_FAILING); \
	  $(SLACK_PYTHON) $(ENDPOINT_PROJECT)/scripts/slack_policy.py $(SLACK_CASES)/base $(SLACK_CASES)/$$case \
	    --report $(ENDPOINT_FAILING)/$$case.txt >$(ENDPOINT_FAILING)/$$case.log 2>&1; result=$$?; \
	  cat $(ENDPOINT_FAILING)/$$case.log; \
	  if [ $$result -ne 0 ] && grep -q "$$expected" $(ENDPOINT_FAILING)/$$case.log; then \
	    echo "slack-policy-failing: $$case failed with its message, as it must"; \
	  else \
	    echo "slack-policy-failing: $$case did not fail as expected"; status=1; \
	  fi; \
	done; \
	echo "slack-policy-failing: case release_edited"; \
	$(SLACK_PYTHON) $(SLACK_CASES)/edit_slack.py $(SLACK_BASE) $(ENDPOINT_FAILING)/release_edited || status=1; \
	$(SLACK_PYTHON) $(ENDPOINT_PROJECT)/scripts/slack_policy.py $(SLACK_BASE) $(ENDPOINT_FAILING)/release_edited \
	  >$(ENDPOINT_FAILING)/release_edited.log 2>&1; result=$$?; \
	grep -v '^ ' $(ENDPOINT_FAILING)/release_edited.log | grep -v '^func\|^shift\|^capture'; \
	if [ $$result -ne 0 ] && grep -q '^slack_policy: FAIL: 1 breach, worst func SS setup ' $(ENDPOINT_FAILING)/release_edited.log; then \
	  echo "slack-policy-failing: release_edited failed with its message, as it must"; \
	else \
	  echo "slack-policy-failing: release_edited did not fail as expected"; status=1; \
	fi; \
	test $$status -eq 0 && echo "slack-policy-failing: every case failed with its own message, as it must"

# Each of these must see the table script fail
# The cases run one after the other, so that no more than one session holds ENDPOINT_THREADS threads.
endpoint-tables-failing:
	$(call endpoint_expect_failure,missing_database,^endpoint_slack: FAIL: cannot read .*/failing/missing.odb,\
	  $(call endpoint_session,func,SS,$(ENDPOINT_FAILING)/missing_database/func_SS.tsv,ENDPOINT_ODB=$(ENDPOINT_FAILING)/missing.odb))
	@echo "endpoint-tables-failing: the table script failed on the missing database, as it must"
	$(call endpoint_expect_failure,garbled_parasitics,^endpoint_slack: FAIL: cannot read .*garbled.spef: ,\
	  $(call endpoint_session,func,SS,$(ENDPOINT_FAILING)/garbled_parasitics/func_SS.tsv,ENDPOINT_SPEF=$(ENDPOINT_PROJECT)/tests/cases/endpoint_slack/garbled.spef))
	@echo "endpoint-tables-failing: the table script failed on the garbled parasitics, as it must"
	$(call endpoint_expect_failure,one_net_parasitics,^endpoint_slack: FAIL: .*worst_paths_one_net.spef leaves [0-9]* drivers without parasitics,\
	  $(call endpoint_session,func,SS,$(ENDPOINT_FAILING)/one_net_parasitics/func_SS.tsv,ENDPOINT_SPEF=$(ENDPOINT_PROJECT)/tests/cases/worst_paths_one_net.spef))
	@echo "endpoint-tables-failing: the table script failed on the partial parasitics, as it must"
	$(call endpoint_expect_failure,unclocked,^endpoint_slack: FAIL: check_setup at SS: .*unclocked register,\
	  $(call endpoint_session,func,SS,$(ENDPOINT_FAILING)/unclocked/func_SS.tsv,ENDPOINT_EDIT=$(ENDPOINT_PROJECT)/tests/cases/capture_timing/cut_fabric_clock.tcl))
	@echo "endpoint-tables-failing: the table script failed on the unclocked registers, as it must"
	@echo "endpoint-tables-failing: every case failed with its own message, as it must"
