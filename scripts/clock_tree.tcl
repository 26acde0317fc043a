source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners slow].lib
foreach macro [list $tail_macro $decision_macro] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners slow].lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set clock_tree_report $::env(REPORT)
source scripts/clock_tree_figures.tcl
