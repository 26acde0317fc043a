source flow/setup.tcl

# tie cells beside their loads
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# first placement, timed at the operating clock, to find where the flops land for the scan chains
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
