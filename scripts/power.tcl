# typical corner, standard cells and SRAMs
read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(MACRO_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# functional constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)

report_power -digits 6 > $::env(REPORT)
report_activity_annotation >> $::env(REPORT)
