source flow/setup.tcl

set block [ord::get_db_block]

# The SRAMs leave the tree while it is built. Balanced as sinks, they would be clocked after their
# read-capture registers, and the path from the read data would miss setup.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  [$inst findITerm A_CLK] disconnect
}

# Each clock gate sits at the middle of the box around what it clocks, the deepest gates first, so that a
# unit gate lies among its finer gates and these among their registers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
proc gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}
proc gate_depth {gate} {
  set depth 0
  foreach load [gate_loads $gate] {
    if {[[$load getMaster] getName] eq $::clock_gate_cell} { set depth [expr {max($depth, [gate_depth $load] + 1)}] }
  }
  return $depth
}
set gates [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $gate_master ? $inst : [continue]}}]
foreach item [lsort -integer -index 0 [lmap gate $gates {list [gate_depth $gate] $gate}]] {
  set gate [lindex $item 1]
  set xs {}
  set ys {}
  foreach load [gate_loads $gate] {
    set box [$load getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$gate_master getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$gate_master getHeight] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

detailed_placement

# clock tree from the clk port on the south edge, leaves within the fanout limit
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size \
  -apply_ndr none

# the registers behind a macro's read data, through buffers
proc capture_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[[[lindex $loads 0] getMTerm] getName] eq "D"} {
        lappend registers $inst
        break
      }
      set net [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
    }
  }
  return $registers
}

# clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin_name]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

estimate_parasitics -placement

# nets of the clk tree that no clock gate lies behind, and that can take one more load
set clock_root [[[[$block findInst port_clk] findITerm X] getNet] getName]
set ungated {}
foreach net [$block getNets] {
  if {![string match clknet_*_$clock_root [$net getName]]} continue
  if {[llength [$net getITerms]] >= $cts_cluster_size} continue
  set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $driver] != 1} continue
  lappend ungated $net [lindex $driver 0]
}

# Each SRAM hangs on an ungated net near its clock pin, one SRAM a net, through a buffer of its own placed
# beside the net's driver. The buffer then drives the long wire to the macro, and the net's other loads
# keep nearly their arrival. The nets whose own arrival suits best are tried in turn, and the one that
# brings the SRAM's clock pin nearest its advance ahead of the read-capture registers is kept.
foreach macro $srams {
  set registers [capture_registers $macro]
  set arrivals [lmap register $registers {clock_arrival [get_full_name [get_pins -of_objects [get_cells [$register getName]] -filter "name == CLK"]]}]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set goal [expr {$capture - $sram_clock_advance}]

  set pin [[$macro findITerm A_CLK] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$macro findITerm A_CLK] connect $net
  $buffer setPlacementStatus PLACED
  set clock_pin [get_full_name [get_pins -of_objects [get_cells [$macro getName]] -filter "name == A_CLK"]]

  set ranked {}
  foreach {candidate driver} $ungated {
    set box [$driver getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / 1000.0}]
    if {$distance > $sram_clock_reach} continue
    set arrival [clock_arrival [get_full_name [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]]]
    if {$arrival eq ""} continue
    lappend ranked [list [expr {abs($arrival + $sram_branch_delay - $goal)}] $candidate $driver]
  }
  if {![llength $ranked]} { error "cts: no ungated clock net within $sram_clock_reach um of [$macro getName]" }

  set best ""
  set best_cost 1e9
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
    lassign $item cost candidate driver
    set box [[$driver getInst] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [clock_arrival $clock_pin]
    [$buffer findITerm A] disconnect
    if {$arrival eq ""} continue
    if {abs($arrival - $goal) < $best_cost} {
      set best_cost [expr {abs($arrival - $goal)}]
      set best $candidate
      set best_arrival $arrival
      set best_box $box
    }
  }
  $buffer setLocation [$best_box xMax] [$best_box yMin]
  [$buffer findITerm A] connect $best
  set taken [lsearch -exact $ungated $best]
  set ungated [lreplace $ungated $taken [expr {$taken + 1}]]
  puts "cts: [$macro getName] on [$best getName], its clock pin at [format %.3f $best_arrival] ns, its read-capture registers at [format %.3f $capture] ns"
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# An SRAM wants more hold margin than a register: a larger hold uncertainty on the macros' clock
# pins adds it for the paths into them alone during the repair, and goes back to the clock's after it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tail_macro || ref_name == $decision_macro"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 $sram_clock_pins

detailed_placement
check_placement -verbose

save_stage 4_1_cts

# timing after the tree
set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_timing.txt
report_tns >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.txt
report_clock_skew >> $reports/cts_timing.txt
report_clock_latency >> $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/cts_timing.txt
report_design_area > $reports/cts_area.txt
set clock_tree_scene {-scene slow}
set clock_tree_report $reports/clock_tree_cts.txt
source scripts/clock_tree_figures.tcl
