SIGNOFF_OUT ?= build/signoff

.PHONY: ci model-test cases-current function goals slack slack-case

# every landing: model, sources and bench, then the flow as far as it is written
ci: model-test cases-current function x-check x-check-case gating gating-case all goals check-floorplan-case clock-tree-case slack slack-case scan-shift scan-shift-case equivalence equivalence-case views views-case power power-case early \
  eco-function eco-stage eco-registers eco-registers-case eco-frozen eco-equivalence

model-test:
	python3 model/test_model.py

# the committed cases must be what the generator writes
cases-current:
	python3 model/make_cases.py > /dev/null
	test -z "$$(git status --porcelain -- tests/cases)" || (git status --short -- tests/cases; false)

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the goals hold bench figures and the die area, which only the placed layout gives
goals: $(BUILD)/final/$(TOP).def
	signoff run signoff/$(TOP).toml --only bench,placement,goals -D build=$(BUILD) --out $(SIGNOFF_OUT)/goals

# routed setup and hold in both modes and the router's violations
slack: $(BUILD)/final/$(TOP).def
	python3 scripts/check_slack.py $(BUILD)/reports/route_timing_func.txt tb/pending routed_slack_func
	python3 scripts/check_slack.py $(BUILD)/reports/route_timing_shift.txt tb/pending routed_slack_shift
	test -f $(BUILD)/reports/eco_drc.rpt
	violations=$$(grep -c "violation type" $(BUILD)/reports/eco_drc.rpt); echo "router violations $$violations"; \
	  test $$violations -eq 0 || grep -q "^router_drc " tb/pending

# the slack check must fail on a negative slack that nothing lists
slack-case:
	! python3 scripts/check_slack.py tests/cases/slack_negative.rpt /dev/null routed_slack_func
	! python3 scripts/check_slack.py tests/cases/slack_negative_zero.rpt /dev/null routed_slack_func

# outside CI: every stage of release 1.1 and of the change from the sources, both whole sign-off runs
# and the project's own checks on both
.PHONY: signoff signoff-base
signoff: signoff-base eco-checks
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) --out $(SIGNOFF_OUT)/eco_full

signoff-base: all slack scan-shift x-check gating equivalence views power clock-tree
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/full
