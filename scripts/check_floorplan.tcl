source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 + 0.001 && $oy1 <= $iy1 + 0.001 && $ox2 >= $ix2 - 0.001 && $oy2 >= $iy2 - 0.001}
}

# settings against the specification's targets
result settings:utilization [expr {$core_utilization == 0.56}] "core_utilization $core_utilization"
result settings:aspect [expr {$die_aspect == 1.6}] "die_aspect $die_aspect"
set top_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
result settings:routing_layers [expr {$top_signal <= [[$tech findLayer Metal5] getRoutingLevel] && [[$tech findLayer $min_signal_layer] getRoutingLevel] >= 1}] \
  "signals on $min_signal_layer to $max_signal_layer"
result settings:halo [expr {$macro_halo >= 40.0 && $pin_keepout > 0}] "halo $macro_halo um, pin edge $pin_keepout um"

# outline and utilization
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result outline:aspect [expr {abs($aspect - $die_aspect) <= 0.01 * $die_aspect}] [format "die %.2f x %.2f um, %.3f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
  if {![$inst isPlaced]} { result placement:[$inst getName] 0 "not placed" }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result outline:utilization [expr {abs($utilization - $core_utilization) <= 0.02}] \
  [format "cells %.0f um2 and macros %.0f um2 over core %.0f um2: %.1f%%, target %.0f%% within 2 points" $cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# macros: one west column of facing pairs, unrotated, lower macro mirrored
set tail_pairs [dict create]
set decision_pair [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $tail_macro && [regexp $tail_pattern $name -> lane half]} {
    dict set tail_pairs $lane $half $inst
  } elseif {$master eq $decision_macro && [regexp $decision_pattern $name -> half]} {
    dict set decision_pair $half $inst
  } else {
    result macro:$name 0 "$master matches no macro of the plan"
  }
}
set lanes [lsort -integer [dict keys $tail_pairs]]
result macro:count [expr {[llength $macros] == 2 * [llength $lanes] + 2 && [dict size $decision_pair] == 2}] \
  "[llength $macros] macros, [llength $lanes] tail pairs and [dict size $decision_pair] decision macros"

set column_x [expr {$core_x1 + $west_column}]
set middle_bottom [expr {$core_y1 + ($core_y2 - $core_y1 - $middle_band) / 2}]
set middle_top [expr {$middle_bottom + $middle_band}]
proc check_pair {label pair} {
  global column_x pair_channel
  if {![dict exists $pair low] || ![dict exists $pair high]} {
    result macro:$label 0 "pair incomplete"
    return {}
  }
  set low [dict get $pair low]
  set high [dict get $pair high]
  set low_box [box_um [$low getBBox]]
  set high_box [box_um [$high getBBox]]
  set orients "[$low getOrient] [$high getOrient]"
  result macro:$label:orientation [expr {$orients eq "MX R0"}] "low and high are $orients, wanted MX R0 so that both face the channel"
  set gap [expr {[lindex $high_box 1] - [lindex $low_box 3]}]
  result macro:$label:channel [expr {abs($gap - $pair_channel) <= 2.0}] [format "channel %.2f um" $gap]
  set xs [list [lindex $low_box 0] [lindex $high_box 0]]
  result macro:$label:column [expr {abs([lindex $xs 0] - $column_x) <= 1.0 && abs([lindex $xs 1] - $column_x) <= 1.0}] "west edges at $xs um"
  list [lindex $low_box 1] [lindex $high_box 3]
}
set below 0
set above 0
foreach lane $lanes {
  set span [check_pair lane$lane [dict get $tail_pairs $lane]]
  if {$span eq ""} continue
  if {[lindex $span 1] <= $middle_bottom} { incr below } elseif {[lindex $span 0] >= $middle_top} { incr above }
}
result macro:lane_bands [expr {$below == [llength $lanes] / 2 && $above == [llength $lanes] - [llength $lanes] / 2}] \
  "$below tail pairs below and $above above the middle band"
set span [check_pair decision $decision_pair]
if {$span ne ""} {
  result macro:decision_band [expr {[lindex $span 0] >= $middle_bottom && [lindex $span 1] <= $middle_top}] \
    [format "decision pair from %.1f to %.1f um, middle band %.1f to %.1f um" {*}$span $middle_bottom $middle_top]
}

# keep-outs: a blockage over each macro and its halo, routing blocked over it, no cell inside
set blockages [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  dict lappend obstructions [[[$obstruction getBBox] getTechLayer] getName] [box_um [$obstruction getBBox]]
}
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getOrient] eq "MX"} {
    set keepout [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $pin_keepout}]]
  } else {
    set keepout [list [expr {$x1 - $macro_halo}] [expr {$y1 - $pin_keepout}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
  }
  lassign $keepout k1 k2 k3 k4
  set keepout [list [expr {max($k1, $core_x1)}] [expr {max($k2, $core_y1)}] [expr {min($k3, $core_x2)}] [expr {min($k4, $core_y2)}]]
  lappend keepouts $keepout
  set held [llength [lmap blockage $blockages {expr {[covers $blockage $keepout] ? 1 : [continue]}}]]
  result keepout:[$inst getName] [expr {$held > 0}] "halo $macro_halo um on back and ends, $pin_keepout um on the pin edge"
  set inner [list $x1 [expr {$y1 + 1.0}] $x2 [expr {$y2 - 1.0}]]
  foreach layer $macro_blocked_layers {
    set held 0
    if {[dict exists $obstructions $layer]} {
      set held [llength [lmap box [dict get $obstructions $layer] {expr {[covers $box $inner] ? 1 : [continue]}}]]
    }
    result blocked:[$inst getName]:$layer [expr {$held > 0}] "routing blocked over the macro"
  }
}
set intruders 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} { incr intruders; break }
  }
}
result keepout:cells [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# macro supplies reach Metal5 straps
foreach inst $macros {
  lassign [box_um [$inst getBBox]] bx1 by1 bx2 by2
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      result supply:[$inst getName]:[$mterm getName] 0 "not connected"
      continue
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} { lappend straps [box_um $shape] }
      }
    }
    set crossed 0
    set pins 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        incr pins
        set px1 [expr {$bx1 + [um [$geometry xMin]]}]
        set px2 [expr {$bx1 + [um [$geometry xMax]]}]
        if {[$inst getOrient] eq "MX"} {
          set py1 [expr {$by2 - [um [$geometry yMax]]}]
          set py2 [expr {$by2 - [um [$geometry yMin]]}]
        } else {
          set py1 [expr {$by1 + [um [$geometry yMin]]}]
          set py2 [expr {$by1 + [um [$geometry yMax]]}]
        }
        set pin [list $px1 $py1 $px2 $py2]
        if {[llength [lmap strap $straps {expr {[overlaps $strap $pin] ? 1 : [continue]}}]]} { incr crossed }
      }
    }
    result supply:[$inst getName]:[$mterm getName] [expr {$crossed == $pins}] "$crossed of $pins pin shapes on [$net getName] crossed by Metal5"
  }
}

