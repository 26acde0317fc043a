# slow corner only; a session with several corners names its scene
if {![info exists clock_tree_scene]} { set clock_tree_scene {} }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc arrival {pin_name} {
  with_output_to_variable text [list report_arrival {*}$::clock_tree_scene -digits 4 $pin_name]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clk arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "clock tree: [$inst getName] drives no net"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# walk from the clock port: buffers and inverters, gates, then registers; the SRAM branches apart
set start [output_net [$block findInst port_clk]]
set cells {port_clk}
set level_cells [dict create]
set gates {}
set sinks {}
set sram_branch 0
set others {}
set parent_gate [dict create]
set gate_buffers [dict create]
set queue [list [list $start 1 ""]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[string match sram_clock_* [$inst getName]]} {
      incr sram_branch
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      dict lappend level_cells $level $inst
      dict incr gate_buffers [expr {$gate eq "" ? "trunk" : $gate}]
      lappend queue [list [output_net $inst] [expr {$level + 1}] $gate]
    } elseif {$master eq $clock_gate_cell && $pin eq "CLK"} {
      dict lappend level_cells $level $inst
      lappend gates [list $inst $level $gate]
      lappend queue [list [output_net $inst] [expr {$level + 1}] $inst]
    } elseif {$pin eq "CLK"} {
      lappend sinks [list $inst $level $gate]
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
}
if {[llength $others]} { error "clock tree: clk reaches pins that are neither cell inputs of the tree nor clock pins: [lrange $others 0 9]" }

set buffers 0
dict for {level insts} $level_cells {
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} { incr buffers }
  }
}

# arrivals at the registers, the gates' clock pins and the first gate on each way
set gate_arrival [dict create]
foreach item $gates {
  set inst [lindex $item 0]
  dict set gate_arrival $inst [arrival [$inst getName]/CLK]
}
set times {}
set depth_max 0
set gate_sinks [dict create]
set leaf_times {}
foreach item $sinks {
  lassign $item inst level gate
  set time [arrival [$inst getName]/CLK]
  lappend times $time
  set depth_max [expr {max($depth_max, $level)}]
  if {$gate eq ""} { set gate none }
  dict lappend gate_sinks $gate [list $inst $time]
  if {$gate ne "none"} { lappend leaf_times [expr {$time - [dict get $gate_arrival $gate]}] }
}
foreach item $gates {
  lassign $item inst level gate
  dict set parent_gate $inst $gate
}
set trunk_times {}
foreach item $sinks {
  lassign $item inst level gate
  if {$gate eq ""} continue
  set first $gate
  while {[dict get $parent_gate $first] ne ""} { set first [dict get $parent_gate $first] }
  lappend trunk_times [dict get $gate_arrival $first]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set report [open $clock_tree_report w]
puts $report "clk tree at the slow corner, SRAM branches aside"
puts $report ""
puts $report [format "%-44s %10s" figure value]
puts $report [format "%-44s %10d" "buffers and inverters" $buffers]
puts $report [format "%-44s %10d" "clock gates" [llength $gates]]
puts $report [format "%-44s %10d" "registers" [llength $sinks]]
puts $report [format "%-44s %10d" "levels from the clock pin to any register" $depth_max]
puts $report [format "%-44s %10.3f" "mean register insertion (ns)" [mean $times]]
puts $report [format "%-44s %10.3f" "earliest register insertion (ns)" [tcl::mathfunc::min {*}$times]]
puts $report [format "%-44s %10.3f" "latest register insertion (ns)" [tcl::mathfunc::max {*}$times]]
puts $report [format "%-44s %10.3f" "latest minus earliest insertion (ns)" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
puts $report [format "%-44s %10.3f" "mean arrival at the first gate (ns)" [mean $trunk_times]]
puts $report [format "%-44s %10.3f" "mean insertion below the last gate (ns)" [mean $leaf_times]]
puts $report [format "%-44s %10d" "buffers ahead of the first gates" [expr {[dict exists $gate_buffers trunk] ? [dict get $gate_buffers trunk] : 0}]]
puts $report [format "%-44s %10d" "SRAM branch buffers" $sram_branch]
puts $report ""

set ranked [lsort -real -index 1 [lmap item $sinks time $times {list [[lindex $item 0] getName] $time [lindex $item 1]}]]
puts $report "earliest and latest registers"
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  puts $report [format "%8.3f %3d  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts $report ""

set deepest [dict create]
foreach item $sinks {
  lassign $item inst level gate
  if {$level == $depth_max} { dict incr deepest [expr {$gate eq "" ? "none" : [$gate getName]}] }
}
puts $report "registers at the deepest level, by gate"
dict for {gate count} $deepest { puts $report [format "%6d  %s" $count $gate] }
puts $report ""

puts $report "cells by level"
puts $report [format "%5s %8s %6s %9s" level buffers gates registers]
set register_levels [dict create]
foreach item $sinks { dict incr register_levels [lindex $item 1] }
for {set level 1} {$level <= $depth_max} {incr level} {
  set count_buffers 0
  set count_gates 0
  if {[dict exists $level_cells $level]} {
    foreach inst [dict get $level_cells $level] {
      if {[[$inst getMaster] getName] eq $clock_gate_cell} { incr count_gates } else { incr count_buffers }
    }
  }
  set count_registers [expr {[dict exists $register_levels $level] ? [dict get $register_levels $level] : 0}]
  puts $report [format "%5d %8d %6d %9d" $level $count_buffers $count_gates $count_registers]
}
puts $report ""

# every register beneath each gate, through the gates under it
set beneath [dict create]
foreach item $sinks {
  set gate [lindex $item 2]
  lassign [center [lindex $item 0]] x y
  while {$gate ne ""} {
    dict lappend beneath $gate [list $x $y]
    set gate [dict get $parent_gate $gate]
  }
}

puts $report "gates, with the registers that they clock directly and all registers beneath them"

puts $report [format "%-60s %5s %5s %9s %7s %7s %8s %8s %9s %13s %13s %7s" gate level gates registers "span x" "span y" "at gate" "below" "beneath" "gate at" "their center" buffers]
foreach item [lsort -index 1 -integer $gates] {
  lassign $item inst level gate
  set children 0
  foreach other $gates { if {[lindex $other 2] eq $inst} { incr children } }
  set own [expr {[dict exists $gate_sinks $inst] ? [dict get $gate_sinks $inst] : {}}]
  set xs {}
  set ys {}
  set below {}
  foreach entry $own {
    lassign [center [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
    lappend below [expr {[lindex $entry 1] - [dict get $gate_arrival $inst]}]
  }
  if {[llength $own]} {
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set mean_below [mean $below]
  } else {
    lassign {0 0 0} span_x span_y mean_below
  }
  set all [dict get $beneath $inst]
  set center_x [mean [lmap point $all {lindex $point 0}]]
  set center_y [mean [lmap point $all {lindex $point 1}]]
  lassign [center $inst] gate_x gate_y
  set own_buffers [expr {[dict exists $gate_buffers $inst] ? [dict get $gate_buffers $inst] : 0}]
  puts $report [format "%-60s %5d %5d %9d %7.0f %7.0f %8.3f %8.3f %9d %6.0f,%6.0f %6.0f,%6.0f %7d" [$inst getName] $level $children [llength $own] $span_x $span_y [dict get $gate_arrival $inst] $mean_below [llength $all] $gate_x $gate_y $center_x $center_y $own_buffers]
}
close $report
