SIGNOFF_OUT ?= build/signoff

.PHONY: ci ci-release model-test cases-current function goals slack slack-case

# every landing: release 1.1 and its change as far as their checks go, and beside them the derivative's
# layout through routing with its own checks and then its metal-only change, each in a build folder and at a
# thread count of its own
# The equivalence proof of the metal-only change runs last, after both halves.
# Each half goes on past a failed check, and the failed steps with the lines before them are printed
# again at the end, where a shortened log still shows them.
ci: eco-sources
	mkdir -p $(SIGNOFF_OUT)
	nproc; uptime; free -g | head -2
	$(MAKE) -k compact-ci compact-eco-ci > $(SIGNOFF_OUT)/compact_ci.log 2>&1 & compact=$$!; \
	  { $(MAKE) -k ci-release; echo $$? > $(SIGNOFF_OUT)/release_ci.status; } 2>&1 | tee $(SIGNOFF_OUT)/release_ci.log; \
	  release=$$(cat $(SIGNOFF_OUT)/release_ci.status); \
	  wait $$compact; derivative=$$?; \
	  echo "derivative's checks:"; cat $(SIGNOFF_OUT)/compact_ci.log; \
	  proof="not run"; \
	  if test $$derivative -eq 0; then $(MAKE) compact-eco-equivalence; proof=$$?; fi; \
	  echo "failed steps:"; \
	  { grep -h -B4 "^make.*\*\*\*" $(SIGNOFF_OUT)/release_ci.log $(SIGNOFF_OUT)/compact_ci.log || echo "none"; } | cut -c1-300; \
	  echo "release 1.1 and 1.2: exit $$release, derivative and its change: exit $$derivative, change's equivalence: $$proof"; \
	  test $$release -eq 0 -a $$derivative -eq 0 -a "$$proof" = 0

ci-release: model-test cases-current function x-check x-check-case gating gating-case all goals check-floorplan-case clock-tree-case slack slack-case scan-shift scan-shift-case equivalence equivalence-case views views-case power power-case early \
  eco-function eco-stage eco-registers eco-registers-case eco-frozen eco-equivalence

model-test:
	python3 model/test_model.py

# the committed cases must be what the generator writes
cases-current:
	python3 model/make_cases.py > /dev/null
	test -z "$$(git status --porcelain -- tests/cases)" || (git status --short -- tests/cases; false)

function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the goals hold bench figures and the die area, which only the placed layout gives
goals: $(BUILD)/final/$(TOP).def
	signoff run signoff/$(CONFIG).toml --only bench,placement,goals -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(CONFIG)_goals

# routed setup and hold in both modes and the router's violations
slack: $(BUILD)/final/$(TOP).def
	python3 scripts/check_slack.py $(CONFIG) $(BUILD)/reports/route_timing_func.txt tb/pending routed_slack_func
	python3 scripts/check_slack.py $(CONFIG) $(BUILD)/reports/route_timing_shift.txt tb/pending routed_slack_shift
	test -f $(BUILD)/reports/eco_drc.rpt
	violations=$$(grep -c "violation type" $(BUILD)/reports/eco_drc.rpt); echo "router violations $$violations"; \
	  test $$violations -eq 0 || grep -q "^$(CONFIG).router_drc " tb/pending

# the slack check must fail on a negative slack that nothing lists, and on one that only another
# configuration's row lists
slack-case: tests/cases/slack_negative.rpt tests/cases/slack_negative_zero.rpt tests/cases/pending_release_rows.txt scripts/check_slack.py
	mkdir -p $(BUILD)
	! python3 scripts/check_slack.py $(CONFIG) tests/cases/slack_negative.rpt /dev/null routed_slack_func > $(BUILD)/slack_case.txt
	grep "^FAIL $(CONFIG).routed_slack_func: setup slack -0.210 ns" $(BUILD)/slack_case.txt
	! python3 scripts/check_slack.py $(CONFIG) tests/cases/slack_negative_zero.rpt /dev/null routed_slack_func > $(BUILD)/slack_case.txt
	grep "^FAIL $(CONFIG).routed_slack_func: setup slack -0.000 ns" $(BUILD)/slack_case.txt
	python3 scripts/check_slack.py cck_rsse tests/cases/slack_negative.rpt tests/cases/pending_release_rows.txt routed_slack_func
	! python3 scripts/check_slack.py cck_rsse_compact tests/cases/slack_negative.rpt tests/cases/pending_release_rows.txt routed_slack_func > $(BUILD)/slack_case.txt
	grep "^FAIL cck_rsse_compact.routed_slack_func: .*, not listed" $(BUILD)/slack_case.txt

# outside CI: every stage of releases 1.1 to 1.4 from the sources, the four whole sign-off runs and the
# project's own checks on each
.PHONY: signoff signoff-base
signoff: signoff-base eco-checks
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) --out $(SIGNOFF_OUT)/eco_full
	$(MAKE) signoff-compact
	$(MAKE) signoff-compact-eco

signoff-base: all slack scan-shift x-check gating equivalence views power clock-tree
	signoff run signoff/$(CONFIG).toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/full
