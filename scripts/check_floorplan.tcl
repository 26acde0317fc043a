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

# A rule named in FLOORPLAN_SKIP is printed and not judged: the routed layout of a metal-only change has the
# start's placement, whose placed figures the start's own check judged.
set skipped [expr {[info exists ::env(FLOORPLAN_SKIP)] ? $::env(FLOORPLAN_SKIP) : {}}]

proc result {name ok detail} {
  global failures skipped
  if {$name in $skipped} {
    puts "SKIP $name: $detail, not judged on this layout"
  } elseif {$ok} {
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

# The specification's targets for each configuration stand here, apart from the flow's settings, so that
# a wrong setting fails. A pair's place is one of: a lane band (half the lanes below the middle band),
# the middle band, beside the middle band below or above it outside the halo, or at the core's top.
switch $configuration {
  cck_rsse - cck_rsse_eco {
    set target_aspect 1.6
    set target_utilization 0.56
    set largest_side {}
    set largest_area {}
    set pair_places {lane0 {lane band} lane1 {lane band} decision {middle band}}
    set spare_group_range {}
  }
  cck_rsse_compact - cck_rsse_compact_eco {
    set target_aspect 1.0
    set target_utilization 0.62
    set largest_side 2134.1
    set largest_area 4554553.0
    set pair_places {lane0 {below middle} lane1 {above middle} decision {core bottom}}
    set spare_group_range {80 100}
  }
  default {
    puts "FAIL configuration: no targets for $configuration"
    exit 1
  }
}
set column_offset 160.0
set channel_target 64.0
set middle_band_target 600.0
set halo_target 40.0

# spare groups: each member with its cell, the flops' pins with the tie they need
set spare_members {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_* nand1 sg13g2_nand2_* nor0 sg13g2_nor2_* nor1 sg13g2_nor2_*
  inv0 sg13g2_inv_* inv1 sg13g2_inv_* buf sg13g2_buf_* mux sg13g2_mux2_* xor sg13g2_xor2_* a21oi sg13g2_a21oi_* o21ai sg13g2_o21ai_*
}
set spare_ties {lo sg13g2_tielo hi sg13g2_tiehi}
set spare_flop_pins {CLK lo D lo SCD lo SCE lo RESET_B hi}
set spare_tie_loads 8
set spare_area_share 0.01
set spare_reach 150.0

# The spares that the metal-only change used are judged as logic. Its configuration can't be checked
# without their list, which its stage writes, so a list that is missing or empty fails.
set reads_used_spares [expr {$configuration eq "cck_rsse_compact_eco"}]
set used_spares [dict create]
set used_faults {}
if {$reads_used_spares} {
  set used_path [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
  if {$used_path eq ""} {
    lappend used_faults "no list of used spares, USED_SPARES is not set"
  } elseif {![file isfile $used_path]} {
    lappend used_faults "the list of used spares $used_path does not exist"
  } else {
    set listing [open $used_path]
    set number 0
    while {[gets $listing line] >= 0} {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
      lassign $fields name cell x y
      if {[llength $fields] < 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend used_faults "$used_path line $number: wanted <instance> <cell> <x_um> <y_um> <function>"
      } elseif {[dict exists $used_spares $name]} {
        lappend used_faults "$used_path line $number: $name listed twice"
      } else {
        dict set used_spares $name [list $cell $x $y]
      }
    }
    close $listing
    if {![dict size $used_spares] && ![llength $used_faults]} {
      lappend used_faults "the list of used spares $used_path lists no cell"
    }
  }

  # each listed cell a spare of the layout, of the listed cell and at the listed place
  dict for {name entry} $used_spares {
    lassign $entry cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_[0-9]+_[0-9]+_[a-z0-9]+$} $name]} {
      lappend used_faults "$name is no spare cell of the layout"
      dict unset used_spares $name
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend used_faults "$name is a [[$inst getMaster] getName], listed as $cell"
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x < $x1 - 0.1 || $x > $x2 + 0.1 || $y < $y1 - 0.1 || $y > $y2 + 0.1} {
      lappend used_faults [format "%s covers (%.2f, %.2f) to (%.2f, %.2f) um, listed at (%s, %s) um" $name $x1 $y1 $x2 $y2 $x $y]
    }
  }
}

