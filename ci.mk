SIGNOFF_OUT ?= build/signoff

.PHONY: ci model-test cases-current function slack slack-case

# every landing: model, sources and bench, then the flow as far as it is written
ci: model-test cases-current function all check-floorplan-case slack slack-case early

model-test:
	python3 model/test_model.py

# the committed cases must be what the generator writes
cases-current:
	python3 model/make_cases.py > /dev/null
	test -z "$$(git status --porcelain -- tests/cases)" || (git status --short -- tests/cases; false)

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,goals --out $(SIGNOFF_OUT)/function

slack: $(BUILD)/3_3_place.odb
	python3 scripts/check_slack.py $(BUILD)/reports/place_timing.txt signoff/pending placed_setup_slack

# the slack check must fail on a negative slack that nothing lists
slack-case:
	! python3 scripts/check_slack.py tests/cases/slack_negative.rpt /dev/null placed_setup_slack
