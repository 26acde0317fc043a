source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports
set max_sinks 8

# register names of the patched synthesis, from its register record
set register_names [dict create]
set record [open $::env(REGISTERS)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] source fate instance
  if {$fate eq "kept"} { dict set register_names $source $instance }
}
close $record

proc register_name {source} {
  if {![dict exists $::register_names $source]} { error "eco: no register $source in $::env(REGISTERS)" }
  dict get $::register_names $source
}

# queries
proc register {source} {
  global block
  set wanted [register_name $source]
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $wanted} { return $inst }
  }
  error "eco: no register $source"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc sinks {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the clock gate above a register and every leaf net below that gate
proc clock_gate_of {register} {
  global clock_gate_cell
  set net [pin_net $register CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set cell [driver $net]
    if {[[$cell getMaster] getName] eq $clock_gate_cell} { return $cell }
    set net [pin_net $cell A]
  }
  error "eco: no clock gate above [$register getName]"
}

proc leaf_nets {gate} {
  global clock_gate_cell
  set leaves {}
  set pending [list [pin_net $gate GCLK]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $clock_gate_cell || [$master isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        lappend pending [pin_net [$iterm getInst] [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

# of the nets given, the one nearest the place whose sinks leave room for one more
proc nearest_with_room {nets place} {
  global max_sinks
  set best ""
  foreach net $nets {
    if {[sinks $net] >= $max_sinks} continue
    set sink_places [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [center [$iterm getInst]] : [continue]}}]
    set cost [tcl::mathfunc::min {*}[lmap sink $sink_places {distance $sink $place}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "eco: no net with room near $place among [lmap net $nets {list [$net getName] [sinks $net]}]" }
  return $best
}

# the nets of one pin over the registers of a leaf net
proc pin_nets {leaf pin} {
  set nets {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm $pin] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
  }
  return $nets
}

# the nets of a buffer tree that carry the same signal as the nets given, up to some cells above them
proc with_siblings {nets {levels 2}} {
  set all {}
  foreach net $nets {
    set root $net
    set inverted 0
    for {set level 0} {$level < $levels} {incr level} {
      set cell [driver $root]
      set kind [regsub {_[0-9]+$} [[$cell getMaster] getName] {}]
      if {$kind ni {sg13g2_buf sg13g2_inv}} break
      set root [pin_net $cell A]
      set inverted [expr {$inverted ^ ($kind eq "sg13g2_inv")}]
    }
    set pending [list [list $root $inverted]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item tree_net parity
      if {!$parity && $tree_net ni $all} { lappend all $tree_net }
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [regsub {_[0-9]+$} [[[$iterm getInst] getMaster] getName] {}]
        if {$kind eq "sg13g2_buf"} {
          lappend pending [list [pin_net [$iterm getInst] X] $parity]
        } elseif {$kind eq "sg13g2_inv"} {
          lappend pending [list [pin_net [$iterm getInst] Y] [expr {!$parity}]]
        }
      }
    }
  }
  return $all
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name place} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# A new scan flop joins the clock gate of its neighbour, on the leaf net of that gate with room that is
# nearest the place asked for. It sits beside the nearest flop of that leaf and joins the chain just ahead
# of it, so that its clock and scan wires stay short. Its reset comes from the tree that resets the
# register given as reset, and its scan enable from the tree of the leaf's flops, each from the nearest
# net that has room.
proc new_register {source neighbour reset data place} {
  set leaf [nearest_with_room [leaf_nets [clock_gate_of $neighbour]] $place]
  set next ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm SCD] eq "NULL"} continue
    if {[string match *_stage* [$inst getName]]} continue
    set cost [distance [center $inst] $place]
    if {$next eq "" || $cost < $next_cost} {
      set next $inst
      set next_cost $cost
    }
  }
  if {$next eq ""} { error "eco: no chain flop on [$leaf getName] for $source" }
  set place [center $next]

  set output [new_net [string map {[ \\[ ] \\]} $source]]
  set name [string map {[ \\[ ] \\]} [register_name $source]]
  set flop [new_cell sg13g2_sdfrbpq_1 $name $place]
  [$flop findITerm Q] connect $output
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $leaf
  set reset_net [nearest_with_room [with_siblings [list [pin_net $reset RESET_B]] 16] $place]
  if {![regexp {^sg13g2_(buf|inv)_|^sg13g2_s?dfrbpq?_} [[[driver $reset_net] getMaster] getName]]} {
    error "eco: the reset of $source would come from [[[driver $reset_net] getMaster] getName]"
  }
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect [nearest_with_room [with_siblings [pin_nets $leaf SCE]] $place]

  set scan_input [pin_net $next SCD]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_input
  [$next findITerm SCD] connect $output
  puts "eco: register $source on [$leaf getName] ([sinks $leaf] sinks), chain ahead of [$next getName]"
  return $flop
}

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

# release 1.1 as routed
set ::clock_tree_built 1
read_extracted 6_eco_before
read_sdc $eco_constraints
set_propagated_clock [all_clocks]
report_stage $reports/eco_before.txt

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# tent_off in the ring: held on clk_ring, shadow and configuration on clk
set neighbour [register u_config_ring.held\[5\]]
set held [new_register u_config_ring.held\[6\] $neighbour $neighbour [pin_net [register u_config_ring.ring\[6\]] Q] [center $neighbour]]
set neighbour [register u_config_ring.shadow\[5\]]
set shadow [new_register u_config_ring.shadow\[6\] $neighbour $neighbour [pin_net $held Q] [center $neighbour]]
set neighbour [register u_config_ring.cfg_rate]
set config [new_register u_config_ring.cfg_tent_off $neighbour $neighbour [pin_net $shadow Q] [center $neighbour]]

# the packet's value, loaded at its first tap by the select of the rate's multiplexer
set rate [register u_chip_input.packet_rate]
set rate_inverter [driver [pin_net $rate D]]
set rate_select [driver [pin_net $rate_inverter A]]
if {[[$rate_inverter getMaster] getName] ne "sg13g2_inv_1" || ![string match sg13g2_a22oi_* [[$rate_select getMaster] getName]]} {
  error "eco: the rate's multiplexer is not an inverted a22oi"
}
if {[pin_net $rate_select A2] ne [pin_net $rate Q] || [pin_net $rate_select B1] ne [pin_net [register u_config_ring.cfg_rate] Q]} {
  error "eco: the rate's multiplexer holds other inputs"
}
set place [center $rate]
set packet_data [new_net u_chip_input.packet_tent_off_next]
set packet_select [new_net u_chip_input.packet_tent_off_select]
set packet [new_register u_chip_input.packet_tent_off $rate $rate $packet_data $place]
set select [new_cell sg13g2_a22oi_1 eco_packet_tent_off_select $place]
[$select findITerm A1] connect [pin_net $rate_select A1]
[$select findITerm A2] connect [pin_net $packet Q]
[$select findITerm B1] connect [pin_net $config Q]
[$select findITerm B2] connect [pin_net $rate_select B2]
[$select findITerm Y] connect $packet_select
set inverter [new_cell sg13g2_inv_1 eco_packet_tent_off_inverter $place]
[$inverter findITerm A] connect $packet_select
[$inverter findITerm Y] connect $packet_data

# with each symbol, on the symbol's clock gate near the packet register
set neighbour [register u_chip_input.sym_rate]
set symbol [new_register u_chip_input.sym_tent_off $neighbour $neighbour [pin_net $packet Q] $place]

# taken with the search, on its first level's gate, near the tentative-decision register
set tent_valid [register u_best_state.tent_valid]
set tent_gate [clock_gate_of [register u_best_state.tent_data\[0\]]]
set search [new_register u_best_state.search_tent_off [register u_best_state.first_entry\[0\]\[0\]] $tent_valid [pin_net $symbol Q] [center $tent_valid]]

# a symbol with tent_off gives no pulse and leaves tent_data unchanged
set best_valid [pin_net $tent_valid D]
if {$best_valid ne [pin_net $tent_gate GATE] || $best_valid ne [pin_net [register u_best_state.best_valid] Q]} {
  error "eco: tent_valid and the tent_data gate do not follow best_valid alone"
}
set load [new_net u_best_state.tent_load]
set gate [new_cell sg13g2_nor2b_1 eco_tent_load [center $tent_gate]]
[$gate findITerm A] connect [pin_net $search Q]
[$gate findITerm B_N] connect $best_valid
[$gate findITerm Y] connect $load
foreach iterm [list [$tent_valid findITerm D] [$tent_gate findITerm GATE]] {
  $iterm disconnect
  $iterm connect $load
}

# A new flop whose output runs across the die gets the stronger size, since one of size 1 drives at most
# 300 fF, about 1.4 mm of wire.
set far_output 500.0
foreach flop [list $held $shadow $config $packet $symbol $search] {
  set xs {}
  set ys {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $far_output} {
    $flop swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    puts "eco: [$flop getName] drives [format %.0f $span] um of span, size 2"
  }
}

# new cells into free sites, every start cell held where it is
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set cells_placed [dict create]
foreach inst [$block getInsts] {
  dict set cells_placed [$inst getName] [[$inst getMaster] getName]
}
set changed $added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_placed $name] || [dict get $cells_placed $name] ne [[$inst getMaster] getName]} {
    if {$inst ni $changed} { lappend changed $inst }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set listing [open $reports/eco_cells.txt w]
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts $listing "[$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $listing
puts "eco: [llength $changed] new or resized cells"

# new wiring for every net at a new cell, and for the nets that gave their pins to them
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $rerouted} continue
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: [llength $rerouted] nets to route"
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
