source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $::env(VIEWS_DB)
set_thread_count $::env(THREADS)
set views $::env(VIEWS)
set top $::env(TOP)

# The abstract blocks every layer that the block uses over the whole die, so that the chip routes
# over it on TopMetal2 alone and reaches the signal pins from outside the outline.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# netlists, the second with supply ports for LVS and power
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/$top.pg.v

# routed design for the GDS stream
write_def $views/$top.def

# spare groups for metal-only fixes, with their places
if {[llength $spare_cells]} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> column row cell]} continue
    dict lappend groups "$column $row" $inst
  }
  set listing [open $views/${top}_spares.txt w]
  puts $listing "# spare groups of the routed block, written by scripts/views.tcl from its database"
  puts $listing "# group, lower left corner and width in um, row orientation, cells from west to east"
  foreach key [lsort -dictionary [dict keys $groups]] {
    set insts [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $groups $key]]
    set first [lindex $insts 0]
    set last [lindex $insts end]
    lassign [$first getLocation] x y
    set width [expr {[[$last getBBox] xMax] - $x}]
    puts $listing [format "spare_%s_%s %9.2f %9.2f %6.2f %-3s %s" {*}$key [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $width] [$first getOrient] [join [lmap inst $insts {[$inst getMaster] getName}] " "]]
  }
  close $listing
}
