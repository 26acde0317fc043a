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

.PHONY: power power-case spare-activity-case
.INTERMEDIATE: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).vcd)

# The final netlist in the bench, one run a workload that dumps its window alone. Registers start from
# random values, as in silicon, because registers that the 5.5 Mb/s and idle windows never load would
# otherwise stay unknown and show no activity.
$(POWER)/%.vcd: $(POWER_NETLIST) $(TB)/$(POWER_TB).sv $(TB)/cck_rsse_tb.sv $(SRAM_MODELS)
	mkdir -p $(@D)
	$(call gate_sim_random,$(POWER_TB),$(POWER_SEED),$(CELL_MODELS)) $(TB)/$(POWER_TB).sv $(TB)/cck_rsse_tb.sv $(POWER_NETLIST) $(SRAM_MODELS) \
	  +test=$(power_test_$*) +window=$(power_window_$*) +activity=$@ > $(POWER)/$*.log 2>&1 || (tail -20 $(POWER)/$*.log; false)
	! grep -E "BENCH FAIL|ACTIVITY FAIL" $(POWER)/$*.log
	grep "^ACTIVITY window $(power_window_$*) closed at" $(POWER)/$*.log

# power of one window on the extracted netlist, after the window's bounds
$(POWER)/%.power.txt: $(POWER)/%.vcd $(POWER_NETLIST) $(POWER_SPEF) scripts/power.tcl $(CONSTRAINTS)
	rm -f $(POWER)/$*.report.txt
	CELL_LIBERTY=$(CELL_LIBERTY) MACRO_LIBERTY="$(POWER_MACRO_LIBERTY)" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	  POWER_SDC=$(POWER_SDC) SCOPE=$(POWER_TB)/bench/dut ACTIVITY=$< REPORT=$(POWER)/$*.report.txt \
	  $(power_analysis) scripts/power.tcl > $(POWER)/$*.power.log 2>&1 || (tail -20 $(POWER)/$*.power.log; false)
	echo "workload $*" > $@
	grep -h "^ACTIVITY window" $(POWER)/$*.log >> $@
	cat $(POWER)/$*.report.txt >> $@

$(POWER)/gated_flops.txt: $(POWER_NETLIST) $(CELL_LIBERTY) scripts/gated_flops.py
	mkdir -p $(@D)
	python3 scripts/gated_flops.py $(CELL_LIBERTY) $(POWER_NETLIST) $(TOP) $(USED_SPARES_ARGUMENT) > $@

$(POWER)/power_raw.txt: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).power.txt) $(POWER)/gated_flops.txt
	cat $^ > $@

# no spare cell of the derivative changes state in the full workload, apart from those that its change used
$(POWER)/spare_activity.txt: $(POWER)/full.vcd scripts/spare_activity.py
	python3 scripts/spare_activity.py $< 1000 $(USED_SPARES_ARGUMENT) > $@ || (cat $@; rm $@; false)
	cat $@

ifneq ($(filter cck_rsse_compact cck_rsse_compact_eco,$(CONFIG)),)
power: $(POWER)/spare_activity.txt
endif

# the check must fail on a spare flop whose output changes
spare-activity-case: tests/cases/spare_activity_toggle.vcd scripts/spare_activity.py
	mkdir -p $(POWER)
	! python3 scripts/spare_activity.py $< 5 > $(POWER)/spare_activity_case.txt
	grep -x "  bench.dut.spare_0_0_flop0.Q changes 1 times, first at 7666" $(POWER)/spare_activity_case.txt

# both ratios and the gated share against the specification's limits
power: $(POWER)/power_raw.txt scripts/power_check.py
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_check.py $< $(POWER_REPORT) $(POWER_PERIOD)

# the check must fail on a report whose idle power is 20% of full load
power-case: tests/cases/power_idle_high.txt scripts/power_check.py
	mkdir -p $(POWER)
	! python3 scripts/power_check.py $< $(POWER)/power_case.txt $(POWER_PERIOD)
	grep -x "power: FAIL idle / full" $(POWER)/power_case.txt
