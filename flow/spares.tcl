set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a group: its cells in a row, then the ties, each tie for at most its fanout of inputs
set cells {}
set low_inputs {}
set high_inputs {}
foreach {name cell} $spare_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell" }
  lappend cells $name $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[lsearch -exact [lmap {member pin} $spare_high_pins {list $member $pin}] [list $name [$mterm getName]]] >= 0} {
      lappend high_inputs $name [$mterm getName]
    } else {
      lappend low_inputs $name [$mterm getName]
    }
  }
}
set ties {}
foreach {polarity inputs cell} [list lo $low_inputs $spare_tie_low hi $high_inputs $spare_tie_high] {
  set count [expr {int(ceil([llength $inputs] / 2.0 / $spare_tie_fanout))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend ties tie$polarity$index [[ord::get_db] findMaster $cell] \
      [lrange $inputs [expr {2 * $index * $spare_tie_fanout}] [expr {2 * ($index + 1) * $spare_tie_fanout - 1}]]
  }
}
set group_width 0
foreach {name master} $cells { incr group_width [$master getWidth] }
foreach {name master inputs} $ties { incr group_width [$master getWidth] }

# places taken: macros, hard blockages and fixed cells
set taken {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_span {x y width height} {
  foreach box $::taken {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} { return 0 }
  }
  return 1
}

# the free place in the rows whose middle lies nearest a point
proc nearest_place {px py} {
  global block group_width
  set best ""
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [$box dy]
    set cost_y [expr {abs($y + $height / 2.0 - $py)}]
    if {$cost_y >= $best_cost} continue
    set site [[$row getSite] getWidth]
    set x_min [$box xMin]
    set x_max [expr {[$box xMax] - $group_width}]
    if {$x_max < $x_min} continue
    set start [expr {$x_min + round(($px - $group_width / 2.0 - $x_min) / double($site)) * $site}]
    set start [expr {min(max($start, $x_min), $x_max)}]
    for {set step 0} {$cost_y + $step * $site < $best_cost} {incr step} {
      set left [expr {$start - $step * $site}]
      set right [expr {$start + $step * $site}]
      if {$left < $x_min && $right > $x_max} break
      foreach x [list $left $right] {
        if {$x < $x_min || $x > $x_max || ![free_span $x $y $group_width $height]} continue
        set cost [expr {hypot($x + $group_width / 2.0 - $px, $cost_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y [$row getOrient] $height]
        }
      }
    }
  }
  return $best
}

# Groups stand on a hexagonal grid, every other row shifted by half a pitch, so that no point lies further
# than the grid radius from a grid point. The first column and the rows nearest the core's edges cover the
# edge strips. A point on a macro or its halo moves to the nearest free place.
set radius [expr {$spare_grid_radius * $dbu}]
set pitch_x [expr {sqrt(3.0) * $radius}]
set pitch_y [expr {1.5 * $radius}]
set row_count [expr {int(ceil(([$core dy] - $radius) / $pitch_y)) + 1}]
set pitch_y [expr {([$core dy] - $radius) / ($row_count - 1)}]
set points {}
set columns [dict create]
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {[$core yMin] + $radius / 2 + $row * $pitch_y}]
  set x [expr {[$core xMin] + ($row % 2) * $pitch_x / 2}]
  for {set column 0} {$x < [$core xMax] + $pitch_x / 2} {incr column} {
    lappend points $column $row [expr {min($x, [$core xMax])}] $y
    set x [expr {$x + $pitch_x}]
  }
  dict set columns $row $column
}

# a group at the free place nearest a point: its cells in a row, then the ties and their nets
proc add_group {column row px py} {
  global block cells ties group_width taken groups
  set place [nearest_place $px $py]
  if {$place eq ""} { error "spares: no free place for group $column $row" }
  lassign $place x y orient height
  lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + $height}]]
  lappend groups $column $row $x $y

  set prefix spare_${column}_${row}
  set members {}
  foreach {name master} $cells {
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    dict set members $name $inst
  }
  foreach {name master inputs} $ties {
    set tie [odb::dbInst_create $block $master ${prefix}_$name]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    set net [odb::dbNet_create $block ${prefix}_${name}_net]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} { [$tie findITerm [$mterm getName]] connect $net }
    }
    foreach {member pin} $inputs {
      [[dict get $members $member] findITerm $pin] connect $net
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

set groups {}
foreach {column row px py} $points {
  add_group $column $row $px $py
}
set lattice [expr {[llength $groups] / 4}]

# A group pushed off a macro can leave a gap, such as in the middle of a pair's channel. A group of the
# nearest grid row then goes to the middle of the longest stretch out of reach, until none is left.
proc group_boxes {} {
  global groups group_width dbu block
  set height [[[lindex [$block getRows] 0] getBBox] dy]
  lmap {column row x y} $groups {
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {($x + $group_width) / double($dbu)}] [expr {($y + $height) / double($dbu)}]
  }
}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
for {set added 0} {1} {incr added} {
  set far [far_stretches $spare_distance [group_boxes] $hard]
  if {![llength $far]} break
  if {$added == 10} { error "spares: [llength $far] stretches of the standard-cell area out of reach of a group" }
  lassign [lindex [lsort -real -decreasing -index 0 $far] 0] length x1 x2 y
  set px [expr {($x1 + $x2) / 2 * $dbu}]
  set py [expr {$y * $dbu}]
  set row [expr {max(0, min($row_count - 1, round(($py - [$core yMin] - $radius / 2) / $pitch_y)))}]
  set column [dict get $columns $row]
  dict incr columns $row
  puts "spares: group $column $row added for a stretch of [format %.1f $length] um at [format %.1f [expr {($x1 + $x2) / 2}]] [format %.1f $y] um"
  add_group $column $row $px $py
}
lassign [largest_distance [group_boxes] $hard] worst where
puts "spares: [expr {[llength $groups] / 4}] groups of [expr {$group_width / double($dbu)}] um, $lattice on the grid, largest distance [format %.2f $worst] um at $where"
global_connect

# repairs leave the groups alone; the flops stay free of it, which the tree builder would refuse
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_flop* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
