source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair at the operating clock, before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

save_stage 3_3_place

# timing, area and utilization as the specification counts it
estimate_parasitics -placement
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports/place_timing.txt
report_design_area > $reports/place_area.txt

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set scan_cells [lmap {plain scan} $scan_flops {set scan}]
set flops 0
set gated 0
set spare_area 0.0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_flops [expr {[$master getName] in $scan_cells}]
    continue
  }
  if {[$master getName] ni $scan_cells} continue
  incr flops
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} { incr gated }
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary "core_um [format %.2f [expr {[$core dx] / double($dbu)}]] [format %.2f [expr {[$core dy] / double($dbu)}]]"
puts $summary "die_um [format %.2f [expr {[[$block getDieArea] dx] / double($dbu)}]] [format %.2f [expr {[[$block getDieArea] dy] / double($dbu)}]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "flops $flops"
if {[llength $spare_cells]} {
  puts $summary "spare_area_um2 [format %.0f $spare_area]"
  puts $summary "spare_flops $spare_flops"
}
puts $summary "flops_behind_gates_pct [format %.1f [expr {100.0 * $gated / max($flops, 1)}]]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# placement density on a grid of 12 by 8 tiles, west to east and south to north
set columns 12
set rows 8
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]
set tile_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $tile_height))}]
  dict incr tile_area "$column $row" [expr {[$box dx] * [$box dy]}]
}
set density [open $reports/place_density.txt w]
puts $density "standard cell area over tile area in percent, macros left out, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set area [expr {[dict exists $tile_area "$column $row"] ? [dict get $tile_area "$column $row"] : 0}]
    lappend line [format %4.0f [expr {100.0 * $area / ($tile_width * $tile_height)}]]
  }
  puts $density [join $line " "]
}
close $density

# congestion estimate by a global route that is not kept
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
