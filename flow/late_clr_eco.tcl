source flow/setup.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports
set max_sinks 8
set upper_layers {Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2}

# register names of release 1.3's synthesis, from its register record
set register_names [dict create]
set record [open $::env(REGISTERS)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] source fate instance
  if {$fate eq "kept"} { dict set register_names $source $instance }
}
close $record

# queries
proc plain {name} {
  string map [list "\\" ""] $name
}

set instances [dict create]
foreach inst [$block getInsts] { dict set instances [plain [$inst getName]] $inst }

proc register {source} {
  global instances register_names
  if {![dict exists $register_names $source]} { error "eco: no register $source in $::env(REGISTERS)" }
  set name [dict get $register_names $source]
  if {![dict exists $instances $name]} { error "eco: no register $source in the layout" }
  dict get $instances $name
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

proc microns {place} {
  global dbu
  format "%.1f %.1f" [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]
}

# the clock gate above a register, and the leaf nets below a gate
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

# of the nets given, the one nearest the place whose sinks leave room for one more, and whose wire stays
# below Metal5, since a new branch may not change the upper layers; the nets of the pins' buffers are fixed
proc nearest_with_room {nets place} {
  global max_sinks upper_layers
  set best ""
  foreach net $nets {
    if {[sinks $net] >= $max_sinks || [$net isDoNotTouch] || [llength [wire_shapes $net $upper_layers]]} continue
    set cost [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [distance [center [$iterm getInst]] $place] : [continue]}}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "eco: no net with room near [microns $place] among [lmap net $nets {list [$net getName] [sinks $net]}]" }
  return $best
}

# the nets of a buffer tree that carry the same signal as the net given, up to some cells above it
proc with_siblings {net {levels 16}} {
  set root $net
  set inverted 0
  for {set level 0} {$level < $levels} {incr level} {
    set cells [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {![llength $cells]} break
    set cell [lindex $cells 0]
    set kind [regsub {_[0-9]+$} [[$cell getMaster] getName] {}]
    if {$kind ni {sg13g2_buf sg13g2_inv}} break
    set root [pin_net $cell A]
    set inverted [expr {$inverted ^ ($kind eq "sg13g2_inv")}]
  }
  set all {}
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
  return $all
}

# Spare groups, found by name. A group is taken whole for one place, so that the nets of a change stay
# inside the reach of one group where they can.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> column row member]} {
    dict set groups spare_${column}_$row $member $inst
  }
}
puts "eco: [dict size $groups] spare groups"

proc nearest_group {place members} {
  global groups used
  set best ""
  dict for {group cells} $groups {
    set free 1
    foreach member $members {
      if {![dict exists $cells $member] || [dict exists $used [[dict get $cells $member] getName]]} { set free 0 }
    }
    if {!$free} continue
    set cost [distance [center [dict get $cells flop0]] $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $group
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "eco: no free spare group with $members near [microns $place]" }
  return $best
}

# A spare leaves its ties: every input is taken off its tie net, and the cell keeps its name and place.
set used [dict create]
proc take {group member function} {
  global groups used touched
  set inst [dict get $groups $group $member]
  if {[dict exists $used [$inst getName]]} { error "eco: [$inst getName] is used twice" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    lappend touched $net
    $net setDoNotTouch 0
    $iterm disconnect
  }
  dict set used [$inst getName] $function
  return $inst
}

proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
  $net setSigType SIGNAL
  lappend touched $net
  return $net
}

