source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops become their scan twins before the grid is built. Both share the functional pins, so the
# old connections move over and the scan enable is added; scan data is stitched after placement.
set scan_twin [dict create]
foreach {plain scan} $scan_flops { dict set scan_twin $plain $scan }
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan replace: $replaced flops"

# Clock gates that synthesis added have their test enable tied low: the scan enable opens them too.
set opened 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set tie ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} { set tie [$driver getInst] }
  }
  if {$tie eq ""} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr opened
}
puts "scan replace: $opened clock gates opened by the scan enable"

save_stage 2_2_scan_replace
