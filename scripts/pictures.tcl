source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
# the viewer tells registers and clock tree cells from logic by their timing models
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $tail_macro $decision_macro] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set legend_area [list 0 0 $die_width [expr {$die_height + 125}]]
set sram_group 11
set sram_colour "#2a8788"

# two rows of colour swatches and names above the die
proc legend {entries} {
  set columns [expr {max(5, ([llength $entries] / 2 + 1) / 2)}]
  set column 0
  foreach {text colour} $entries {
    set x [expr {20 + $::die_width / $columns * ($column % $columns)}]
    set y [expr {$::die_height + 95 - 50 * ($column / $columns)}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 "\u2588\u2588"
    add_label -position [list [expr {$x + 60}] $y] -anchor "left center" -color "#d0d0d0" -size 14 $text
    incr column
  }
}

# The coloured pictures are written as PPM, which make stores as palette PNG, because the viewer's own PNG
# of some 150,000 cells takes about 2 MB.
if {$::env(STAGE) eq "place"} {
  # placed cells and macros, without the grid
  save_image -width 1600 -display_option {Nets/* false} -display_option {Layers/* false} $::env(OUT)/place.png

  # macros and their keep-outs
  save_image -width 1600 -display_option {Instances/* false} -display_option {Nets/* false} $::env(OUT)/place_keepouts.png

  # units: name pattern, highlight group and the colour that the viewer draws the group in
  set units {
    tail_builder {^u_tail_builder\.} 8 "#e9a425"
    {lane 0} {^gen_lane\\?\[0\\?\]\.} 7 "#1c1cef"
    {lane 1} {^gen_lane\\?\[1\\?\]\.} 0 "#22ea23"
    acs_bank {^u_acs_bank\.} 4 "#ea2223"
    best_state {^u_best_state\.} 1 "#eded1e"
    traceback {^u_traceback\.} 3 "#ec1fed"
    chip_input {^u_chip_input\.} 2 "#1feced"
    config_ring {^u_config_ring\.} 10 "#b9ec20"
  }
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit pattern group colour} $units {
      if {[regexp $pattern $name]} {
        set owner($inst) $unit
        incr named($unit) [expr {![[$inst getMaster] isBlock]}]
        lappend frontier $inst
        break
      }
    }
    if {[string match port_* $name]} {
      set owner($inst) ""
    }
  }

  # Synthesis keeps the unit in the names of registers, clock gates and macros only, so every other cell takes
  # the unit of the nearest named cell that it feeds. The walk skips clock, scan-enable and reset pins, whose
  # trees belong to no unit, and stops at the port buffers.
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE RESET_B SET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set source [[$net getFirstOutput] getInst]
        if {[info exists owner($source)]} continue
        set owner($source) $owner($inst)
        lappend next $source
      }
    }
    set frontier $next
  }

  set srams {}
  set others 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    } elseif {[info exists owner($inst)] && $owner($inst) ne ""} {
      lappend members($owner($inst)) $inst
    } else {
      incr others
    }
  }

  set key [open $::env(OUT)/place_units.txt w]
  puts $key [format "%-12s %-8s %-24s %7s %7s" unit colour pattern named cells]
  foreach {unit pattern group colour} $units {
    puts $key [format "%-12s %-8s %-24s %7d %7d" [string map {" " _} $unit] $colour $pattern $named($unit) \
      [llength $members($unit)]]
  }
  puts $key [format "%-12s %-8s %-24s %7d %7d" sram $sram_colour "(macro)" [llength $srams] [llength $srams]]
  puts $key [format "%-12s %-8s %-24s %7s %7d" other "#909090" - - $others]
  close $key

  gui::show {
    set entries {}
    foreach {unit pattern group colour} $units {
      foreach inst $members($unit) {
        gui::highlight_inst [$inst getName] $group
      }
      lappend entries $unit $colour
    }
    foreach inst $srams {
      gui::highlight_inst [$inst getName] $sram_group
    }
    set others_entry [list "SRAM macros" $sram_colour "other cells" "#909090"]

    # cells that a change added to the layout, marked with a ring over their unit's colour
    if {[info exists ::env(MARKED_CELLS)]} {
      set listing [open $::env(MARKED_CELLS)]
      foreach line [split [read $listing] "\n"] {
        set name [lindex [split [string trim $line] " "] 0]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "pictures: no cell $name" }
        set box [$inst getBBox]
        add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color "#ffffff" -size 28 "\u25ef"
      }
      close $listing
      lappend others_entry "$::env(MARKED_TEXT)" "#ffffff"
      set key [open $::env(OUT)/place_units.txt a]
      puts $key [format "%-12s %-8s %-24s %7s %7s" marked "#ffffff" $::env(MARKED_CELLS) - -]
      close $key
    }
    legend [concat $entries $others_entry]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    save_image -width 1400 -area $legend_area $::env(OUT)/place_units.ppm
  } false
}

if {$::env(STAGE) eq "route"} {
  # clock nets and tree cells by the number of clock gates above them
  foreach port {clk clk_ring} {
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      if {[info exists level($net)]} continue
      set level($net) [expr {$port eq "clk_ring" ? "ring" : min($depth, 2)}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [expr {$master eq $clock_gate_cell}]
        if {[$iterm isOutputSignal] || (!$gate && ![regexp {^sg13g2_(buf|inv)_} $master])} continue
        set tree_cell($inst) [expr {$gate ? "gate[expr {min($depth, 1)}]" : $level($net)}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + $gate}]]
          }
        }
      }
    }
  }

  # highlight group, colour and legend text of each part
  set parts {
    0 {1 "#eded1e" "clk trunk"}
    1 {2 "#1feced" "behind a unit gate"}
    2 {5 "#288729" "behind a fine gate"}
    ring {3 "#ec1fed" "clk_ring"}
    gate0 {4 "#ea2223" "unit clock gates"}
    gate1 {8 "#e9a425" "fine clock gates"}
  }
  dict for {part style} $parts {
    set nets($part) {}
    set cells($part) {}
  }
  foreach net [array names level] {
    lappend nets($level($net)) $net
  }
  foreach inst [array names tree_cell] {
    lappend cells($tree_cell($inst)) $inst
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }

  set key [open $::env(OUT)/clock_tree.txt w]
  puts $key [format "%-20s %-8s %6s %6s" part colour nets cells]
  set entries {}
  dict for {part style} $parts {
    lassign $style group colour text
    puts $key [format "%-20s %-8s %6d %6d" [string map {" " _} $text] $colour [llength $nets($part)] [llength $cells($part)]]
    lappend entries $text $colour
  }
  puts $key [format "%-20s %-8s %6s %6d" sram_macros $sram_colour - [llength $srams]]
  close $key

  # The viewer draws later highlights on top, so the leaf level goes first and the trunk and gates last. The
  # trunk is also selected, which draws its wires in a wider yellow line than the highlights.
  gui::show {
    foreach part {2 ring 1 0 gate1 gate0} {
      set group [lindex [dict get $parts $part] 0]
      foreach net $nets($part) {
        gui::highlight_net [$net getName] $group
      }
      foreach inst $cells($part) {
        gui::highlight_inst [$inst getName] $group
      }
    }
    foreach inst $srams {
      gui::highlight_inst [$inst getName] $sram_group
    }
    foreach net $nets(0) {
      gui::selection_add_net [$net getName]
    }
    foreach {part size} {gate1 9 gate0 13} {
      foreach inst $cells($part) {
        set box [$inst getBBox]
        add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center \
          -color [lindex [dict get $parts $part] 1] -size $size "\u25cf"
      }
    }
    legend [concat $entries [list "SRAM macros" $sram_colour "registers" "#909090"]]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    save_image -width 1400 -area $legend_area $::env(OUT)/clock_tree.ppm
  } false
}
