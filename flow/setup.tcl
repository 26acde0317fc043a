source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# timing corners
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
  foreach macro [list $tail_macro $decision_macro] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# spans of the south edge in front of a macro that stands on the core's bottom, with its halo: a pin
# there would need a wire round the macro to reach its buffer
proc south_edge_blocked {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_bottom [[$block getCoreArea] yMin]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - $macro_halo * $dbu > $core_bottom} continue
    lappend spans [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
  }
  return $spans
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}

# Each port gets a buffer of its own on the free site nearest its pin, so that the pin sees one cell
# input or output and a short wire. The buffer and the pin's net are fixed and kept from the repairs,
# which then put their cells behind it.
proc buffer_ports_at_pins {ports cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # blockages, macros and fixed cells are taken
  set taken {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # only cells within this reach of a pin are tested for overlap, and a buffer never stands further away
  set reach 1000.0

  foreach port $ports {
    set name [get_full_name $port]
    set bterm [sta::sta_to_db_port $port]
    set pin [$bterm getBBox]
    set pin_x [$pin xCenter]
    set pin_y [$pin yCenter]

    # nearest free site, row by row outward from the pin
    set nearby [lmap box $taken {
      lassign $box x1 y1 x2 y2
      expr {abs(($x1 + $x2) / 2 - $pin_x) < $reach * $dbu + ($x2 - $x1) / 2 && abs(($y1 + $y2) / 2 - $pin_y) < $reach * $dbu + ($y2 - $y1) / 2 ? $box : [continue]}
    }]
    set best ""
    set best_cost 1e18
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set y [$row_box yMin]
      set cost_y [expr {abs($y + $height / 2 - $pin_y)}]
      if {$cost_y >= $best_cost} continue
      set x_min [$row_box xMin]
      set x_max [expr {[$row_box xMax] - $width}]
      if {$x_max < $x_min} continue
      set start [expr {$x_min + round(($pin_x - $width / 2 - $x_min) / double($site_width)) * $site_width}]
      set start [expr {min(max($start, $x_min), $x_max)}]
      for {set step 0} {$cost_y + $step * $site_width < $best_cost} {incr step} {
        set left [expr {$start - $step * $site_width}]
        set right [expr {$start + $step * $site_width}]
        if {$left < $x_min && $right > $x_max} break
        foreach x [list $left $right] {
          if {$x < $x_min || $x > $x_max} continue
          set free 1
          foreach box $nearby {
            lassign $box x1 y1 x2 y2
            if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} { set free 0; break }
          }
          if {!$free} continue
          set cost [expr {$cost_y + abs($x + $width / 2 - $pin_x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y [$row getOrient]]
          }
        }
      }
    }
    if {$best eq "" || $best_cost > $reach * $dbu} { error "port buffers: no free site near $name" }
    lassign $best x y orient

    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    if {[get_property $port direction] eq "input"} {
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -buffer_name port_$label -net_name port_${label}_net]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $port -buffer_name port_$label -net_name port_${label}_net]
    }
    $buffer rename port_$label
    [[$buffer findITerm [expr {[get_property $port direction] eq "input" ? "X" : "A"}]] getNet] rename port_${label}_net
    place_inst -name port_$label -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -status FIXED
    set_dont_touch [list [get_cells port_$label] [get_nets -of_objects $port]]
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}
