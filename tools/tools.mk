THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

synthesize = $(GATESYN) --run-record $(1).record.json tools/synth.tcl
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(1).log
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(1).log
floorplan_check = $(OPENROAD) -threads $(THREADS) -no_splash -exit

# the last layout's netlist against the source, run in the real folder of RUN_DIR
equivalence = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/equivalence.sh