# A new register takes a leaf of the clock gate given with room for one more sink, the reset and scan enable
# nets of its neighbours with room, and its place in the chain just ahead of the nearest flop of its leaf.
proc new_register {flop gate neighbour output data {stitch 1}} {
  set place [center $flop]
  set leaf [nearest_with_room [leaf_nets $gate] $place]
  attach $flop CLK $leaf
  attach $flop D $data
  attach $flop Q $output
  set reset [nearest_with_room [with_siblings [pin_net $neighbour RESET_B]] $place]
  if {![regexp {^sg13g2_(buf|inv)_|^sg13g2_s?dfrbpq?_} [[[driver $reset] getMaster] getName]]} {
    error "eco: the reset of [$flop getName] would come from [[[driver $reset] getMaster] getName]"
  }
  attach $flop RESET_B $reset
  attach $flop SCE [nearest_with_room [with_siblings [pin_net $neighbour SCE]] $place]
  puts "eco: [$flop getName] at [microns $place] on [$leaf getName] ([sinks $leaf] sinks), reset [$reset getName]"
  if {!$stitch} return

  set next ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![$iterm isInputSignal] || [$inst findITerm SCD] eq "NULL"} continue
    if {[string match *_stage* [$inst getName]]} continue
    set cost [distance [center $inst] $place]
    if {$next eq "" || $cost < $next_cost} {
      set next $inst
      set next_cost $cost
    }
  }
  if {$next eq ""} { error "eco: no chain flop on [$leaf getName] for [$flop getName]" }
  attach $flop SCD [pin_net $next SCD]
  attach $next SCD $output
  puts "eco: [$flop getName] joins the chain ahead of [$next getName]"
}

# shapes of a net's wire on the layers given
proc wire_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      set text "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    } else {
      set layer [[$shape getTechLayer] getName]
      set text "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    if {[regsub {_.*$} $layer {}] in $layers} { lappend shapes $text }
  }
  lsort $shapes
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

set faults_before [eco_wiring_faults]
set cells_before [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]]
set touched {}
global_route -start_incremental

# ring side: bit 7 cleared at an update, and its held copy, which loads on the ring gate's leaf when
# ring_shift is low
# Bit 7 sat behind the shift-only clock gate of bits 7:4. It moves to a leaf of the ring gate, which opens at
# shifts and updates, and loads 0 at an update through its scan input: scan enable becomes scan_en or update,
# and the scan data is held at 0 outside scan. Its data input and the wire of bit 8 above it stay as they are.
set ring7 [register u_config_ring.ring\[7\]]
set ring8 [register u_config_ring.ring\[8\]]
set held0 [register u_config_ring.held\[0\]]
set ring_gate [clock_gate_of $ring8]
set shift_source [pin_net [clock_gate_of $ring7] GATE]
set update [pin_net [clock_gate_of $held0] GATE]
set group [nearest_group [center $ring7] {flop0 mux nand0 nor0 inv0 inv1}]
set ring_leaf [nearest_with_room [leaf_nets $ring_gate] [center $ring7]]
attach $ring7 CLK $ring_leaf
puts "eco: [$ring7 getName] moves to [$ring_leaf getName] ([sinks $ring_leaf] sinks)"

set scan_enable [nearest_with_room [with_siblings [pin_net $ring7 SCE]] [center $ring7]]
set load_n [new_net u_config_ring.ring_load_n\[7\]]
set load [new_net u_config_ring.ring_load\[7\]]
set gate [take $group nor0 "ring bit 7, scan enable or update, inverted"]
attach $gate A $scan_enable
attach $gate B $update
attach $gate Y $load_n
set inverter [take $group inv0 "ring bit 7, scan enable or update"]
attach $inverter A $load_n
attach $inverter Y $load

set chain_data [pin_net $ring7 SCD]
set scan_data_n [new_net u_config_ring.ring_scan_n\[7\]]
set scan_data [new_net u_config_ring.ring_scan\[7\]]
set gate [take $group nand0 "ring bit 7, scan data in scan only, inverted"]
attach $gate A $scan_enable
attach $gate Y $scan_data_n
set inverter [take $group inv1 "ring bit 7, scan data in scan only"]
attach $inverter A $scan_data_n
attach $inverter Y $scan_data
attach $ring7 SCE $load
attach $ring7 SCD $scan_data

set held [take $group flop0 "u_config_ring.held_late_clr"]
set held_output [new_net u_config_ring.held_late_clr]
set held_data [new_net u_config_ring.held_late_clr_next]
# its load enable is ring_shift inverted, the inverted input of the held gate's enable
set shift_tree [with_siblings $shift_source]
set no_shift ""
foreach iterm [[driver $update] getITerms] {
  if {![$iterm isInputSignal]} continue
  set cell [driver [$iterm getNet]]
  if {[string match sg13g2_inv_* [[$cell getMaster] getName]] && [pin_net $cell A] in $shift_tree} { set no_shift [$iterm getNet] }
}
if {$no_shift eq ""} { error "eco: the held gate's enable has no inverted ring_shift" }
set select [take $group mux "u_config_ring.held_late_clr load when ring_shift is low"]
attach $select S $no_shift
attach $select A0 $held_output
attach $select A1 [pin_net $ring7 Q]
attach $select X $held_data
new_register $held $ring_gate $ring8 $held_output $held_data 0
# the chain enters bit 7 through the gate of its scan data, and the held bit goes just ahead of that gate
attach $held SCD $chain_data
attach $gate B $held_output

