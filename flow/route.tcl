source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAMs' abstract has no antenna values, so the router can't see the gates behind their pins:
# a diode stands beside each SRAM input and beside each gate that an SRAM drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set guarded {}
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend guarded $other }
    }
    if {[$iterm isInputSignal] && !$tied} { lappend guarded $iterm }
    foreach pin $guarded {
      set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
      [$diode findITerm A] connect $net
      set box [$pin getBBox]
      $diode setLocation [$box xCenter] [$box yCenter]
      $diode setPlacementStatus PLACED
    }
  }
}
puts "route: $diodes diodes at the SRAMs' nets"
global_connect
detailed_placement
check_placement -verbose

# global route on Metal2 to Metal5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt

# setup and hold on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tail_macro || ref_name == $decision_macro"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 $sram_clock_pins
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion.rpt

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

save_stage 5_1_grt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_timing.txt
report_tns >> $reports/grt_timing.txt
report_worst_slack -min >> $reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_timing.txt
report_checks -path_delay max -group_path_count 5 >> $reports/grt_timing.txt
report_checks -path_delay min -group_path_count 5 >> $reports/grt_timing.txt

# fillers before detailed routing, decap left out
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas -report_file $reports/route_antennas.rpt

save_stage 5_2_route
