source flow/$::env(BLOCK)/setup.tcl

set corner $::env(CORNER)
set other_corner [expr {$corner eq "fast" ? "slow" : "fast"}]
set out $::env(OUT)
set database $build/final.odb
set parasitics $build/final.spef
foreach input [list $database $parasitics {*}$::env(BLOCK_LEFS) {*}$::env(SLOW_BLOCK_LIBS) {*}$::env(FAST_BLOCK_LIBS)] {
  if {![file readable $input]} { error "hold classes: cannot read $input" }
}
set_thread_count $::env(CHECK_THREADS)
file mkdir $out

# same kit and corners as the flow's repairs
read_kit {slow fast}
read_db $database
set ::clock_tree_built 1
read_constraints func
read_spef $parasitics
set_propagated_clock [all_clocks]
puts "figure worst_hold [format %.1f [worst_slack -corner $corner -min]]"

set block [ord::get_db_block]

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc pin_base {name} {
  regsub {\[\d+\]$} [lindex [split $name /] end] {} base
  return $base
}

# hold cells on a path, each with the delay of its own arc
proc hold_steps {path} {
  set steps {}
  set previous ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {![regexp {^(.*)/[^/]+$} $pin_name -> cell_name]} { set cell_name "" }
    if {$previous ne "" && [lindex $previous 0] eq $cell_name && [regexp {^hold\d+$} $cell_name]} {
      lappend steps $cell_name [expr {$arrival - [lindex $previous 1]}]
    }
    set previous [list $cell_name $arrival]
  }
  return $steps
}

proc total {steps} {
  set sum 0.0
  foreach {cell delay} $steps { set sum [expr {$sum + $delay}] }
  format %.1f $sum
}

# start and end kinds
proc pin_kind {pin side} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} { return port }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [$inst getMaster]
  if {[$master getName] in $::hardened_blocks} { return lane }
  if {[$master isBlock]} { return macro }
  if {[string match ICG* [$master getName]]} { return gate }
  if {$side eq "end" && [$master isSequential]} {
    switch [pin_base $name] {
      SI { return scan }
      SE { return enable }
    }
  }
  if {[$master isSequential]} { return register }
  return other
}

proc path_class {start end} {
  if {$end eq "scan" && $start eq "register"} { return scan_hop }
  if {$end eq "macro"} { return macro_pins }
  if {$start eq "port" && $end in {register scan enable gate lane}} { return input_to_register }
  if {$start eq "lane" && $end eq "lane"} { return lane_to_lane }
  if {$start eq "register" && $end eq "lane"} { return register_to_lane }
  if {$start eq "lane" && $end in {register scan enable gate}} { return lane_to_register }
  if {$start in {register macro gate} && $end in {register scan enable gate}} { return register_to_register }
  return other
}

# launch clock at the startpoint's clock pin, its early arrival at the corner. An input port has no clock pin, so its
# data leaves at the reference register's arrival plus the minimum input delay, which the first point holds.
proc launch_arrival {start kind first_arrival} {
  if {$kind eq "port"} { return $first_arrival }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {![get_property $pin is_register_clock]} continue
    with_output_to_variable text { report_arrival -scene $::corner -digits 2 $pin }
    if {[regexp {\^\) r ([-0-9.]+):} $text -> early]} { return $early }
  }
  return nan
}

# leaf buffer and clock gate above a register's clock pin, for telling hops inside one branch of the tree from
# hops between branches
proc clock_branch {start} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
  if {$inst eq "NULL"} { return {- -} }
  set net ""
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin is_register_clock]} { set net [$iterm getNet] }
  }
  if {$net eq "" || $net eq "NULL"} { return {- -} }
  set leaf ""
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set buffer [$driver getInst]
    if {$leaf eq ""} { set leaf [$buffer getName] }
    if {[string match ICG* [[$buffer getMaster] getName]]} { return [list $leaf [$buffer getName]] }
    set input [$buffer findITerm A]
    if {$input eq "NULL"} { set input [$buffer findITerm CLK] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
    if {$net eq "NULL"} { break }
  }
  if {$leaf eq ""} { set leaf root }
  return [list $leaf root]
}