# core side: the shadow's copy
set shadow0 [register u_config_ring.shadow\[0\]]
set accept [pin_net [clock_gate_of [register u_config_ring.cfg_rate]] GATE]
set group [nearest_group [center $shadow0] {flop0}]
set shadow [take $group flop0 "u_config_ring.shadow\[7\]"]
set shadow_output [new_net u_config_ring.shadow\[7\]]
new_register $shadow [clock_gate_of $shadow0] $shadow0 $shadow_output $held_output

# traceback side: late held unless cleared, and the unit gate open in the accept cycle
set late [register u_traceback.late]
set next_state [driver [pin_net $late D]]
set hold_pins [lmap iterm [$next_state getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net $late Q] ? [[$iterm getMTerm] getName] : [continue]}}]
if {[[$next_state getMaster] getName] ni {sg13g2_a21o_1 sg13g2_a21o_2} || $hold_pins ne {B1}} {
  error "eco: late's next state is not an a21o with late on B1"
}
set unit_gate [clock_gate_of $late]
set enable_gate [driver [pin_net $unit_gate GATE]]
if {![string match sg13g2_nand3_* [[$enable_gate getMaster] getName]]} {
  error "eco: the traceback's gate enable does not come from a nand3"
}

# Accept arrives late in the cycle and far from the traceback. The clear is formed beside accept's driver,
# carried by two spare buffers, and enters the traceback's gate through its test enable, which becomes scan_en
# or the clear. Outside scan this opens the gate exactly in the accept cycle of a clear. A third buffer takes
# the clear on to late's next state, so that the gate's input sees a short wire.
set accept_driver [driver $accept]
set group [nearest_group [center $accept_driver] {nand0 buf}]
set clear_n [new_net u_config_ring.late_clear_n]
set gate [take $group nand0 "late clear, inverted"]
attach $gate A $accept
attach $gate B $shadow_output
attach $gate Y $clear_n
set clear_near [new_net u_config_ring.late_clear_near_n]
set buffer [take $group buf "late clear toward the traceback"]
attach $buffer A $clear_n
attach $buffer X $clear_near

set halfway [list [expr {([lindex [center $accept_driver] 0] + [lindex [center $unit_gate] 0]) / 2}] \
  [expr {([lindex [center $accept_driver] 1] + [lindex [center $unit_gate] 1]) / 2}]]
set group [nearest_group $halfway {buf}]
set clear_far [new_net u_traceback.late_clear_n]
set buffer [take $group buf "late clear toward the traceback"]
attach $buffer A $clear_near
attach $buffer X $clear_far

set group [nearest_group [center $unit_gate] {nand0 inv0 buf}]
set scan_enable [nearest_with_room [with_siblings [pin_net $unit_gate SCE]] [center $unit_gate]]
set scan_enable_n [new_net u_traceback.scan_enable_n]
set test_enable [new_net u_traceback.unit_test_enable]
set inverter [take $group inv0 "scan enable inverted"]
attach $inverter A $scan_enable
attach $inverter Y $scan_enable_n
set gate [take $group nand0 "unit gate test enable, scan enable or clear"]
attach $gate A $scan_enable_n
attach $gate B $clear_far
attach $gate Y $test_enable
attach $unit_gate SCE $test_enable
set clear_late [new_net u_traceback.late_clear_late_n]
set buffer [take $group buf "late clear toward late"]
attach $buffer A $clear_far
attach $buffer X $clear_late

