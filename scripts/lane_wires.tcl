source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $tail_macro $decision_macro] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)

# nets from a lane's cells to the bank's cells, by half-perimeter length
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lengths {}
foreach net [$block getNets] {
  set from_lane 0
  set to_bank 0
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set name [[$pin getInst] getName]
    if {[string match "gen_lane*" $name]} {
      set from_lane 1
    }
    if {[string match "u_acs_bank*" $name]} {
      set to_bank 1
    }
    set box [[$pin getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  if {$from_lane && $to_bank} {
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    lappend lengths [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
}

set lengths [lsort -real $lengths]
set count [llength $lengths]
if {$count == 0} {
  puts "FAIL no net joins a lane and the bank"
  exit 1
}
set total 0.0
foreach length $lengths {
  set total [expr {$total + $length}]
}
puts [format "lane_to_bank_nets %d" $count]
puts [format "mean_um %.1f" [expr {$total / $count}]]
puts [format "median_um %.1f" [lindex $lengths [expr {$count / 2}]]]
puts [format "p90_um %.1f" [lindex $lengths [expr {int($count * 0.9)}]]]
puts [format "max_um %.1f" [lindex $lengths end]]
