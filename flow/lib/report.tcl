proc report_line {file text} {
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# slack of the slow corner at each core period, with the constraints read again for each
proc report_periods {file periods parasitics} {
  foreach period $periods {
    set ::env(CORE_PERIOD_PS) $period
    read_constraints func
    if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
    report_line $file [format "period %.1f ps, %s wires: wns %.1f ps, tns %.1f ps" $period [string map {_ " "} $parasitics] \
      [worst_slack -max] [total_negative_slack -max]]
    report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
      -digits 1 >> [file rootname $file].$period.$parasitics.paths
  }
  unset ::env(CORE_PERIOD_PS)
  read_constraints func
  if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
}

proc report_utilization {file halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set halo_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set halo_area [expr {$halo_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  report_line $file [format "core %.1f um2, memories %.1f um2 (%.1f with halos), cells %d of %.1f um2" \
    $core_area $macro_area $halo_area $cells $cell_area]
  report_line $file [format "utilization of the area left by memories and halos %.1f%%" \
    [expr {100.0 * $cell_area / ($core_area - $halo_area)}]]
}

# clock arrival at a register's clock pin, midway between early and late, at one corner
proc clock_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# latency and skew of one clock at each corner, over all its registers and over those on port paths
proc report_clock_arrivals {file clock corners} {
  set ports [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_cells {}
  foreach cell $ports { dict set port_cells [get_full_name $cell] 1 }
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set all {}
    set edge {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[[[[ord::get_db_block] findInst $cell] getMaster] isBlock]} continue
      set time [clock_arrival $pin $corner $clock]
      if {$time eq ""} continue
      lappend all $time
      if {[dict exists $port_cells $cell]} { lappend edge [expr {$time - $mean}] }
    }
    report_line $file [format "%s %s: mean latency %.1f ps, registers %.1f to %.1f ps, skew %.1f ps" $clock $corner $mean \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    if {[llength $edge]} {
      report_line $file [format "%s %s: %d port registers from %+.1f to %+.1f ps of the mean" $clock $corner [llength $edge] \
        [tcl::mathfunc::min {*}$edge] [tcl::mathfunc::max {*}$edge]]
    }
  }
}

# worst slack of each kind at each corner
proc report_slacks {file label} {
  foreach corner {slow fast} {
    report_line $file [format "%s, %s corner: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# markers in a report of the router's checker
proc count_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# clock arrival at each hardened block's clock pin; its own view adds the insertion delay inside
proc report_block_arrivals {file master clock corners} {
  foreach corner $corners {
    set times {}
    foreach inst [instances_of $master] {
      lappend times [format %.1f [clock_arrival [get_pins [$inst getName]/$clock] $corner $clock]]
    }
    report_line $file "$master $clock pins, $corner: $times ps"
  }
}

# registers' clock arrivals, and the clock pins of each hardened block
proc report_arrivals {file clocks} {
  foreach clock $clocks {
    report_clock_arrivals $file $clock {slow fast}
  }
  foreach master $::hardened_blocks {
    report_block_arrivals $file $master clk_core {slow fast}
  }
}
