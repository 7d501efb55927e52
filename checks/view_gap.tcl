set corner $::env(CORNER)
set mode $::env(GAP_MODE)
set_thread_count $::env(CHECK_THREADS)

if {$mode eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  # the top alone, each lane through its timing view, as the top's sign-off and an integrator time it
  define_corners $corner
  foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_verilog [lindex $::env(NETLISTS) 0]
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
puts "figure $corner $mode [format %.1f [worst_slack -max]]"

# worst setup and hold slack through each lane pin
set worst {}
foreach instance $::env(INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {![regexp "^$instance/(\[^/\]+)\$" $name -> port]} continue
    if {$port eq "clk_core" || [string match lane_id* $port]} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max eq ""} { set max none }
    if {$min eq ""} { set min none }
    puts "pin $mode $name [get_property $pin direction] $max $min"
    if {$max ne "none" && ($worst eq "" || $max < [lindex $worst 1])} {
      set worst [list $pin $max]
    }
  }
}

# the worst lane pin's path, clock included, for the split of the gap
if {$worst ne ""} {
  report_checks -through [lindex $worst 0] -path_delay max -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $::env(PATHS).$mode
}
puts "done"
