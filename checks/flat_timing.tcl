source [file join [file dirname [info script]] flat_design.tcl]
puts "figure $corner copies $copies"

# drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  set unannotated unknown
}
puts "figure $corner unannotated $unannotated"

# each one with its level, cell and loads
set listing 0
foreach line [split $annotation "\n"] {
  if {[string match "Found *" $line]} {
    set listing [regexp {^Found \d+ unannotated drivers} $line]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  } else {
    set driver [get_ports -quiet $name]
    set cell port
  }
  if {$driver eq ""} {
    puts "driver $corner $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    puts "driver $corner $name unconnected"
    continue
  }
  set level $::env(TOP)
  set path [split [get_full_name $driver] /]
  if {[llength $path] > 1 && [lindex $path 0] in $::env(INSTANCES)} {
    set level [lindex $path 0]
  }
  # report_net counts loads across a lane's ports, where the net's own pins stop
  sta::redirect_string_begin
  report_net $net
  set connections [sta::redirect_string_end]
  if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
    set loads unknown
  }
  puts "driver $corner [get_full_name $driver] [get_full_name $net] $level $cell $loads"
}

puts "figure $corner instances [llength [get_cells *]]"

puts "figure $corner setup_wns [format %.1f [worst_slack -max]]"
puts "figure $corner setup_tns [format %.1f [total_negative_slack -max]]"
puts "figure $corner hold_wns [format %.1f [worst_slack -min]]"
puts "figure $corner hold_tns [format %.1f [total_negative_slack -min]]"

foreach {kind delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
    puts "path $corner $kind [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
# worst setup slack from each named group of start registers, if any are named
foreach {name pattern} $::env(FROM_GROUPS) {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    puts "from $corner $name none"
    continue
  }
  set paths [find_timing_paths -path_delay max -from $cells -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "from $corner $name untimed"
    continue
  }
  set path [lindex $paths 0]
  puts "from $corner $name [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(PATHS).setup
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(PATHS).hold
puts "done"