# late's next state was set | late in one a21o. It becomes (set | late) & (set | !clear), from the a21o's
# output and its set inputs, so the wire of late itself stays as it was and set still wins.
set group [nearest_group [center $late] {inv1 a21oi nor0}]
set set_or_kept_n [new_net u_traceback.late_set_or_kept_n]
set next_n [new_net u_traceback.late_next_n]
set next [new_net u_traceback.late_next]
set gate [take $group a21oi "late neither set nor kept, inverted"]
attach $gate A1 [pin_net $next_state A1]
attach $gate A2 [pin_net $next_state A2]
attach $gate B1 $clear_late
attach $gate Y $set_or_kept_n
set inverter [take $group inv1 "late or set, inverted"]
attach $inverter A [pin_net $next_state X]
attach $inverter Y $next_n
set gate [take $group nor0 "late next state"]
attach $gate A $next_n
attach $gate B $set_or_kept_n
attach $gate Y $next
attach $late D $next

# nothing placed, moved or resized
set cells_after [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]]
if {$cells_after ne $cells_before} { error "eco: cells changed" }

set listing [open $reports/eco_spares.txt w]
puts $listing "# spare cells that the metal-only change uses: instance, cell, place in um, function"
dict for {name function} $used {
  set inst [$block findInst $name]
  puts $listing "$name [[$inst getMaster] getName] [microns [center $inst]] $function"
}
close $listing
puts "eco: [dict size $used] spare cells used"

# Only the changed nets are routed. Every other signal net is made special for the route, so that the
# router neither moves nor crosses its wires, and its wires are held to be the start's. The changed nets
# keep their wire above Metal4 as it was, and their new wire stays on Metal2 to Metal4.
set changed {}
foreach net $touched {
  if {[$net getSigType] ni {POWER GROUND} && $net ni $changed} { lappend changed $net }
}
# Wires of other nets over a used pin would shut the router out of it, so those nets are routed again too.
set margin [expr {int(0.0 * $dbu)}]
set pin_boxes {}
dict for {name function} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set blockers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $changed || [$net getWire] eq "NULL"} continue
  set wire_box [[$net getWire] getBBox]
  set near {}
  foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    if {[$wire_box xMax] >= $x1 && [$wire_box xMin] <= $x2 && [$wire_box yMax] >= $y1 && [$wire_box yMin] <= $y2} { lappend near $box }
  }
  if {![llength $near]} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    if {[regsub {_.*$} $layer {}] ni {Metal1 Metal2 Via1}} continue
    set hit 0
    foreach box $near {
      lassign $box x1 y1 x2 y2
      if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} { set hit 1 }
    }
    if {$hit} {
      lappend blockers $net
      break
    }
  }
}
puts "eco: [llength $blockers] nets over used pins: [lmap net $blockers {plain [$net getName]}]"
lappend changed {*}$blockers

set upper_before [dict create]
foreach net $changed { dict set upper_before [$net getName] [wire_shapes $net $upper_layers] }
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $changed} continue
  $net setSpecial
  lappend held_nets $net
}
set listing [open $reports/eco_nets.txt w]
foreach net $changed { puts $listing [plain [$net getName]] }
close $listing
puts "eco: [llength $changed] nets changed, [llength $held_nets] held"

set low_nets [lmap net $changed {expr {[llength [dict get $upper_before [$net getName]]] ? [continue] : $net}}]
eco_net_layers [lmap net $low_nets {$net getName}] Metal2-Metal4
set_routing_layers -signal Metal2-Metal4
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt
foreach net $held_nets { $net clearSpecial }
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set faults [eco_wiring_faults]
if {$faults > $faults_before} { error "eco: $faults wiring faults, $faults_before before the change" }
set upper_changes 0
foreach net $changed {
  set before [dict get $upper_before [$net getName]]
  set after [wire_shapes $net $upper_layers]
  if {$after ne $before} {
    puts "eco: [plain [$net getName]] changed its wire above Metal4"
    foreach item $before { if {$item ni $after} { puts "  lost $item" } }
    foreach item $after { if {$item ni $before} { puts "  added $item" } }
    incr upper_changes
  }
}
if {$upper_changes} { error "eco: $upper_changes nets changed their wires above Metal4" }
check_antennas -report_file $reports/eco_antennas.rpt

save_stage 6_eco
file mkdir $::env(BUILD)/final
write_def $::env(BUILD)/final/$::env(TOP).def
write_verilog $::env(BUILD)/final/$::env(TOP).v

# timing on the final wires
set ::clock_tree_built 1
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