# Stretches of the standard-cell area further than a reach from every group, along the bottom, the middle
# and the top of every row, outside hard blockages: {length x1 x2 y} in um. A group reaches along a line
# as far as its box grown by the reach cuts it.
proc far_stretches {reach boxes hard} {
  set stretches {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx1 [expr {[$box xMin] / double($dbu)}]
    set ry1 [expr {[$box yMin] / double($dbu)}]
    set rx2 [expr {[$box xMax] / double($dbu)}]
    set ry2 [expr {[$box yMax] / double($dbu)}]
    set free [list [list $rx1 $rx2]]
    foreach blockage $hard {
      lassign $blockage hx1 hy1 hx2 hy2
      if {$hy1 >= $ry2 || $hy2 <= $ry1} continue
      set next {}
      foreach stretch $free {
        lassign $stretch a b
        if {$hx2 <= $a || $hx1 >= $b} {
          lappend next $stretch
          continue
        }
        if {$hx1 > $a} { lappend next [list $a $hx1] }
        if {$hx2 < $b} { lappend next [list $hx2 $b] }
      }
      set free $next
    }
    foreach y [list $ry1 [expr {($ry1 + $ry2) / 2}] $ry2] {
      set covered {}
      foreach group $boxes {
        lassign $group gx1 gy1 gx2 gy2
        set dy [expr {max($gy1 - $y, 0, $y - $gy2)}]
        if {$dy > $reach} continue
        set half [expr {sqrt($reach * $reach - $dy * $dy)}]
        lappend covered [list [expr {$gx1 - $half}] [expr {$gx2 + $half}]]
      }
      set covered [lsort -real -index 0 $covered]
      foreach stretch $free {
        lassign $stretch a b
        set x $a
        foreach interval $covered {
          lassign $interval c d
          if {$c >= $b} break
          if {$c > $x + 1e-6} { lappend stretches [list [expr {$c - $x}] $x $c $y] }
          set x [expr {max($x, $d)}]
          if {$x >= $b} break
        }
        if {$x < $b - 1e-6} { lappend stretches [list [expr {$b - $x}] $x $b $y] }
      }
    }
  }
  return $stretches
}

# the largest distance from the standard-cell area to a group, to 0.05 um, and a point that lies so far
proc largest_distance {boxes hard} {
  set low 0.0
  set high 500.0
  set far [far_stretches $high $boxes $hard]
  if {[llength $far]} {
    lassign [lindex $far 0] length x1 x2 y
    return [list inf [list [expr {($x1 + $x2) / 2}] $y]]
  }
  set where {}
  while {$high - $low > 0.05} {
    set middle [expr {($low + $high) / 2}]
    set far [far_stretches $middle $boxes $hard]
    if {[llength $far]} {
      set low $middle
      lassign [lindex [lsort -real -decreasing -index 0 $far] 0] length x1 x2 y
      set where [list [expr {($x1 + $x2) / 2}] $y]
    } else {
      set high $middle
    }
  }
  list $high $where
}

