source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set top $::env(TOP)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# This corner's libraries alone. With both corners loaded, the fast model took the slow corner's
# minimum period.
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner].lib
foreach macro [list $tail_macro $decision_macro] {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_db $::env(VIEWS_DB)
set_thread_count $::env(THREADS)

# parasitics from the kit's extraction rules, wire capacitance scaled for this corner as in the ECO stage
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${top}_${corner}_nominal.spef
exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $wire_cap_scale $corner] PF/" $views/${top}_${corner}_nominal.spef > $views/${top}_$corner.spef
file delete $views/${top}_${corner}_nominal.spef
read_spef -corner $corner $views/${top}_$corner.spef

# timing models by mode
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc constraints/views/$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib
}

# The modes' own constraints come after the models, whose arcs their port drivers would enter.
# Each port budget is written against the register nearest this corner's mean clock arrival.
foreach mode {shift func} {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${top}_${mode}_$corner.sdc
  puts "views: $mode at $corner"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
