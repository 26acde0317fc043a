source flow/setup.tcl

# supplies, both SRAM supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 across, TopMetal1 up and down with the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set site_object [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$site_object getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set metal5_offset [expr {4.5 * $row_height - $metal5_width / 2}]
set metal5_spacing [expr {$row_height - $metal5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -macro -name sram -cells [list $tail_macro $decision_macro] -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power
