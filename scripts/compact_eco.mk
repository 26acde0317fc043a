COMPACT_ECO_CONFIG = cck_rsse_compact_eco
COMPACT_ECO_BUILD = build/compact_eco
COMPACT_ECO_SOURCES = $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_PATCH = eco/cck_rsse_late_clr.patch
COMPACT_ECO_DESIGN = eco/late_clr_design.json
COMPACT_DIGESTS = signoff/cck_rsse_compact.gds_digests
# the masks that a metal-only change may make again
ECO_MASKS = Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

# The checks of the make files, run on the change's sources and layout at the derivative's thread count.
# The change's netlist is proved equal to the twice-patched RTL in two steps, through the synthesis of that
# RTL. The proof in one step, with the hints of either synthesis, rests on a search that is not repeatable:
# at six threads most runs passed in 601 to 782 s, and others gave no answer after 1,200 to 2,820 s.
COMPACT_ECO_MAKE = $(MAKE) BUILD=$(COMPACT_ECO_BUILD) DESIGN=$(COMPACT_ECO_DESIGN) CONFIG=$(COMPACT_ECO_CONFIG) \
  THREADS=$(COMPACT_THREADS) TB=$(COMPACT_ECO_SOURCES)/tb ECO_DATABASE=1 \
  SIM_DEFINES='+define+CASE_DIR=\"$(COMPACT_ECO_SOURCES)/tests/cases\"'

.PHONY: compact-eco compact-eco-sources compact-eco-flow compact-eco-ci compact-eco-equivalence compact-eco-checks \
  compact-eco-function compact-eco-frozen digests-case signoff-compact-eco

ifeq ($(CONFIG),$(TOP))

compact-eco: signoff-compact-eco
compact-eco-sources: $(COMPACT_ECO_SOURCES)/patched

# a copy of release 1.2's patched sources with the second change: RTL, model, case generator, bench and cases
$(COMPACT_ECO_SOURCES)/patched: $(ECO_SOURCES)/patched $(COMPACT_ECO_PATCH)
	rm -rf $(COMPACT_ECO_SOURCES)
	mkdir -p $(COMPACT_ECO_SOURCES)/tests/cases
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(COMPACT_ECO_SOURCES)/
	cp tests/cases/README.rst $(COMPACT_ECO_SOURCES)/tests/cases/
	patch -p1 -s -d $(COMPACT_ECO_SOURCES) < $(COMPACT_ECO_PATCH)
	python3 $(COMPACT_ECO_SOURCES)/model/test_model.py > $(COMPACT_ECO_SOURCES)/model_test.log 2>&1 || (cat $(COMPACT_ECO_SOURCES)/model_test.log; false)
	python3 $(COMPACT_ECO_SOURCES)/model/make_cases.py > $(COMPACT_ECO_SOURCES)/cases.log
	touch $@

# Release 1.3 as make rebuilds it, then the change on it: the start's digests, the stage, the change's GDS and
# its masks against the digests, and the synthesis of the twice-patched RTL that sign-off compares with the
# change's netlist. The change's own make call judges its files against release 1.3's by date.
compact-eco-flow: compact-flow $(COMPACT_ECO_SOURCES)/patched
	$(COMPACT_ECO_MAKE) $(COMPACT_ECO_BUILD)/synth/$(TOP).v $(COMPACT_ECO_BUILD)/reports/mask_list.txt

# the comparison must fail on a start with one cell moved by a site
digests-case: compact-flow tests/cases/digests_moved_cell.sed scripts/gds_digests.py
	mkdir -p $(COMPACT_ECO_BUILD)/case
	sed -f tests/cases/digests_moved_cell.sed $(COMPACT_BUILD)/final/$(TOP).def > $(COMPACT_ECO_BUILD)/case/moved_cell.def
	! cmp -s $(COMPACT_BUILD)/final/$(TOP).def $(COMPACT_ECO_BUILD)/case/moved_cell.def
	$(KLAYOUT) -zz -rd def_path=$(COMPACT_ECO_BUILD)/case/moved_cell.def -rd gds_path=$(COMPACT_ECO_BUILD)/case/moved_cell.gds -r scripts/def_to_gds.py
	! $(KLAYOUT) -zz -rd gds_path=$(COMPACT_ECO_BUILD)/case/moved_cell.gds -rd against=$(COMPACT_DIGESTS) \
	  -rd report=$(COMPACT_ECO_BUILD)/case/moved_cell.txt -r scripts/gds_digests.py > /dev/null
	grep "^CHANGED  Activ.drawing 1/0" $(COMPACT_ECO_BUILD)/case/moved_cell.txt
	grep "^gds_digests: FAIL" $(COMPACT_ECO_BUILD)/case/moved_cell.txt