# settings against the specification's targets
result settings:utilization [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization"
result settings:aspect [expr {$die_aspect == $target_aspect}] "die_aspect $die_aspect"
set top_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
result settings:routing_layers [expr {$top_signal <= [[$tech findLayer Metal5] getRoutingLevel] && [[$tech findLayer $min_signal_layer] getRoutingLevel] >= 1}] \
  "signals on $min_signal_layer to $max_signal_layer"
result settings:halo [expr {$macro_halo >= $halo_target && $pin_keepout > 0}] "halo $macro_halo um, pin edge $pin_keepout um"
if {$largest_side ne ""} {
  lassign $core_size core_width core_height
  set width [expr {$core_width + 2 * $core_margin}]
  set height [expr {$core_height + 2 * $core_margin}]
  result settings:outline [expr {$width <= $largest_side && $height <= $largest_side && $width * $height <= $largest_area}] \
    [format "core_size %s with a %.1f um margin gives a die of %.2f x %.2f um, at most %.1f um a side and %.0f um2" \
      $core_size $core_margin $width $height $largest_side $largest_area]
}

# outline and utilization
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result outline:aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] [format "die %.2f x %.2f um, %.3f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]
if {$largest_side ne ""} {
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  result outline:width [expr {$width <= $largest_side}] [format "die width %.2f um, at most %.1f um" $width $largest_side]
  result outline:height [expr {$height <= $largest_side}] [format "die height %.2f um, at most %.1f um" $height $largest_side]
  result outline:area [expr {$width * $height <= $largest_area}] [format "die area %.0f um2, at most %.0f um2" [expr {$width * $height}] $largest_area]
}

set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set macros {}
set cells {}
set spares {}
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
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
  }
  if {![$inst isPlaced]} { result placement:[$inst getName] 0 "not placed" }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set spare_text [expr {[llength $spares] ? [format " (spares %.0f um2)" $spare_area] : ""}]
