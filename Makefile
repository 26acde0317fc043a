BUILD ?= build/flow
DESIGN ?= design.json
SDC ?= constraints/layout.sdc
KLAYOUT ?= klayout

TOP := $(shell jq -r .top $(DESIGN))
CONFIG ?= $(TOP)
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CONSTRAINTS := $(wildcard constraints/*.sdc)

include tools/tools.mk

export THREADS TOP SDC BUILD CONFIG

# The own checks of the metal-only change on the derivative judge the spares that its stage used as logic,
# from the list that the stage writes. They fail without it.
ifeq ($(CONFIG),cck_rsse_compact_eco)
USED_SPARES ?= $(BUILD)/reports/eco_spares.txt
USED_SPARES_ARGUMENT = "$(USED_SPARES)"
export USED_SPARES
endif

.PHONY: all ci synth units floorplan place cts route eco pictures clock-tree clock-tree-case check-floorplan check-floorplan-case early equivalence equivalence-case \
  equivalence-synthesis equivalence-layout equivalence-layout-case clean
.DELETE_ON_ERROR:

all: units route pictures check-floorplan

synth: $(BUILD)/synth/$(TOP).v
units: $(BUILD)/units/cell_usage.txt
floorplan: $(BUILD)/2_3_power.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/final/$(TOP).gds
pictures: $(BUILD)/place.png $(BUILD)/clock_tree.png

# synthesis
$(BUILD)/synth/$(TOP).v: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(DESIGN)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) NETLIST=$@ MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SDC_DIR=/opt/signoff SYNTH_HIERARCHY="" \
	  $(call synthesize,$(@D)/synth) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep FLOW-040 $(@D)/synth.log

# the same synthesis with the units kept, for counts by unit only
$(BUILD)/units/cell_usage.txt: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(DESIGN)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) NETLIST=$(@D)/$(TOP).v MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SDC_DIR=/opt/signoff SYNTH_HIERARCHY="-all" \
	  $(call synthesize,$(@D)/synth) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 scripts/unit_counts.py $(@D)/$(TOP).v $(TOP) > $(@D)/units.txt
	cat $(@D)/units.txt

# layout stages, each from the database of the one before
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(CONSTRAINTS)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON)
	NETLIST=$< $(call layout,$(basename $@)) flow/floorplan.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/2_2_scan_replace.odb: $(BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/scan_replace.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/2_3_power.odb: $(BUILD)/2_2_scan_replace.odb flow/power.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/power.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_power.odb flow/global_place.tcl flow/spares.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/global_place.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/scan_stitch.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_scan_stitch.odb flow/place.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/place.tcl > /dev/null || (tail -30 $(basename $@).log; false)

$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb flow/cts.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/cts.tcl > /dev/null || (tail -30 $(basename $@).log; false)
	DEF=$(basename $@).def REPORT=$(BUILD)/reports/port_clock.txt $(call picture,$(BUILD)/clock_report) scripts/port_clock.tcl > /dev/null
	cat $(BUILD)/reports/port_clock.txt

$(BUILD)/5_2_route.odb: $(BUILD)/4_1_cts.odb flow/route.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(BUILD)/5_route) flow/route.tcl > /dev/null || (tail -30 $(BUILD)/5_route.log; false)

# setup repair on the extracted routed design, the last stage, unless the database is the release 1.2
# change's, which its own stage writes
ifndef ECO_DATABASE
$(BUILD)/6_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl $(FLOW_COMMON)
	INPUT_DB=$< $(call layout,$(basename $@)) flow/eco.tcl > /dev/null || (tail -30 $(basename $@).log; false)
endif

$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef: $(BUILD)/6_eco.odb
	test -s $@

# the routed design with the kit's cell layouts
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -rd def_path=$< -rd gds_path=$@ -r scripts/def_to_gds.py

eco: $(BUILD)/6_eco.odb

# layout pictures: placement and units from the placed design, the clock tree from the routed one
$(BUILD)/place.png: $(BUILD)/3_3_place.odb scripts/pictures.tcl scripts/palette_png.py scripts/congestion_map.py
	mkdir -p $(BUILD)/reports
	grep -o "spare_[0-9]*_[0-9]*_flop0 " $(basename $<).def | sort -u > $(BUILD)/reports/spare_marks.txt || true
	if test -s $(BUILD)/reports/spare_marks.txt; then export MARKED_CELLS=$(BUILD)/reports/spare_marks.txt MARKED_TEXT="spare groups"; fi; \
	  STAGE=place DEF=$(basename $<).def OUT=$(BUILD) $(call picture,$(BUILD)/pictures) scripts/pictures.tcl > /dev/null
	python3 scripts/palette_png.py --key $(BUILD)/place_units.txt $(BUILD)/place_units.ppm $(BUILD)/place_units.png
	rm $(BUILD)/place_units.ppm
	python3 scripts/congestion_map.py $(BUILD)/reports/place_congestion.rpt $(basename $<).def > $(BUILD)/reports/place_congestion_map.txt

$(BUILD)/clock_tree.png: $(BUILD)/final/$(TOP).def scripts/pictures.tcl scripts/palette_png.py
	STAGE=route DEF=$< OUT=$(BUILD) $(call picture,$(BUILD)/clock_tree) scripts/pictures.tcl > /dev/null
	python3 scripts/palette_png.py --key $(BUILD)/clock_tree.txt $(BUILD)/clock_tree.ppm $@
	rm $(BUILD)/clock_tree.ppm

# the clk tree's figures on the routed layout at the slow corner, against the targets of release 1.1
clock-tree: $(BUILD)/final/$(TOP).def power
	DEF=$< SPEF=$(BUILD)/6_eco_slow.spef REPORT=$(BUILD)/reports/clock_tree.txt $(call picture,$(BUILD)/clock_tree_figures) scripts/clock_tree.tcl > /dev/null
	python3 scripts/clock_tree_check.py $(CONFIG) $(BUILD)/reports/clock_tree.txt $(POWER_REPORT) tb/pending

# the check must fail on the tree of release 1.0, 26 levels deep, and a row of release 1.1 must not
# excuse the derivative's figure
clock-tree-case: tests/cases/clock_tree_deep.txt tests/cases/pending_release_rows.txt scripts/clock_tree_check.py
	mkdir -p $(BUILD)
	! python3 scripts/clock_tree_check.py $(CONFIG) $< /dev/null /dev/null > $(BUILD)/clock_tree_case.txt
	grep "^FAIL $(CONFIG).clock_tree_levels: 26 " $(BUILD)/clock_tree_case.txt
	! python3 scripts/clock_tree_check.py cck_rsse $< /dev/null tests/cases/pending_release_rows.txt > $(BUILD)/clock_tree_rows.txt
	grep "^PASS cck_rsse.clock_tree_levels: 26 .*, listed as pending" $(BUILD)/clock_tree_rows.txt
	! python3 scripts/clock_tree_check.py cck_rsse_compact $< /dev/null tests/cases/pending_release_rows.txt > $(BUILD)/clock_tree_rows.txt
	grep "^FAIL cck_rsse_compact.clock_tree_levels: 26 .*, not listed" $(BUILD)/clock_tree_rows.txt

# floorplan and scan targets of the configuration
check-floorplan: $(BUILD)/3_3_place.odb
	DEF=$(basename $<).def $(floorplan_check) scripts/check_floorplan.tcl

# the check must fail on a pair whose lower macro is not mirrored, and on the derivative and its change also
# on a 1.6:1 outline of its area and on a spare flop put on a scan chain
check-floorplan-case: $(BUILD)/3_3_place.odb tests/cases/floorplan_unmirrored_macro.sed tests/cases/floorplan_wide_outline.sed tests/cases/floorplan_spare_on_chain.sed
	sed -f tests/cases/floorplan_unmirrored_macro.sed $(basename $<).def > $(BUILD)/case_unmirrored.def
	! DEF=$(BUILD)/case_unmirrored.def $(floorplan_check) scripts/check_floorplan.tcl > $(BUILD)/case_unmirrored.log
	grep "^FAIL macro:lane0:orientation" $(BUILD)/case_unmirrored.log
ifneq ($(filter cck_rsse_compact cck_rsse_compact_eco,$(CONFIG)),)
	sed -f tests/cases/floorplan_wide_outline.sed $(basename $<).def > $(BUILD)/case_wide_outline.def
	! DEF=$(BUILD)/case_wide_outline.def $(floorplan_check) scripts/check_floorplan.tcl > $(BUILD)/case_wide_outline.log
	grep "^FAIL outline:width: die width 2698.56 um" $(BUILD)/case_wide_outline.log
	grep "^FAIL outline:aspect: die 2698.56 x 1686.58 um" $(BUILD)/case_wide_outline.log
	sed -f tests/cases/floorplan_spare_on_chain.sed $(basename $<).def > $(BUILD)/case_spare_on_chain.def
	! DEF=$(BUILD)/case_spare_on_chain.def $(floorplan_check) scripts/check_floorplan.tcl > $(BUILD)/case_spare_on_chain.log
	grep -A1 "^FAIL spares:flops: " $(BUILD)/case_spare_on_chain.log | grep "^  spare_0_0_flop0 SCD on net "
	grep -A1 "^FAIL spares:chains: " $(BUILD)/case_spare_on_chain.log | grep "^  spare_0_0_flop0 reached by the walk of chain "
	grep -E "^FAIL scan:chain[0-9]+: .*, 1 spare flops reached," $(BUILD)/case_spare_on_chain.log
endif

early: $(BUILD)/3_3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(basename $<).def --out $(SIGNOFF_OUT)/$(CONFIG)_early

# equivalence of the last layout's netlist to the source, in functional mode
LAST_DB := $(BUILD)/6_eco.odb
LAST_NETLIST := $(basename $(LAST_DB)).v
EQUIVALENCE_HINTS ?= $(BUILD)/synth/hints
EQUIVALENCE_BUDGET_S ?= 300
EQUIVALENCE := HINTS=$(EQUIVALENCE_HINTS) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" \
  CLOCKS="$(shell jq -r '.clocks[].port' $(DESIGN))" CONSTANTS="scan_en=0 test_mode=0" SCAN_OUTPUTS=scan_out BUDGET_S=$(EQUIVALENCE_BUDGET_S)

$(LAST_NETLIST): $(LAST_DB) scripts/write_netlist.tcl
	INPUT_DB=$< NETLIST=$@ $(call layout,$(BUILD)/netlist) scripts/write_netlist.tcl > /dev/null || (tail -30 $(BUILD)/netlist.log; false)

# Only a proof passes. The search is not repeatable, so a job that ends with no answer (exit 2) gets
# further attempts, each with the whole budget and its log kept. A difference or a refused input ends at once.
EQUIVALENCE_ATTEMPTS ?= 3

prove = attempt=1; \
  while :; do \
    status=0; RUN_DIR=$(1) $(EQUIVALENCE) $(2) $(equivalence) || status=$$?; \
    cp $(1)/run.log $(1)/attempt_$$attempt.log 2> /dev/null || true; \
    test $$status -eq 2 -a $$attempt -lt $(EQUIVALENCE_ATTEMPTS) || exit $$status; \
    echo "equivalence: attempt $$attempt of $(EQUIVALENCE_ATTEMPTS) gave no answer, the next one starts"; \
    attempt=$$((attempt + 1)); \
  done

equivalence: $(LAST_NETLIST)
	$(call prove,$(BUILD)/equivalence,NETLIST=$<)

# the same in two steps through the synthesized netlist: the source against it with the hints of its own
# synthesis, then it against the last layout's netlist without hints
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

equivalence-synthesis: $(SYNTH_NETLIST)
	$(call prove,$(BUILD)/equivalence_synthesis,NETLIST=$< HINTS=$(BUILD)/synth/hints)

equivalence-layout: $(LAST_NETLIST) $(SYNTH_NETLIST)
	$(call prove,$(BUILD)/equivalence_layout,NETLIST=$< GOLDEN_NETLIST=$(SYNTH_NETLIST))

# The check must not pass a netlist with one gate changed, and must name that gate. A real fault can
# end as no answer within the budget rather than as a difference, so both count, but a refused input does not.
# In the release 1.1 layout the changed gate feeds the traceback's decision RAM address, where the
# difference shows after about 400 cycles. One CI run found it at 245 s of a 300 s budget and named no
# suspect. Five runs at two, four and eight threads found it in 117 to 243 s and named the gate, and
# three with budgets of 90 to 135 s gave no answer. Why the CI run named none was not found, so the
# case gets a longer budget, and an attempt that names no suspect is followed by another.
EQUIVALENCE_CASE_BUDGET_S = 1200

equivalence-case: $(LAST_NETLIST) tests/cases/equivalence_changed_gate.sed
	sed -f tests/cases/equivalence_changed_gate.sed $< > $(BUILD)/case_changed_gate.v
	diff $< $(BUILD)/case_changed_gate.v | sed -n 's/^> *[^ ]* \([^ ]*\) .*/\1/p' > $(BUILD)/case_changed_gate.txt
	test "$$(wc -l < $(BUILD)/case_changed_gate.txt)" -eq 1
	attempt=1; \
	while :; do \
	  status=0; NETLIST=$(BUILD)/case_changed_gate.v RUN_DIR=$(BUILD)/equivalence_case $(EQUIVALENCE) \
	    BUDGET_S=$(EQUIVALENCE_CASE_BUDGET_S) $(equivalence) \
	    > $(BUILD)/case_changed_gate.log 2>&1 || status=$$?; cat $(BUILD)/case_changed_gate.log; \
	  cp $(BUILD)/case_changed_gate.log $(BUILD)/case_changed_gate_attempt_$$attempt.log; \
	  test $$status -eq 1 -o $$status -eq 2 || exit 1; \
	  if grep -q "^equivalence: suspect instance " $(BUILD)/case_changed_gate.log; then \
	    grep -Fx "equivalence: suspect instance $$(cat $(BUILD)/case_changed_gate.txt)" $(BUILD)/case_changed_gate.log; \
	    exit $$?; \
	  fi; \
	  test $$attempt -lt $(EQUIVALENCE_ATTEMPTS) || exit 1; \
	  echo "equivalence case: attempt $$attempt of $(EQUIVALENCE_ATTEMPTS) named no suspect, the next one starts"; \
	  attempt=$$((attempt + 1)); \
	done

# The second step must not pass the same change to the layout's netlist. Against a netlist it names other
# cells than the changed one as suspects, so only its verdict is held.
equivalence-layout-case: $(LAST_NETLIST) $(SYNTH_NETLIST) tests/cases/equivalence_changed_gate.sed
	sed -f tests/cases/equivalence_changed_gate.sed $< > $(BUILD)/case_layout_gate.v
	test "$$(diff $< $(BUILD)/case_layout_gate.v | grep -c '^>')" -eq 1
	status=0; NETLIST=$(BUILD)/case_layout_gate.v GOLDEN_NETLIST=$(SYNTH_NETLIST) RUN_DIR=$(BUILD)/equivalence_layout_case \
	  $(EQUIVALENCE) BUDGET_S=$(EQUIVALENCE_CASE_BUDGET_S) $(equivalence) > $(BUILD)/case_layout_gate.log 2>&1 || status=$$?; \
	  cat $(BUILD)/case_layout_gate.log; test $$status -eq 1 -o $$status -eq 2

include ci.mk
include scripts/eco.mk
include scripts/sim.mk
include scripts/views.mk
include scripts/power.mk
include scripts/compact.mk
include scripts/compact_eco.mk

clean:
	rm -rf $(BUILD)