# cells that hold repair inserted, by the name that the repair gives them
set hold_insts {}
set port_delay_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    lappend hold_insts $inst
  } elseif {[regexp {^(input|output)\d+$} $name] && [string match HB* [[$inst getMaster] getName]]} {
    incr port_delay_cells
  }
}
puts "figure hold_cells [llength $hold_insts]"
puts "figure port_delay_cells $port_delay_cells"

# worst early path through each hold cell
set worst {}
foreach inst $hold_insts {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output [get_pins $name/Y]
  set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
  if {$path eq ""} {
    puts "hold $name $master untimed"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start start]
  set end_kind [pin_kind $end end]
  set class [path_class $start_kind $end_kind]

  set steps [hold_steps $path]
  set delay nan
  if {[dict exists $steps $name]} { set delay [format %.1f [dict get $steps $name]] }
  set on_path [expr {[llength $steps] / 2}]
  set path_delay [total $steps]
  set first [get_property [lindex [get_property $path points] 0] arrival]

  set slack [format %.1f [get_property $path slack]]
  set launch [launch_arrival $start $start_kind [format %.1f $first]]
  set capture [picoseconds [$path target_clk_arrival]]
  set crpr [picoseconds [expr {-[$path check_crpr]}]]
  set margin [picoseconds [$path margin]]
  set data nan
  if {$launch ne "nan"} { set data [format %.1f [expr {[get_property $path arrival] - $launch}]] }

  # the repair also holds the other corner, where the same cell can be the one that binds
  set other_slack nan
  set other_delay 0.0
  set other [lindex [find_timing_paths -through $output -path_delay min -corner $other_corner] 0]
  if {$other ne ""} {
    set other_slack [format %.1f [get_property $other slack]]
    set other_delay [total [hold_steps $other]]
  }

  set group "[pin_base [get_full_name $start]]>[pin_base [get_full_name $end]]"
  set branches {- - - -}
  if {$start_kind in {register gate macro lane} && $end_kind ni {port}} {
    set branches [concat [clock_branch $start] [clock_branch $end]]
  }
  puts "hold $name $master $delay $class $start_kind $end_kind $slack $launch $capture $crpr $margin $data $on_path\
    $path_delay $group [join $branches] [get_full_name $start] [get_full_name $end] $other_slack $other_delay"

  # the path that would miss most without its hold cells, for each class
  set bare [expr {$slack - $path_delay}]
  if {![dict exists $worst $class] || $bare < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $bare $output]
  }
}

# every scan hop, with or without hold cells, for the share of hops inside one clock branch that need them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm SI] eq "NULL"} continue
  set pin [get_pins -quiet [$inst getName]/SI]
  if {![llength $pin]} continue
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
  if {$path eq ""} {
    puts "hop [$inst getName] untimed"
    continue
  }
  set start [get_property $path startpoint]
  if {[pin_kind $start start] ne "register"} continue
  set steps [hold_steps $path]
  set launch [launch_arrival $start register 0]
  puts "hop [$inst getName] [format %.1f [get_property $path slack]] $launch [picoseconds [$path target_clk_arrival]]\
    [picoseconds [expr {-[$path check_crpr]}]] [expr {[llength $steps] / 2}] [total $steps] [join [clock_branch $start]]\
    [join [clock_branch $pin]]"
}

# worst path of each class, clocks expanded
dict for {class entry} $worst {
  set report $out/$class.path
  report_checks -through [lindex $entry 1] -path_delay min -corner $corner -format full_clock_expanded \
    -fields {input_pin slew} -digits 1 > $report
  puts "report $class $report"
}
puts "done"