result outline:utilization [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "cells %.0f um2%s and macros %.0f um2 over core %.0f um2: %.1f%%, target %.0f%% within 2 points" $cell_area $spare_text $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros: facing pairs on the west column's edge, unrotated, lower macro mirrored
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

set column_x [expr {$core_x1 + $column_offset}]
set middle_bottom [expr {$core_y1 + ($core_y2 - $core_y1 - $middle_band_target) / 2}]
set middle_top [expr {$middle_bottom + $middle_band_target}]
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
proc check_pair {label pair} {
  global column_x channel_target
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
  result macro:$label:channel [expr {abs($gap - $channel_target) <= 2.0}] [format "channel %.2f um" $gap]
  set xs [list [lindex $low_box 0] [lindex $high_box 0]]
  result macro:$label:column [expr {abs([lindex $xs 0] - $column_x) <= 1.0 && abs([lindex $xs 1] - $column_x) <= 1.0}] "west edges at $xs um"
  list [lindex $low_box 1] [lindex $high_box 3]
}

# a pair's level against its place in the plan; pairs in lane bands are counted below and above
proc check_level {label span} {
  global pair_places middle_bottom middle_top halo_target core_y1 core_y2 die_y1 die_y2 middle_band_target row_height below above
  lassign $span bottom top
  # pairs beside the middle band stand against the band centred on the die, whose core the rows fill only
  # to within a row
  set band_bottom [expr {($die_y1 + $die_y2 - $middle_band_target) / 2}]
  set band_top [expr {$band_bottom + $middle_band_target}]
  set place [dict get $pair_places $label]
  switch $place {
    "lane band" {
      if {$top <= $middle_bottom} { incr below } elseif {$bottom >= $middle_top} { incr above }
    }
    "middle band" {
      result macro:${label}_band [expr {$bottom >= $middle_bottom && $top <= $middle_top}] \
        [format "$label pair from %.1f to %.1f um, middle band %.1f to %.1f um" $bottom $top $middle_bottom $middle_top]
    }
    "below middle" {
      set wanted [expr {$band_bottom - $halo_target}]
      result macro:$label:level [expr {abs($top - $wanted) <= $row_height}] \
        [format "top edge at %.2f um, wanted %.2f um (middle band's bottom less the halo) within a row of %.2f um" $top $wanted $row_height]
    }
    "above middle" {
      set wanted [expr {$band_top + $halo_target}]
      result macro:$label:level [expr {abs($bottom - $wanted) <= $row_height}] \
        [format "bottom edge at %.2f um, wanted %.2f um (middle band's top plus the halo) within a row of %.2f um" $bottom $wanted $row_height]
    }
    "core bottom" {
      result macro:$label:level [expr {$bottom >= $core_y1 && $bottom - $core_y1 <= $row_height}] \
        [format "bottom edge at %.2f um, wanted the core's bottom at %.2f um within a row of %.2f um" $bottom $core_y1 $row_height]
    }
    "core top" {
      result macro:$label:level [expr {$top <= $core_y2 && $core_y2 - $top <= $row_height}] \
        [format "top edge at %.2f um, wanted the core's top at %.2f um within a row of %.2f um" $top $core_y2 $row_height]
    }
  }
}

proc check_placed {label pair} {
  global pair_places
  set span [check_pair $label $pair]
  if {![dict exists $pair_places $label]} {
    result macro:$label:level 0 "no place for this pair in the plan"
  } elseif {$span ne ""} {
    check_level $label $span
  }
}

set below 0
set above 0
foreach lane $lanes {
  check_placed lane$lane [dict get $tail_pairs $lane]
}
set banded [dict size [dict filter $pair_places value "lane band"]]
if {$banded} {
  result macro:lane_bands [expr {$below == $banded / 2 && $above == $banded - $banded / 2}] \
    "$below tail pairs below and $above above the middle band"
}
check_placed decision $decision_pair
foreach label [dict keys $pair_places] {
  if {[regexp {^lane([0-9]+)$} $label -> lane] && $lane ni $lanes} { result macro:$label 0 "pair missing" }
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

# case analysis: cells evaluated, with output pin, function and inputs
set gate_functions {
  sg13g2_buf_* {X buffer A}
  sg13g2_dlygate* {X buffer A}
  sg13g2_inv_* {Y inverter A}
  sg13g2_and2_* {X and {A B}}
  sg13g2_or2_* {X or {A B}}
  sg13g2_nand2_* {Y nand {A B}}
  sg13g2_nor2_* {Y nor {A B}}
  sg13g2_nand3_* {Y nand {A B C}}
  sg13g2_a21oi_* {Y a21oi {A1 A2 B1}}
  sg13g2_o21ai_* {Y o21ai {A1 A2 B1}}
}

proc gate_function {master} {
  foreach {pattern function} $::gate_functions {
    if {[string match $pattern $master]} { return $function }
  }
  return {}
}

# three-valued logic, x for unknown
proc all_of {values} {
  if {0 in $values} { return 0 }
  if {"x" in $values} { return x }
  return 1
}

proc any_of {values} {
  if {1 in $values} { return 1 }
  if {"x" in $values} { return x }
  return 0
}

proc negated {value} {
  if {$value eq "x"} { return x }
  expr {!$value}
}

proc gate_value {kind values} {
  switch $kind {
    buffer { return [lindex $values 0] }
    inverter { return [negated [lindex $values 0]] }
    and { return [all_of $values] }
    or { return [any_of $values] }
    nand { return [negated [all_of $values]] }
    nor { return [negated [any_of $values]] }
    a21oi { return [negated [any_of [list [all_of [lrange $values 0 1]] [lindex $values 2]]]] }
    o21ai { return [negated [all_of [list [any_of [lrange $values 0 1]] [lindex $values 2]]]] }
  }
}

proc net_value {values net} {
  if {$net ne "NULL" && [dict exists $values $net]} { return [dict get $values $net] }
  return x
}

# Net values of a test mode: the given ports and every tie cell, carried forward through the gates above.
# A gate's output is known when a controlling input or every input is known, and unknown otherwise.
proc case_values {ports} {
  set block [ord::get_db_block]
  set values [dict create]
  set queue {}
  dict for {port value} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set values [$bterm getNet] $value
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net ne "NULL"} {
      dict set values $net [expr {$master eq "sg13g2_tiehi"}]
      lappend queue $net
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set function [gate_function [[$inst getMaster] getName]]
      if {$function eq ""} continue
      lassign $function output kind inputs
      set out [[$inst findITerm $output] getNet]
      if {$out eq "NULL" || [dict exists $values $out]} continue
      set value [gate_value $kind [lmap pin $inputs {net_value $values [[$inst findITerm $pin] getNet]}]]
      if {$value ne "x"} {
        dict set values $out $value
        lappend queue $out
      }
    }
  }
  return $values
}

