source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# extracted wires for each corner
proc read_extracted {name} {
  global rcx_rules wire_cap_scale
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(BUILD)/$name.spef
  dict for {corner scale} $wire_cap_scale {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(BUILD)/$name.spef > $::env(BUILD)/${name}_$corner.spef
    read_spef -corner $corner $::env(BUILD)/${name}_$corner.spef
  }
}

proc report_stage {file} {
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $file
}

# repair in operation, the mode whose paths are longest
# The port budgets count from the mean clock arrival, which the constraints read off the extracted tree.
set ::clock_tree_built 1
read_extracted 6_eco_before
read_sdc $eco_constraints
set_propagated_clock [all_clocks]
report_stage $reports/eco_before.txt

# cells that the repair leaves alone stay where they are
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# setup repair on the extracted wires, by sizing and buffering only
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal

# Hold at the fast corner on the extracted wires, which read as sign-off's do. The repairs before the
# routes judge hold on estimates that come out up to 30 ps apart from the extraction.
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# new wiring for every net at a changed cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted wires removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas -report_file $reports/eco_antennas.rpt

save_stage 6_eco
file mkdir $::env(BUILD)/final
write_def $::env(BUILD)/final/$::env(TOP).def
write_verilog $::env(BUILD)/final/$::env(TOP).v

# timing on the final wires
read_extracted 6_eco
file copy -force $::env(BUILD)/6_eco.spef $::env(BUILD)/final/$::env(TOP).spef
read_sdc $eco_constraints
set_propagated_clock [all_clocks]
report_stage $reports/eco_after.txt
report_design_area > $reports/eco_area.txt

# timing in the modes that sign-off judges, where scan enable and test mode are held
foreach {mode constraints} $mode_constraints {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  report_worst_slack -max > $reports/route_timing_$mode.txt
  report_tns >> $reports/route_timing_$mode.txt
  report_worst_slack -min >> $reports/route_timing_$mode.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_timing_$mode.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports/route_timing_$mode.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/route_timing_$mode.txt
}
