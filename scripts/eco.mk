ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCH = eco/cck_rsse_eco.patch
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/cck_rsse_eco.toml
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# the checks of the release 1.1 make files, run on the change's sources and layout
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) CONFIG=cck_rsse_eco TB=$(ECO_SOURCES)/tb ECO_DATABASE=1 \
  SIM_DEFINES='+define+CASE_DIR=\"$(ECO_SOURCES)/tests/cases\"'

.PHONY: eco-sources eco-synth eco-stage eco-registers eco-registers-case eco-function eco-frozen eco-equivalence eco-views eco-checks eco-picture signoff-eco

ifeq ($(CONFIG),$(TOP))

eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco-stage: $(ECO_BUILD)/6_eco.odb

# a copy of the frozen sources with the change: RTL, model, case generator, bench, and the generated cases
$(ECO_SOURCES)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv model/*.py tb/*.sv) tests/cases/README.rst
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests/cases
	cp -r rtl model tb $(ECO_SOURCES)/
	cp tests/cases/README.rst $(ECO_SOURCES)/tests/cases/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 $(ECO_SOURCES)/model/test_model.py > $(ECO_SOURCES)/model_test.log 2>&1 || (cat $(ECO_SOURCES)/model_test.log; false)
	python3 $(ECO_SOURCES)/model/make_cases.py > $(ECO_SOURCES)/cases.log
	touch $@

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_SOURCES)/patched $(CONSTRAINTS) tools/synth.tcl $(ECO_DESIGN)
	$(MAKE) BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) CONFIG=cck_rsse_eco ECO_DATABASE=1 $@

# the functional change on the routed database of release 1.1
$(ECO_BUILD)/6_eco.odb: $(BUILD)/6_eco.odb $(ECO_BUILD)/synth/$(TOP).v flow/tent_off_eco.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_BUILD)
	INPUT_DB=$< BUILD=$(ECO_BUILD) REGISTERS=$(ECO_BUILD)/synth/registers.tsv $(call layout,$(ECO_BUILD)/6_eco) flow/tent_off_eco.tcl > /dev/null || (tail -30 $(ECO_BUILD)/6_eco.log; false)

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).spef: $(ECO_BUILD)/6_eco.odb
	test -s $@

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -rd def_path=$< -rd gds_path=$@ -r scripts/def_to_gds.py

# the registers that the change adds, each of them in the layout, and the registers that read them
eco-registers: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v scripts/eco_registers.py
	python3 scripts/eco_registers.py $(BUILD)/synth/registers.tsv $(ECO_BUILD)/synth/registers.tsv $(ECO_BUILD)/synth/$(TOP).v \
	  $(ECO_BUILD)/reports/eco_cells.txt $(ECO_LIBERTY) > $(ECO_BUILD)/reports/eco_registers.txt || (cat $(ECO_BUILD)/reports/eco_registers.txt; false)
	cat $(ECO_BUILD)/reports/eco_registers.txt

# the check must fail when one new register is missing from the layout
eco-registers-case: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v scripts/eco_registers.py
	grep -v "^u_best_state.search_tent_off" $(ECO_BUILD)/reports/eco_cells.txt > $(ECO_BUILD)/reports/case_cells_missing.txt
	! python3 scripts/eco_registers.py $(BUILD)/synth/registers.tsv $(ECO_BUILD)/synth/registers.tsv $(ECO_BUILD)/synth/$(TOP).v \
	  $(ECO_BUILD)/reports/case_cells_missing.txt $(ECO_LIBERTY) > $(ECO_BUILD)/reports/case_cells_missing.log
	grep -x "added	u_best_state.search_tent_off	MISSING from the layout" $(ECO_BUILD)/reports/case_cells_missing.log

# sign-off's lock, design and bench checks of the change, and its frozen check against release 1.1
eco-function: $(ECO_SOURCES)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function

eco-frozen: $(ECO_BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).def
	signoff run $(ECO_CONFIG) --only frozen -D build=$(ECO_BUILD) --out $(SIGNOFF_OUT)/eco_frozen

eco-equivalence: $(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/synth/$(TOP).v
	$(ECO_MAKE) equivalence

# the layout picture by unit with the new cells marked
eco-picture: $(ECO_BUILD)/place_units.png

$(ECO_BUILD)/place_units.png: $(ECO_BUILD)/final/$(TOP).def scripts/pictures.tcl scripts/palette_png.py
	STAGE=place DEF=$< OUT=$(ECO_BUILD) MARKED_CELLS=$(ECO_BUILD)/reports/eco_cells.txt MARKED_TEXT="release 1.2 cells" \
	  $(call picture,$(ECO_BUILD)/pictures) scripts/pictures.tcl > /dev/null
	python3 scripts/palette_png.py --key $(ECO_BUILD)/place_units.txt $(ECO_BUILD)/place_units.ppm $@
	rm $(ECO_BUILD)/place_units.ppm

# the hand-off views of release 1.2, from the ECO's database, beside those of release 1.1
eco-views: $(ECO_BUILD)/6_eco.odb
	$(ECO_MAKE) views

views: eco-views

# every own check on the change's netlist and layout, as for release 1.1
eco-checks: $(ECO_BUILD)/final/$(TOP).gds eco-registers eco-picture
	$(ECO_MAKE) slack scan-shift x-check gating equivalence views power clock-tree

signoff-eco: eco-checks
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) --out $(SIGNOFF_OUT)/eco_full

endif