# Shift holds scan_en and test_mode at 1. Capture, with scan_en at 0, tells an enable that scan_en holds at 1
# from one that is 1 in every mode, which would keep its flop shifting.
set shift_values [case_values {scan_en 1 test_mode 1}]
set capture_values [case_values {scan_en 0 test_mode 1}]

# how a gate passes the scan data on one input in shift: keep, invert, or nothing when another input is
# unknown or controlling
proc shift_passage {iterm} {
  set inst [$iterm getInst]
  set function [gate_function [[$inst getMaster] getName]]
  set pin [[$iterm getMTerm] getName]
  if {$function eq "" || [net_value $::shift_values [$iterm getNet]] ne "x"} { return {} }
  lassign $function output kind inputs
  if {$pin ni $inputs} { return {} }
  set outputs {}
  foreach probe {0 1} {
    set values {}
    foreach input $inputs {
      if {$input eq $pin} {
        lappend values $probe
      } else {
        lappend values [net_value $::shift_values [[$inst findITerm $input] getNet]]
      }
    }
    lappend outputs [gate_value $kind $values]
  }
  switch $outputs {
    "0 1" { return keep }
    "1 0" { return invert }
  }
  return {}
}

# loads behind buffers, inverters and gates that shift holds open, with the number of inversions and of
# gates on the way
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net 0 0]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions gates]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] $inversions $gates }
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$inversions + 1}] $gates }
      } elseif {[set passage [shift_passage $iterm]] ne ""} {
        set out [$inst findITerm [lindex [gate_function $master] 0]]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$inversions + ($passage eq "invert")}] [expr {$gates + 1}] }
      } else {
        lappend found [[$iterm getMTerm] getName] $iterm $inversions $gates
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] $bterm $inversions $gates }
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

# an enable on scan_en through buffers, or on logic that scan_en holds at 1
proc enable_route {net} {
  if {$net eq "NULL"} { return "" }
  if {[driver_port $net] eq "scan_en"} { return port }
  if {[net_value $::shift_values $net] eq "1" && [net_value $::capture_values $net] ne "1"} { return logic }
  return ""
}

proc enable_fault {inst net} {
  set name "[$inst getName] SCE"
  if {$net eq "NULL"} { return "$name on no net" }
  switch [net_value $::shift_values $net] {
    1 { return "$name on net [$net getName], 1 in shift and with scan_en at 0 as well" }
    0 { return "$name on net [$net getName], 0 in shift" }
  }
  return "$name on net [$net getName], unknown in shift"
}

proc logic_text {count} {
  expr {$count ? ", $count through logic that scan_en holds at 1" : ""}
}

# spares are left out here and held to their own rule below, apart from the used ones
set flops {}
set spare_flops 0
set unreplaced 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    if {$master in $scan_cells} { incr spare_flops }
    continue
  }
  if {$master in $scan_cells} { lappend flops $inst }
  if {$master in $plain_cells} { incr unreplaced }
}
result scan:replaced [expr {$unreplaced == 0}] "[llength $flops] scan flops, $unreplaced flops without scan, $spare_flops spare flops counted apart"
set enabled 0
set enabled_by_logic 0
set enable_faults {}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  switch [enable_route $net] {
    port { incr enabled }
    logic { incr enabled; incr enabled_by_logic }
    default { lappend enable_faults [enable_fault $inst $net] }
  }
}
result scan:enable [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] scan enables on scan_en[logic_text $enabled_by_logic]"
foreach text [lrange $enable_faults 0 9] {
  puts "  $text"
}
if {[llength $enable_faults] > 10} { puts "  and [expr {[llength $enable_faults] - 10}] more" }
set gates 0
set opened 0
set opened_by_logic 0
set gate_faults {}
foreach inst $cells {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  switch [enable_route $net] {
    port { incr opened }
    logic { incr opened; incr opened_by_logic }
    default { lappend gate_faults [enable_fault $inst $net] }
  }
}
result scan:clock_gates [expr {$opened == $gates}] "$opened of $gates clock gates opened by scan_en[logic_text $opened_by_logic]"
foreach text [lrange $gate_faults 0 9] {
  puts "  $text"
}
if {[llength $gate_faults] > 10} { puts "  and [expr {[llength $gate_faults] - 10}] more" }

