source flow/setup.tcl

# port buffers at the pins, the scan ports' once their chains are stitched
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set data_ports [lmap port [get_ports *] {
  set name [get_full_name $port]
  set supply [expr {[[sta::sta_to_db_port $port] getSigType] in {POWER GROUND}}]
  expr {$supply || $name in $clock_ports || [string match scan_in* $name] || [string match scan_out* $name] ? [continue] : $port}
}]
buffer_ports_at_pins $data_ports $port_buffer

# Each clock port drives the root of its tree through a buffer of its own at the pin.
buffer_ports_at_pins [get_ports $clock_ports] $clock_port_buffer

# tie cells beside their loads
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# spare groups, fixed before placement
if {[llength $spare_cells]} {
  source flow/spares.tcl
}

# first placement, timed at the operating clock, to find where the flops land for the scan chains
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
