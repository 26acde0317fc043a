source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
  foreach macro [list $tail_macro $decision_macro] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
  }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# clock arrival at a register clock pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "port clock: no rising clock arrival at [get_full_name $pin]"
  }
  list $clock [expr {($early + $late) / 2}]
}

# registers behind the data ports, and in front of the outputs
set data_inputs [get_ports -filter "direction == input" {chip_* ring_* scan_in*}]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  lappend port_pins [get_pins -of_objects $cell -filter "is_clock"]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_clock]} { lappend port_pins $pin }
}
# clock gates are no registers of the tree
set port_pins [lsort -unique [lmap pin $port_pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $clock_gate_cell} continue
  get_full_name $pin
}]]

# every register of the tree, macros, clock gates and spare flops left out
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match spare_* [get_full_name $cell]]} continue
  lappend register_pins $pin
}

set report [open $::env(REPORT) w]
foreach corner [dict keys $corners] {
  set all [dict create]
  foreach pin $register_pins {
    lassign [arrival $pin $corner] clock time
    dict lappend all $clock $time
  }
  set ports [dict create]
  foreach name $port_pins {
    lassign [arrival [get_pins $name] $corner] clock time
    dict lappend ports $clock [list $time $name]
  }
  dict for {clock times} $all {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-5s %-9s registers %6d  insertion delay mean %.3f min %.3f max %.3f ns" \
      $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {![dict exists $ports $clock]} continue
    set near [lmap item [dict get $ports $clock] {lindex $item 0}]
    set ranked [lsort -real -decreasing -index 0 [lmap item [dict get $ports $clock] {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]]
    puts $report [format "%-5s %-9s port registers %3d  arrival min %.3f max %.3f ns, skew %.3f ns, at most %.3f ns from the mean (%s)" \
      $corner $clock [llength $near] [tcl::mathfunc::min {*}$near] [tcl::mathfunc::max {*}$near] \
      [expr {[tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$near]}] [lindex $ranked 0 0] [lindex $ranked 0 1]]
  }
}
close $report