# pins by edge and layer
proc edge_of {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  if {abs($x1 - $die_x1) < 0.01} { return west }
  if {abs($x2 - $die_x2) < 0.01} { return east }
  if {abs($y2 - $die_y2) < 0.01} { return north }
  if {abs($y1 - $die_y1) < 0.01} { return south }
  return inside
}
set sides [dict create west $west_pins east $east_pins north $north_pins south $south_pins]
set pin_count [dict create]
set misplaced 0
set layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical south $pin_layer_vertical]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set side [edge_of $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set ok [expr {$wanted ne "" && $side eq $wanted && $layer eq [dict get $layers $side]}]
  if {$ok && $side in {west east}} {
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    set ok [expr {$y1 >= $middle_bottom && $y2 <= $middle_top}]
  }
  if {!$ok} {
    result pin:$name 0 "on the $side edge on $layer, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
    incr misplaced
  }
  dict incr pin_count $side
}
result pins [expr {$misplaced == 0}] "by edge: $pin_count; $misplaced misplaced"
lassign [box_um [[$block findBTerm clk] getBBox]] clock_x
result pin:clk [expr {abs($clock_x - ($die_x1 + $die_x2) / 2) <= 0.1 * ($die_x2 - $die_x1)}] [format "at x %.1f um on the south edge" $clock_x]

# scan: every scan flop on one chain of its own clock, chains ending off synchronizer first stages
set scan_cells [lmap {plain scan} $scan_flops {set scan}]
set plain_cells [lmap {plain scan} $scan_flops {set plain}]
# loads behind buffers and inverters, with the number of inversions on the way
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] $inversions }
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$inversions + 1}] }
      } else {
        lappend found [[$iterm getMTerm] getName] $iterm $inversions
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] $bterm $inversions }
    }
  }
  return $found
}

proc driver_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        } elseif {$master eq $::clock_gate_cell} {
          set next [[[$iterm getInst] findITerm CLK] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

set flops {}
set unreplaced 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master in $scan_cells} { lappend flops $inst }
  if {$master in $plain_cells} { incr unreplaced }
}
result scan:replaced [expr {$unreplaced == 0}] "[llength $flops] scan flops, $unreplaced flops without scan"
set enabled 0
foreach inst $flops {
  if {[driver_port [[$inst findITerm SCE] getNet]] eq "scan_en"} { incr enabled }
}
result scan:enable [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] scan enables on scan_en"
set gates 0
set opened 0
foreach inst $cells {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [driver_port $net] eq "scan_en"} { incr opened }
}
result scan:clock_gates [expr {$opened == $gates}] "$opened of $gates clock gates opened by scan_en"

set on_chain [dict create]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set wrong_clock 0
  set inverted 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set loads [loads_through_buffers $net]
    set scan_loads [lmap {pin load inversions} $loads {expr {$pin eq "SCD" ? [list $load $inversions] : [continue]}}]
    set ports [lmap {pin load inversions} $loads {expr {$pin eq "scan_out\[$chain\]" ? [list $load $inversions] : [continue]}}]
    if {[llength $ports]} {
      set end [lindex $ports 0 0]
      incr inverted [expr {[lindex $ports 0 1] % 2}]
      break
    }
    if {[llength $scan_loads] != 1} break
    incr inverted [expr {[lindex $scan_loads 0 1] % 2}]
    set inst [[lindex $scan_loads 0 0] getInst]
    if {[dict exists $on_chain $inst]} break
    dict set on_chain $inst $chain
    if {[driver_port [[$inst findITerm CLK] getNet]] ne $clock} { incr wrong_clock }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  set ok [expr {$end ne "" && $length > 0 && $wrong_clock == 0 && ![string match $chain_end_excluded [$last getName]]}]
  result scan:chain$chain $ok "$length flops on $clock, [expr {$end eq {} ? {no path to scan_out} : {ends at scan_out}}], $wrong_clock on another clock, $inverted inverting links, last [expr {$last eq {} ? {none} : [$last getName]}]"
}
result scan:coverage [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
