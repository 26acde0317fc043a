source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind each net, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock
set scan_cells [lmap {plain scan} $scan_flops {set scan}]
set chains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [string match spare_* [$inst getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    clk { dict lappend chains core $inst }
    clk_ring { dict lappend chains ring $inst }
    default { error "scan stitch: [$inst getName] has no clock port behind it" }
  }
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Each chain goes north in the west half of its strip and back south in the east half, in rows of
# four cell rows whose direction alternates, so that both scan ports sit on the south edge.
proc serpentine {insts rising} {
  set row 15.12
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / $row)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$rising ? $band : -$band}] $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc order_chain {insts} {
  set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 $half-1] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  concat [serpentine $west 1] [serpentine $east 0]
}

# A chain never ends on a synchronizer's first stage, whose output must feed its second stage alone.
proc fix_chain_end {chain} {
  global chain_end_excluded
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $chain_end_excluded [[lindex $chain $i] getName]]} break
  }
  if {$i < 0} { error "scan stitch: every flop of a chain is a synchronizer's first stage" }
  set end [lindex $chain $i]
  concat [lreplace $chain $i $i] [list $end]
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc stitch {chain index} {
  global block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # scan_out leaves its tie cell for the chain's last flop
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
}

# core chains in strips of equal flop count from west to east
set core [lsort -real -index 0 [lmap inst [dict get $chains core] {list [lindex [location $inst] 0] $inst}]]
set count [llength $core]
set strips {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  set chain [fix_chain_end [order_chain [lmap item [lrange $core $first $last] {lindex $item 1}]]]
  stitch $chain $index
  lappend strips $index $chain
}
set ring_chain_flops [fix_chain_end [order_chain [dict get $chains ring]]]
stitch $ring_chain_flops $ring_chain
lappend strips $ring_chain $ring_chain_flops

# scan ports move under the ends of their chains
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin]} { lappend taken [expr {[$box xMin] / double($dbu)}] }
}
set blocked [south_edge_blocked]
proc free_x {x} {
  global taken blocked
  set x [expr {round($x / 0.48) * 0.48}]
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set x [expr {ceil([lindex $span 1] / 0.48) * 0.48}] }
  }
  while {[lsearch -exact [lmap other $taken {expr {abs($other - $x) < 2.0}}] 1] >= 0} {
    set x [expr {$x + 2.4}]
  }
  lappend taken $x
  return $x
}
foreach {index chain} $strips {
  set first_x [lindex [location [lindex $chain 0]] 0]
  set last_x [lindex [location [lindex $chain end]] 0]
  place_pin -pin_name "scan_in\[$index\]" -layer $pin_layer_vertical -location [list [free_x $first_x] 0] -pin_size {0.3 1.0} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer $pin_layer_vertical -location [list [free_x $last_x] 0] -pin_size {0.3 1.0} -force_to_die_boundary
  puts "scan stitch: chain $index, [llength $chain] flops"
}
buffer_ports_at_pins [get_ports {scan_in* scan_out*}] $port_buffer

save_stage 3_2_scan_stitch