set on_chain [dict create]
set spares_on_chain [dict create]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set wrong_clock 0
  set inverted 0
  set last ""
  set end ""
  set spares_reached 0
  set logic_links 0
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set scan_loads {}
    set ports {}
    foreach {pin load inversions gates} [loads_through_buffers $net] {
      if {$pin eq "scan_out\[$chain\]"} {
        lappend ports [list $load $inversions $gates]
      } elseif {$pin eq "SCD" && [string match spare_* [[$load getInst] getName]] && ![dict exists $used_spares [[$load getInst] getName]]} {
        dict set spares_on_chain [[$load getInst] getName] $chain
        incr spares_reached
      } elseif {$pin eq "SCD"} {
        lappend scan_loads [list $load $inversions $gates]
      }
    }
    if {[llength $ports]} {
      set end [lindex $ports 0 0]
      incr inverted [expr {[lindex $ports 0 1] % 2}]
      incr logic_links [expr {[lindex $ports 0 2] > 0}]
      break
    }
    if {[llength $scan_loads] != 1} break
    incr inverted [expr {[lindex $scan_loads 0 1] % 2}]
    incr logic_links [expr {[lindex $scan_loads 0 2] > 0}]
    set inst [[lindex $scan_loads 0 0] getInst]
    if {[dict exists $on_chain $inst]} break
    dict set on_chain $inst $chain
    if {[driver_port [[$inst findITerm CLK] getNet]] ne $clock} { incr wrong_clock }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  set ok [expr {$end ne "" && $length > 0 && $wrong_clock == 0 && $spares_reached == 0 && ![string match $chain_end_excluded [$last getName]]}]
  set spare_text [expr {$spares_reached ? ", $spares_reached spare flops reached" : ""}]
  set logic_link_text [expr {$logic_links ? ", $logic_links through logic held open in shift" : ""}]
  result scan:chain$chain $ok "$length flops on $clock, [expr {$end eq {} ? {no path to scan_out} : {ends at scan_out}}], $wrong_clock on another clock, $inverted inverting links$logic_link_text$spare_text, last [expr {$last eq {} ? {none} : [$last getName]}]"
}
result scan:coverage [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"

# used spare flops among the scan flops: scan enable on scan_en, on a chain of their own clock
if {$reads_used_spares} {
  set used_flops {}
  set used_scan_faults {}
  foreach inst $flops {
    if {![dict exists $used_spares [$inst getName]]} continue
    lappend used_flops $inst
    if {[enable_route [[$inst findITerm SCE] getNet]] eq ""} {
      lappend used_scan_faults "[$inst getName] SCE not on scan_en"
    }
    if {![dict exists $on_chain $inst]} {
      lappend used_scan_faults "[$inst getName] on no chain"
      continue
    }
    set chain [dict get $on_chain $inst]
    set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk"}]
    if {[driver_port [[$inst findITerm CLK] getNet]] ne $clock} {
      lappend used_scan_faults "[$inst getName] on chain $chain, clocked from another port than $clock"
    }
  }
  result scan:used_spares [expr {[llength $used_scan_faults] == 0}] \
    "[llength $used_flops] used spare flops judged as scan flops, [llength $used_scan_faults] faults"
  foreach text $used_scan_faults {
    puts "  $text"
  }
}

# spare groups: named spare_<column>_<row>_<member>, every input on a tie of the group, every output open
proc spare_fault {rule text} {
  global spare_faults
  dict lappend spare_faults $rule $text
}

proc spare_result {rule detail} {
  global spare_faults
  set faults [expr {[dict exists $spare_faults $rule] ? [dict get $spare_faults $rule] : {}}]
  if {[llength $faults]} { append detail ", [llength $faults] [expr {[llength $faults] == 1 ? {fault} : {faults}}]" }
  result spares:$rule [expr {[llength $faults] == 0}] $detail
  foreach text [lrange $faults 0 9] {
    puts "  $text"
  }
  if {[llength $faults] > 10} { puts "  and [expr {[llength $faults] - 10}] more" }
}

proc output_open {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

# A used spare is off its group's ties and drives a load. A used flop has every pin off the ties, its clock
# from a clock port and its reset from a net that resets other flops. A used gate may keep some inputs
# tied, but not all.
proc check_used {inst flop group ties} {
  global reset_nets
  set name [$inst getName]
  set tied {}
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
      continue
    }
    incr inputs
    if {$net eq "NULL"} {
      spare_fault used "$name [$mterm getName] on no net"
    } elseif {[dict exists $ties [$net getName]]} {
      lappend tied [$mterm getName]
    }
  }
  if {($flop && [llength $tied]) || [llength $tied] == $inputs} {
    spare_fault used "$name still tied: [join $tied {, }] on the ties of group $group"
    return
  }
  foreach iterm $outputs {
    if {[output_open $iterm]} { spare_fault used "$name [[$iterm getMTerm] getName] open" }
  }
  if {!$flop} return
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [driver_port $clock] ni {clk clk_ring}} {
    spare_fault used "$name CLK on [expr {$clock eq {NULL} ? {no net} : "net [$clock getName]"}], which no clock port drives"
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || ![dict exists $reset_nets [$reset getName]]} {
    spare_fault used "$name RESET_B on [expr {$reset eq {NULL} ? {no net} : "net [$reset getName]"}], which resets no other flop"
  }
}

