VIEWS_DB ?= $(BUILD)/6_eco.odb
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift

VIEW_LAYOUT = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).def
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDC = $(VIEW_LIBERTY:.lib=.sdc)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_CONSTRAINTS = $(wildcard constraints/views/*.sdc) $(CONSTRAINTS)

.PHONY: views check-views views-case

views: $(VIEWS)/$(TOP).gds $(VIEW_SPEF) $(VIEW_SDC) check-views

# abstract, netlists and DEF
$(VIEW_LAYOUT) &: $(VIEWS_DB) scripts/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS)
	VIEWS_DB=$< VIEWS=$(VIEWS) $(call layout,$(VIEWS)/views) scripts/views.tcl > /dev/null || (tail -30 $(VIEWS)/views.log; false)

# parasitics, timing models and constraints, one corner a session
$(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func_%.lib $(VIEWS)/$(TOP)_shift_%.lib $(VIEWS)/$(TOP)_func_%.sdc $(VIEWS)/$(TOP)_shift_%.sdc: \
  $(VIEWS_DB) scripts/timing_views.tcl flow/settings.tcl $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS)
	VIEWS_DB=$< VIEWS=$(VIEWS) VIEW_CORNER=$* $(call layout,$(VIEWS)/timing_$*) scripts/timing_views.tcl > /dev/null || (tail -30 $(VIEWS)/timing_$*.log; false)

$(VIEWS)/$(TOP).gds: $(VIEWS)/$(TOP).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -rd def_path=$< -rd gds_path=$@ -r scripts/def_to_gds.py > $(VIEWS)/gds.log 2>&1 || (tail -20 $(VIEWS)/gds.log; false)

# pins, edges, clocks and corners of the views
VIEW_CHECK = python3 scripts/check_views.py --design $(DESIGN) --interface doc/interface.rst \
  --netlist $(VIEWS)/$(TOP).v --power-netlist $(VIEWS)/$(TOP).pg.v \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--liberty $(mode):$(corner)=$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))

check-views: $(VIEW_LAYOUT) $(VIEW_LIBERTY) scripts/check_views.py doc/interface.rst
	$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef

# the check must fail on an abstract whose tent_valid and dec_valid pins have traded edges
views-case: $(VIEW_LAYOUT) $(VIEW_LIBERTY) scripts/check_views.py tests/cases/views_swapped_pins.sed
	sed -f tests/cases/views_swapped_pins.sed $(VIEWS)/$(TOP).lef > $(VIEWS)/case_swapped_pins.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEWS)/case_swapped_pins.lef
	! $(VIEW_CHECK) --lef $(VIEWS)/case_swapped_pins.lef > $(VIEWS)/case_swapped_pins.log
	grep "^FAIL lef:edge:dec_valid: on west" $(VIEWS)/case_swapped_pins.log
	grep "^FAIL lef:edge:tent_valid: on east" $(VIEWS)/case_swapped_pins.log
	test "$$(grep -c '^FAIL' $(VIEWS)/case_swapped_pins.log)" -eq 3