# sign-off's lock, design and bench checks of the change, and its frozen check against release 1.3
compact-eco-function: $(COMPACT_ECO_SOURCES)/patched
	signoff run signoff/$(COMPACT_ECO_CONFIG).toml --only lock,design,bench --out $(SIGNOFF_OUT)/compact_eco_function

compact-eco-frozen: compact-eco-flow
	signoff run signoff/$(COMPACT_ECO_CONFIG).toml --only frozen -D build=$(COMPACT_ECO_BUILD) -D release=$(COMPACT_BUILD) \
	  --out $(SIGNOFF_OUT)/compact_eco_frozen

# in CI, beside the derivative's layout that CI builds anyway: the change's sources, model tests and bench, the
# digests of the start and their bad input, the stage and its masks, the frozen check, the floorplan and scan
# check with its bad inputs
compact-eco-ci: compact-eco-function digests-case compact-eco-frozen
	$(COMPACT_ECO_MAKE) check-floorplan-eco check-floorplan-eco-case scan-chains-eco-case slack

# equivalence of the change's netlist with the twice-patched RTL, and the second step's bad input
compact-eco-equivalence: compact-eco-flow
	$(COMPACT_ECO_MAKE) equivalence-synthesis equivalence-layout equivalence-layout-case

# every own check on the change's netlist and layout, as for release 1.3
compact-eco-checks: compact-eco-flow
	$(COMPACT_ECO_MAKE) check-floorplan-eco check-floorplan-eco-case scan-chains-eco-case slack scan-shift x-check gating \
	  equivalence-synthesis equivalence-layout views \
	  power clock-tree eco-spares-picture

signoff-compact-eco: compact-eco-checks compact-eco-frozen
	signoff run signoff/$(COMPACT_ECO_CONFIG).toml -D build=$(COMPACT_ECO_BUILD) -D release=$(COMPACT_BUILD) \
	  --out $(SIGNOFF_OUT)/compact_eco_full

endif

ifeq ($(CONFIG),$(COMPACT_ECO_CONFIG))

.PHONY: check-floorplan-eco check-floorplan-eco-case eco-spares-picture

# the start is release 1.3 exactly: make's rebuild must equal the committed digests on every layer
$(BUILD)/reports/start_digests.txt: $(COMPACT_BUILD)/final/$(TOP).gds $(COMPACT_DIGESTS) scripts/gds_digests.py
	mkdir -p $(@D)
	$(KLAYOUT) -zz -rd gds_path=$< -rd against=$(COMPACT_DIGESTS) -rd report=$@.part -r scripts/gds_digests.py
	mv $@.part $@

# the metal-only change on the routed database of release 1.3
$(BUILD)/6_eco.odb: $(BUILD)/reports/start_digests.txt $(COMPACT_BUILD)/6_eco.odb $(COMPACT_BUILD)/synth/registers.tsv \
  flow/late_clr_eco.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)
	INPUT_DB=$(COMPACT_BUILD)/6_eco.odb REGISTERS=$(COMPACT_BUILD)/synth/registers.tsv \
	  $(call layout,$(BUILD)/6_eco) flow/late_clr_eco.tcl > /dev/null || (tail -30 $(BUILD)/6_eco.log; false)

$(BUILD)/synth/$(TOP).v: $(COMPACT_ECO_SOURCES)/patched

# the changed masks, against release 1.3's digests: only the metal-only change's layers may differ
$(BUILD)/reports/mask_list.txt: $(BUILD)/final/$(TOP).gds $(COMPACT_DIGESTS) scripts/gds_digests.py
	$(KLAYOUT) -zz -rd gds_path=$< -rd against=$(COMPACT_DIGESTS) -rd allowed="$(ECO_MASKS)" -rd report=$@.part \
	  -r scripts/gds_digests.py
	mv $@.part $@

# The floorplan and scan check on the routed layout, with the used spares judged as logic. Its utilization is
# the routed one, so that rule is printed and not judged: the placement is release 1.3's, whose own check
# judged it, and the frozen check holds it.
check-floorplan-eco: $(BUILD)/final/$(TOP).def
	DEF=$< FLOORPLAN_SKIP=outline:utilization $(floorplan_check) scripts/check_floorplan.tcl

