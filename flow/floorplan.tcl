source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

proc area_um2 {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

# core size from the netlist, flops counted as their scan twins
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set scan_twin [dict create]
  foreach {plain scan} $scan_flops { dict set scan_twin $plain $scan }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
      continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
  set core_area [expr {($cell_area * $placement_growth + $macro_area) / $core_utilization}]
  # die of the given aspect around a core of that area
  set m $core_margin
  set a $die_aspect
  set die_height [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
  set core_width [expr {round(($a * $die_height - 2 * $m) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
  puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and instance name
set tail_pairs [dict create]
set decision_pair [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $tail_macro && [regexp $tail_pattern $name -> lane half]} {
    dict set tail_pairs $lane $half $inst
  } elseif {$master eq $decision_macro && [regexp $decision_pattern $name -> half]} {
    dict set decision_pair $half $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the macro column"
  }
}
set lanes [lsort -integer [dict keys $tail_pairs]]
if {[llength $lanes] < 2 || [dict size $decision_pair] != 2} {
  error "floorplan: found [llength $lanes] tail pairs and [dict size $decision_pair] decision macros"
}

# bands: half the lanes below the middle band, half above
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set lane_band [expr {($core_height - $middle_band) / [llength $lanes]}]
set lanes_below [expr {[llength $lanes] / 2}]
set band_bottom [dict create]
set index 0
foreach lane $lanes {
  set offset [expr {$index < $lanes_below ? $index * $lane_band : $middle_band + $index * $lane_band}]
  dict set band_bottom $lane [expr {$core_y + $offset}]
  incr index
}
set middle_bottom [expr {$core_y + $lanes_below * $lane_band}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# lower edge of a pair from its place in the macro plan: the middle of its band, or beside the middle band
# or the core's top edge, outside the halo
proc pair_bottom {label pair_height} {
  global macro_plan band_bottom lane_band middle_bottom middle_band macro_halo core_y core_height row_height
  set place [dict get $macro_plan $label]
  switch $place {
    "lane band" {
      set band_y [dict get $band_bottom [string range $label 4 end]]
      return [snap [expr {$band_y + ($lane_band - $pair_height) / 2}] $row_height]
    }
    "middle band" {
      return [snap [expr {$middle_bottom + ($middle_band - $pair_height) / 2}] $row_height]
    }
    "below middle" {
      return [expr {floor(($middle_bottom - $macro_halo - $pair_height) / $row_height) * $row_height}]
    }
    "above middle" {
      return [expr {ceil(($middle_bottom + $middle_band + $macro_halo) / $row_height) * $row_height}]
    }
    "core bottom" {
      return [expr {ceil($core_y / $row_height) * $row_height}]
    }
    "core top" {
      return [expr {floor(($core_y + $core_height - $pair_height) / $row_height) * $row_height}]
    }
  }
  error "floorplan: no place $place for $label"
}

# Each pair faces its channel: the lower macro is mirrored so that its pins, on one long edge, face up.
proc place_pair {label pair} {
  global core_x core_y core_height west_column pair_channel row_height site_width dbu
  set low [dict get $pair low]
  set high [dict get $pair high]
  set height [expr {[[$low getMaster] getHeight] / double($dbu)}]
  set low_y [pair_bottom $label [expr {2 * $height + $pair_channel}]]
  set high_y [snap [expr {$low_y + $height + $pair_channel}] $row_height]
  if {$high_y + $height > $core_y + $core_height} {
    set low_y [expr {$low_y - $row_height}]
    set high_y [expr {$high_y - $row_height}]
  }
  set x [snap [expr {$core_x + $west_column}] $site_width]
  place_macro -macro_name [$low getName] -location [list $x $low_y] -orientation MX
  place_macro -macro_name [$high getName] -location [list $x $high_y] -orientation R0

  # The channel's nets can leave only at its ends, since Metal2 to Metal4 are blocked over the macros.
  # A soft blockage keeps other logic out of it, so that the ends carry the macros' own nets alone.
  set width [expr {[[$low getMaster] getWidth] / double($dbu)}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x * $dbu)}] [expr {round(($low_y + $height) * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round($high_y * $dbu)}]]
  $blockage setSoft
}

foreach lane $lanes {
  place_pair lane$lane [dict get $tail_pairs $lane]
}
place_pair decision $decision_pair

# keep-outs: a halo on the back and both ends, a narrow strip on the pin edge
proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

foreach inst [concat {*}[lmap pair [concat [dict values $tail_pairs] [list $decision_pair]] {dict values $pair}]] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set keepout [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $pin_keepout}]]
    set pin_edge top
  } else {
    set keepout [list [expr {$x1 - $macro_halo}] [expr {$y1 - $pin_keepout}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    set pin_edge bottom
  }
  lassign $keepout k1 k2 k3 k4
  odb::dbBlockage_create $block [um [expr {max($k1, $core_x)}]] [um [expr {max($k2, $core_y)}]] \
    [um [expr {min($k3, $core_x + $core_width)}]] [um [expr {min($k4, $core_y + $core_height)}]]

  # routing blocked over the macro, but for the strip along its pins
  set pin_margin 1.0
  foreach layer_name $macro_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$pin_edge eq "top"} {
      odb::dbObstruction_create $block $layer [um $x1] [um $y1] [um $x2] [um [expr {$y2 - $pin_margin}]]
    } else {
      odb::dbObstruction_create $block $layer [um $x1] [um [expr {$y1 + $pin_margin}]] [um $x2] [um $y2]
    }
  }
}

# no rows under macros
cut_rows

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# pins by edge, west and east pins level with the middle band
proc port_names {patterns} {
  lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]
}

set middle_top [expr {$middle_bottom + $middle_band}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$middle_bottom-$middle_top
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$middle_bottom-$middle_top
set north_span [list [expr {$die_width * 0.4}] [expr {$die_width * 0.6}]]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[join $north_span -]
# south pins east of a macro that stands on the south edge, as the west column's pairs do
set south_start 0.0
foreach span [south_edge_blocked] {
  set south_start [expr {max($south_start, [lindex $span 1])}]
}
set south_region [expr {$south_start > 0 ? [format "%.2f-%.2f" $south_start $die_width] : "*"}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_region

# The clock enters at the middle of the south edge, beside the other clock and the resets.
set south_middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [snap $south_middle 0.48] 0] -pin_size {0.3 1.0} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 5

report_design_area
save_stage 2_1_floorplan
