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

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}
