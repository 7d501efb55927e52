source [file join [file dirname [info script]] flat_design.tcl]
puts "figure copies $copies"
set lanes $::env(INSTANCES)

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  set unannotated unknown
}
puts "figure unannotated $unannotated"
puts "figure period [get_property [get_clocks clk_core] period]"

# mean clock arrival at each level's registers, macros and clock gates left out
set count {}
set early_sum {}
set late_sum {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue

  set level top
  regexp {^([^/]+)/} [get_full_name $pin] -> level
  if {$level ni $lanes} {
    set level top
  }
  if {![dict exists $count $level]} {
    dict set count $level 0
    dict set early_sum $level 0.0
    dict set late_sum $level 0.0
  }
  dict incr count $level
  dict set early_sum $level [expr {[dict get $early_sum $level] + [get_property $pin arrival_min_rise]}]
  dict set late_sum $level [expr {[dict get $late_sum $level] + [get_property $pin arrival_max_rise]}]
}
dict for {level number} $count {
  puts [format "clock %s %d %.2f %.2f" $level $number [expr {[dict get $early_sum $level] / $number}] \
    [expr {[dict get $late_sum $level] / $number}]]
}

set reference [lindex [at_mean_arrival clk_core] end]
puts [format "reference %s %.2f %.2f" [get_full_name $reference] [get_property $reference arrival_min_rise] \
  [get_property $reference arrival_max_rise]]

# Path handles stop reading after about 1,000 find_timing_paths calls in one session, so the worst path through
# each pin is parsed from the text of its report_checks instead.
proc worst_path {pin} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay max -digits 3 -fields {}
  set text [sta::redirect_string_end]
  set crpr 0.0
  regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
  set points {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} break
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time name cell]} {
      lappend points [list $name $cell $time $delay]
    }
  }
  return [list $crpr $points]
}

# every pin of every copy
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk_core"} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set times [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    } else {
      set times [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]]
    }
    if {"" in $times} {
      puts "pin $lane $port $direction unconnected"
      continue
    }
    if {$direction eq "input"} {
      set value [tcl::mathfunc::max {*}$times]
    } else {
      set value [tcl::mathfunc::min {*}$times]
    }
    lassign [worst_path $pin] crpr points
    if {![llength $points] || abs($value) > 1e9} {
      puts "pin $lane $port $direction untimed"
      continue
    }

    # path split at this lane's edge, the far end being the die, the top or another lane
    set inside {}
    set far {}
    set source top
    set hold_cells {}
    foreach point $points {
      lassign $point name cell
      if {[string match $lane/* $name]} {
        lappend inside $point
      } elseif {[regexp {^([^/]+)/} $name -> other] && $other in $lanes} {
        set source $other
        lappend far $point
      } elseif {$cell in {in out}} {
        set source die
        lappend far $point
      } elseif {[string match HB* $cell]} {
        lappend hold_cells "[file dirname $name]:$cell"
      }
    }
    set start [lindex $points 0 0]
    set end [lindex $points end 0]
    if {![llength $inside]} {
      puts "pin $lane $port $direction bypass $start $end"
      continue
    }

    # top delay between the lane pin and the far end
    if {$direction eq "input"} {
      set near [lindex $inside 0 2]
      if {$source eq "die"} {
        set edge [expr {[lindex $far 0 2] - [lindex $far 0 3]}]
      } elseif {$source eq "top"} {
        set edge [lindex $points 0 2]
      } else {
        set edge [lindex $far end 2]
      }
      set top_delay [expr {$near - $edge}]
    } else {
      set near [lindex $inside end 2]
      if {$source eq "top"} {
        set edge [lindex $points end 2]
      } else {
        set edge [lindex $far 0 2]
      }
      set top_delay [expr {$edge - $near}]
    }

    set slack [get_property $pin slack_max]
    puts [format "pin %s %s %s %.2f %.2f %.2f %.2f %s %s %s %s" $lane $port $direction $value $top_delay $crpr $slack \
      $source $start $end [join [lsort -unique $hold_cells] ,]]
  }
}
puts "done"
