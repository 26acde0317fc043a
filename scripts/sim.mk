include tools/sim.mk

TB ?= tb
SIM = $(BUILD)/sim
SCAN_STAGE ?= 6_eco
SCAN_CHAINS = 17
SIM_SEED ?= 1
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-case x-check x-check-case

# gate-level netlist of a layout stage
$(SIM)/$(SCAN_STAGE).v: $(BUILD)/$(SCAN_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	INPUT_DB=$< NETLIST=$@ $(call layout,$(basename $@)) scripts/write_netlist.tcl > /dev/null || (tail -20 $(basename $@).log; false)

# chain lengths, traced from each scan_out back to its scan_in
$(SIM)/scan_chains.svh: $(SIM)/$(SCAN_STAGE).v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(SCAN_CHAINS) $(USED_SPARES_ARGUMENT) > $@ 2> $(SIM)/scan_chains.txt || (cat $(SIM)/scan_chains.txt; false)

# scan shift through every chain, from an unknown state
SHIFT_SOURCES = $(TB)/scan_shift_tb.sv $(SRAM_MODELS)

scan-shift: $(SIM)/$(SCAN_STAGE).v $(SIM)/scan_chains.svh $(SHIFT_SOURCES)
	$(call gate_sim,scan_shift_tb,$(SIM_SEED),$(CELL_MODELS),$(SIM)) $(SHIFT_SOURCES) $< > $(SIM)/scan_shift.log 2>&1; \
	  status=$$?; cat $(SIM)/scan_shift.log; test $$status -eq 0
	grep -q "^scan shift: all $(SCAN_CHAINS) chains passed" $(SIM)/scan_shift.log

# the shift must fail on chain 5 alone when its input is crossed with chain 6's
$(SIM)/scan_case.v: $(SIM)/$(SCAN_STAGE).v tests/cases/scan_chain_crossed.sed
	sed -f tests/cases/scan_chain_crossed.sed $< > $@
	! cmp -s $< $@

scan-shift-case: $(SIM)/scan_case.v $(SIM)/scan_chains.svh $(SHIFT_SOURCES)
	! $(call gate_sim,scan_shift_tb,$(SIM_SEED),$(CELL_MODELS),$(SIM)) $(SHIFT_SOURCES) $< > $(SIM)/scan_shift_case.log 2>&1
	grep "^FAIL chain 5:" $(SIM)/scan_shift_case.log
	test "$$(grep -c '^PASS chain' $(SIM)/scan_shift_case.log)" -eq $$(($(SCAN_CHAINS) - 1))

# control outputs after both resets at their minimum length, from an unknown state
X_CHECK_SOURCES = $(RTL_FILES) $(SRAM_MODELS) $(TB)/reset_x_tb.sv

x-check: $(X_CHECK_SOURCES)
	mkdir -p $(SIM)
	$(call rtl_sim,reset_x_tb,$(SIM_SEED),$(CELL_MODELS)) $(X_CHECK_SOURCES) > $(SIM)/x_check.log 2>&1; status=$$?; cat $(SIM)/x_check.log; test $$status -eq 0
	grep -q "^x-check PASS" $(SIM)/x_check.log

# the check must fail when the core reset is never asserted
x-check-case: $(X_CHECK_SOURCES)
	mkdir -p $(SIM)
	! $(call rtl_sim,reset_x_tb,$(SIM_SEED),$(CELL_MODELS)) $(X_CHECK_SOURCES) +core_reset_cycles=0 > $(SIM)/x_check_case.log 2>&1
	grep "x-check: tent_valid is x" $(SIM)/x_check_case.log
	grep "x-check FAIL" $(SIM)/x_check_case.log

# rising edges of every clock gate in the idle and 5.5 Mb/s power windows, against the specification's table
GATING_TB = $(TB)/cck_rsse_tb.sv $(TB)/cck_rsse_gating_tb.sv
GATING_TESTS = idle workload55
GATING_CASES = gating_traceback_gate_open gating_quarter2_gate_open gating_chip_input_gate_open

.PHONY: gating gating-case

gating: $(RTL_FILES) $(SRAM_MODELS) $(GATING_TB)
	mkdir -p $(SIM)
	for test in $(GATING_TESTS); do \
	  log=$(SIM)/gating_$$test.log; \
	  $(call rtl_sim,cck_rsse_gating_tb,$(SIM_SEED),$(CELL_MODELS)) $(RTL_FILES) $(SRAM_MODELS) $(GATING_TB) +test=$$test > $$log 2>&1; \
	  status=$$?; grep -E "^GATING|BENCH" $$log; test $$status -eq 0 || exit 1; \
	  ! grep -q "FAIL" $$log || exit 1; \
	  grep -q "^GATING PASS $$test$$" $$log || exit 1; \
	  grep -q "^BENCH PASS$$" $$log || exit 1; \
	done

# each case holds one gate enable at 1, and the check must fail on that gate alone in the windows listed
gating_gate_gating_traceback_gate_open = u_traceback.u_unit_gate
gating_windows_gating_traceback_gate_open = idle
gating_gate_gating_quarter2_gate_open = u_acs_bank.gen_quarter[2].u_quarter_gate
gating_windows_gating_quarter2_gate_open = idle workload55
gating_gate_gating_chip_input_gate_open = u_chip_input.u_unit_gate
gating_windows_gating_chip_input_gate_open = idle workload55

$(SIM)/gating_case/%/changed: $(RTL_FILES) tests/cases/%.sed
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	for file in $(RTL_FILES); do sed -f tests/cases/$*.sed $$file > $(@D)/$$file; done
	for file in $(RTL_FILES); do cmp -s $$file $(@D)/$$file || echo $$file; done > $@
	test "$$(wc -l < $@)" -eq 1

gating-case: $(foreach case,$(GATING_CASES),$(SIM)/gating_case/$(case)/changed) $(SRAM_MODELS) $(GATING_TB)
	for case in $(GATING_CASES); do \
	  folder=$(SIM)/gating_case/$$case; \
	  for test in $(GATING_TESTS); do \
	    $(call rtl_sim,cck_rsse_gating_tb,$(SIM_SEED),$(CELL_MODELS)) $(addprefix $$folder/,$(RTL_FILES)) $(SRAM_MODELS) $(GATING_TB) \
	      +test=$$test > $$folder/$$test.log 2>&1; \
	  done; \
	done
	$(foreach case,$(GATING_CASES),$(foreach test,$(gating_windows_$(case)), \
	  grep -F "GATING FAIL $(test): $(gating_gate_$(case)) has" $(SIM)/gating_case/$(case)/$(test).log &&)) true
	$(foreach case,$(GATING_CASES),$(foreach test,$(GATING_TESTS), \
	  ! grep "GATING FAIL" $(SIM)/gating_case/$(case)/$(test).log | grep -vF "$(gating_gate_$(case)) has" &&)) true
