source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)

# placed cells and macros, without the grid
save_image -width 1600 -display_option {Nets/* false} -display_option {Layers/* false} $::env(OUT)/place.png

# macros and their keep-outs
save_image -width 1600 -display_option {Instances/* false} -display_option {Nets/* false} $::env(OUT)/place_keepouts.png
