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
