POWER ?= $(BUILD)/power
POWER_REPORT ?= $(BUILD)/reports/power.txt
POWER_NETLIST ?= $(BUILD)/final/$(TOP).v
POWER_SPEF ?= $(BUILD)/final/$(TOP).spef
POWER_SDC = constraints/func.sdc
POWER_SEED ?= 1
POWER_PERIOD := $(shell jq -r '.clocks[] | select(.port == "clk") | .period_ns' $(DESIGN))
POWER_TB = cck_rsse_activity_tb
POWER_MACRO_LIBERTY = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_WORKLOADS = full half idle

# each workload's bench test and measurement window
power_test_full = workload
power_window_full = workload
power_test_half = workload55
power_window_half = workload55
power_test_idle = idle
power_window_idle = idle

.PHONY: power power-case
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).window.saif)

$(POWER)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(@D)
	$(call cell_models,$<,$@)

# the final netlist in the bench, writing the activity of every net
$(POWER)/sim/$(POWER_TB): $(POWER_NETLIST) tb/$(POWER_TB).sv tb/cck_rsse_tb.sv $(POWER)/cells.v tb/clock_gate_model.v $(SRAM_MODELS)
	mkdir -p $(@D)
	$(call gate_activity_sim,$(@D),$(POWER_TB),$(POWER)) tb/$(POWER_TB).sv tb/cck_rsse_tb.sv $(POWER_NETLIST) \
	  $(POWER)/cells.v tb/clock_gate_model.v $(SRAM_MODELS) > $(@D)_compile.log 2>&1 || (tail -20 $(@D)_compile.log; false)

# activity from time 0 to the opening and to the close of a window, from the same seed
$(POWER)/%.open.saif: $(POWER)/sim/$(POWER_TB)
	$(call gate_run,$<,$(POWER_SEED)) +test=$(power_test_$*) +window=$(power_window_$*) +stop=open +activity=$@ \
	  > $(POWER)/$*.open.log 2>&1 || (tail -20 $(POWER)/$*.open.log; false)
	! grep -E "BENCH FAIL|ACTIVITY FAIL" $(POWER)/$*.open.log
	grep "^ACTIVITY window $(power_window_$*) open at" $(POWER)/$*.open.log

$(POWER)/%.close.saif: $(POWER)/sim/$(POWER_TB)
	$(call gate_run,$<,$(POWER_SEED)) +test=$(power_test_$*) +window=$(power_window_$*) +stop=close +activity=$@ \
	  > $(POWER)/$*.close.log 2>&1 || (tail -20 $(POWER)/$*.close.log; false)
	! grep -E "BENCH FAIL|ACTIVITY FAIL" $(POWER)/$*.close.log
	grep "^ACTIVITY window $(power_window_$*) closed at" $(POWER)/$*.close.log

$(POWER)/%.window.saif: $(POWER)/%.open.saif $(POWER)/%.close.saif scripts/saif_window.py
	python3 scripts/saif_window.py $(POWER)/$*.open.saif $(POWER)/$*.close.saif $@

# power of one window on the extracted netlist, after the window's bounds
$(POWER)/%.power.txt: $(POWER)/%.window.saif $(POWER_NETLIST) $(POWER_SPEF) scripts/power.tcl $(CONSTRAINTS)
	echo "workload $*" > $@
	grep -h "^ACTIVITY window" $(POWER)/$*.close.log >> $@
	CELL_LIBERTY=$(CELL_LIBERTY) MACRO_LIBERTY="$(POWER_MACRO_LIBERTY)" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	  POWER_SDC=$(POWER_SDC) SCOPE=$(POWER_TB)/bench/dut ACTIVITY=$< \
	  $(power_analysis) scripts/power.tcl >> $@ 2> $(POWER)/$*.power.log || (cat $(POWER)/$*.power.log; false)

$(POWER)/gated_flops.txt: $(POWER_NETLIST) $(CELL_LIBERTY) scripts/gated_flops.py
	mkdir -p $(@D)
	python3 scripts/gated_flops.py $(CELL_LIBERTY) $(POWER_NETLIST) $(TOP) > $@

$(POWER)/power_raw.txt: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).power.txt) $(POWER)/gated_flops.txt
	cat $^ > $@

# both ratios and the gated share against the specification's limits
power: $(POWER)/power_raw.txt scripts/power_check.py
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_check.py $< $(POWER_REPORT) $(POWER_PERIOD)

# the check must fail on a report whose idle power is 20% of full load
power-case: tests/cases/power_idle_high.txt scripts/power_check.py
	mkdir -p $(POWER)
	! python3 scripts/power_check.py $< $(POWER)/power_case.txt $(POWER_PERIOD)
	grep -x "power: FAIL idle / full" $(POWER)/power_case.txt
