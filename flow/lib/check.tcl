source flow/$::env(BLOCK)/setup.tcl

read_kit
read_db $build/$::env(STAGE).odb
read_constraints $::env(MODE)

set faults [check_constrained]
if {$::env(MODE) eq "func"} {
  incr faults [check_macros {R0 MY}]
  incr faults [check_supplies [expr {$::env(STAGE) ne "floorplan"}]]
}
if {$faults} {
  error "check: $faults faults in $::block $::env(STAGE), mode $::env(MODE)"
}
puts "check: $::block $::env(STAGE) mode $::env(MODE) passes"
