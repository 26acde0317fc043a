set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that layout or scan replace
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_dlygate* sg13g2_fill* sg13g2_decap*}

# registers keep the names of the source, so that the checks of the netlist pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_HIERARCHY) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_HIERARCHY)
}

read_slang -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# further clock gates behind the ones that the source instantiates
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $::env(NETLIST)