if {![llength $spare_group_range]} {
  result spares:none [expr {[llength $spares] == 0 && [llength $spare_cells] == 0}] \
    "$configuration has no spare cells: [llength $spares] spare_* cells placed, spare_cells setting [expr {[llength $spare_cells] ? {not empty} : {empty}}]"
} else {
  set spare_faults [dict create]
  foreach text $used_faults {
    spare_fault used $text
  }
  set reset_nets [dict create]
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} { dict set reset_nets [[$reset getNet] getName] 1 }
  }
  set groups [dict create]
  foreach inst $spares {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> column row member]} {
      dict set groups ${column}_$row $member $inst
    } else {
      spare_fault complete "[$inst getName] is not named spare_<column>_<row>_<member>"
    }
  }

  set inputs 0
  set outputs 0
  set tie_nets 0
  set flop_count 0
  set boxes {}
  dict for {group members} $groups {
    # the group's tie nets and their polarity
    set ties [dict create]
    set polarities {}
    dict for {member inst} $members {
      if {![regexp {^tie(lo|hi)[0-9]+$} $member -> polarity]} continue
      if {[[$inst getMaster] getName] ne [dict get $spare_ties $polarity]} {
        spare_fault complete "spare_${group}_$member is a [[$inst getMaster] getName], wanted [dict get $spare_ties $polarity]"
      }
      lappend polarities $polarity
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set ties [[$iterm getNet] getName] [list $polarity $iterm] }
      }
    }

    # members of the group, each once with its cell
    foreach {member pattern} $spare_members {
      if {![dict exists $members $member]} {
        spare_fault complete "group $group has no $member"
      } elseif {![string match $pattern [[[dict get $members $member] getMaster] getName]]} {
        spare_fault complete "spare_${group}_$member is a [[[dict get $members $member] getMaster] getName], wanted $pattern"
      }
    }
    foreach polarity {lo hi} {
      if {$polarity ni $polarities} { spare_fault complete "group $group has no tie$polarity cell" }
    }
    foreach member [dict keys $members] {
      if {![dict exists $spare_members $member] && ![regexp {^tie(lo|hi)[0-9]+$} $member]} {
        spare_fault complete "spare_${group}_$member is no member of a spare group"
      }
    }

    # every input on a tie net of the group, the flops' pins on the tie they need, every output open
    dict for {member inst} $members {
      if {[regexp {^tie(lo|hi)[0-9]+$} $member]} continue
      set flop [string match flop* $member]
      if {[dict exists $used_spares [$inst getName]]} {
        check_used $inst $flop $group $ties
        continue
      }
      incr flop_count $flop
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        if {[$mterm getIoType] eq "OUTPUT"} {
          incr outputs
          if {![output_open $iterm]} { spare_fault outputs "[$inst getName] $pin drives $net_name" }
          continue
        }
        incr inputs
        set tie [expr {$net ne "NULL" && [dict exists $ties [$net getName]] ? [lindex [dict get $ties [$net getName]] 0] : ""}]
        if {$tie eq ""} { spare_fault inputs "[$inst getName] $pin on $net_name, no tie of group $group" }
        if {$flop && [dict exists $spare_flop_pins $pin] && $tie ne [dict get $spare_flop_pins $pin]} {
          spare_fault flops "[$inst getName] $pin on $net_name, wanted the group's tie[dict get $spare_flop_pins $pin]"
        }
      }
    }

    # each tie net within its fanout, its loads in the group alone
    dict for {name tie} $ties {
      lassign $tie polarity driver
      set net [$driver getNet]
      incr tie_nets
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set strangers [lmap iterm $loads {expr {[string match spare_${group}_* [[$iterm getInst] getName]] ? [continue] : [[$iterm getInst] getName]}}]
      if {[llength $loads] > $spare_tie_loads || [llength $strangers] || [llength [$net getBTerms]]} {
        set text "$name: [llength $loads] loads (at most $spare_tie_loads), [llength $strangers] outside the group, [llength [$net getBTerms]] ports"
        if {[llength $strangers]} { append text ", such as [join [lrange $strangers 0 2] {, }]" }
        spare_fault ties $text
      }
    }

    # the group's bounding box
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    dict for {member inst} $members {
      lassign [box_um [$inst getBBox]] bx1 by1 bx2 by2
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      set x2 [expr {max($x2, $bx2)}]
      set y2 [expr {max($y2, $by2)}]
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  dict for {name chain} $spares_on_chain {
    spare_fault chains "$name reached by the walk of chain $chain"
  }

  # largest distance from the standard-cell area to a group, along the bottom, middle and top of every row
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [box_um [$blockage getBBox]] }
  }
  lassign [largest_distance $boxes $hard] reach where
  set worst [list $reach {*}$where]

  lassign $spare_group_range fewest most
  set share [expr {$spare_area / $cell_area}]
  result spares:groups [expr {[dict size $groups] >= $fewest && [dict size $groups] <= $most}] \
    "[dict size $groups] groups ($fewest to $most), [llength $spares] cells, $flop_count flops, $tie_nets tie nets"
  spare_result complete "[dict size $groups] groups, each with its [dict size $spare_members] cells and tie cells of both kinds"
  result spares:area [expr {$share < $spare_area_share}] \
    [format "%.0f um2 of spares, %.2f%% of %.0f um2 of standard cells (under %.0f%%)" $spare_area [expr {100 * $share}] $cell_area [expr {100 * $spare_area_share}]]
  spare_result flops "$flop_count spare flops with CLK, D, SCD and SCE on a tie-low and RESET_B on a tie-high of their own group"
  spare_result inputs "$inputs inputs of spare cells on a tie net of their own group"
  spare_result outputs "$outputs outputs of spare cells open"
  spare_result ties "$tie_nets tie nets with at most $spare_tie_loads loads each, all in their own group"
  spare_result chains "[dict size $spares_on_chain] spare flops reached by a scan chain walk"
  if {$reads_used_spares} {
    set used_flop_count [dict size [dict filter $used_spares key *_flop*]]
    spare_result used "[dict size $used_spares] used spares judged as logic, $used_flop_count of them flops"
  }
  result spares:distance [expr {[lindex $worst 0] <= $spare_reach}] \
    [format "largest distance from the standard-cell area to a group %.2f um at (%.1f, %.1f) um, at most %.0f um" {*}$worst $spare_reach]
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