# the check must fail on a list that names a spare which is still tied, without the list, and where the logic
# that holds a scan enable or a chain open in shift takes another signal than scan_en, or a tie
check-floorplan-eco-case: $(BUILD)/final/$(TOP).def tests/cases/used_spares_still_tied.txt
	! DEF=$< FLOORPLAN_SKIP=outline:utilization USED_SPARES=tests/cases/used_spares_still_tied.txt \
	  $(floorplan_check) scripts/check_floorplan.tcl > $(BUILD)/case_still_tied.log
	grep -A1 "^FAIL spares:used: " $(BUILD)/case_still_tied.log | grep "^  spare_0_0_flop0 still tied: "
	! env -u USED_SPARES DEF=$< FLOORPLAN_SKIP=outline:utilization $(floorplan_check) scripts/check_floorplan.tcl \
	  > $(BUILD)/case_no_list.log
	grep -A1 "^FAIL spares:used: " $(BUILD)/case_no_list.log | grep "^  no list of used spares, USED_SPARES is not set"
	for case in scan_enable_update_only scan_enable_tied_high scan_gate_update_only scan_chain_gate_update; do \
	  sed -f tests/cases/$$case.sed $< > $(BUILD)/case_$$case.def; \
	  ! cmp -s $< $(BUILD)/case_$$case.def || exit 1; \
	  ! DEF=$(BUILD)/case_$$case.def FLOORPLAN_SKIP=outline:utilization $(floorplan_check) scripts/check_floorplan.tcl \
	    > $(BUILD)/case_$$case.log || exit 1; \
	done
	grep -A1 "^FAIL scan:enable: 16754 of 16755 scan enables on scan_en$$" $(BUILD)/case_scan_enable_update_only.log | \
	  grep -F '  u_config_ring.ring\[7\]$$_DFFE_PP0P_ SCE on net u_config_ring.ring_load\[7\], unknown in shift'
	grep -A1 "^FAIL scan:enable: 16754 of 16755 scan enables on scan_en$$" $(BUILD)/case_scan_enable_tied_high.log | \
	  grep -F '  u_config_ring.ring\[7\]$$_DFFE_PP0P_ SCE on net u_config_ring.ring_load\[7\], 1 in shift and with scan_en at 0 as well'
	grep -A1 "^FAIL scan:clock_gates: 178 of 179 clock gates opened by scan_en$$" $(BUILD)/case_scan_gate_update_only.log | \
	  grep -F '  u_traceback.u_unit_gate.u_cell SCE on net u_traceback.unit_test_enable, unknown in shift'
	grep "^FAIL scan:chain16: 14 flops on clk_ring, no path to scan_out, .*, last spare_4_1_flop0$$" $(BUILD)/case_scan_chain_gate_update.log
	grep "^FAIL scan:coverage: 16730 of 16755" $(BUILD)/case_scan_chain_gate_update.log

# the chain trace must fail where the gate on chain 16 takes another signal than scan_en
.PHONY: scan-chains-eco-case
scan-chains-eco-case: $(BUILD)/final/$(TOP).v tests/cases/scan_chains_gate_update.sed scripts/scan_chains.py
	sed -f tests/cases/scan_chains_gate_update.sed $< > $(BUILD)/case_scan_chains.v
	! cmp -s $< $(BUILD)/case_scan_chains.v
	! python3 scripts/scan_chains.py $(BUILD)/case_scan_chains.v 17 $(USED_SPARES_ARGUMENT) > /dev/null 2> $(BUILD)/case_scan_chains.txt
	grep -F 'scan chains: chain 16 ends at \u_config_ring.ring_scan_n[7], driven by spare_4_1_nand0 (sg13g2_nand2_1), which no input passes in shift' \
	  $(BUILD)/case_scan_chains.txt

# the layout picture by unit with the used spares marked
eco-spares-picture: $(BUILD)/place_units.png

$(BUILD)/place_units.png: $(BUILD)/final/$(TOP).def scripts/pictures.tcl scripts/palette_png.py
	grep -v "^#" $(BUILD)/reports/eco_spares.txt | cut -d" " -f1 > $(BUILD)/reports/eco_spares_marks.txt
	STAGE=place DEF=$< OUT=$(BUILD) MARKED_CELLS=$(BUILD)/reports/eco_spares_marks.txt MARKED_TEXT="spares used by release 1.4" \
	  $(call picture,$(BUILD)/pictures) scripts/pictures.tcl > /dev/null
	python3 scripts/palette_png.py --key $(BUILD)/place_units.txt $(BUILD)/place_units.ppm $@
	rm $(BUILD)/place_units.ppm

endif
