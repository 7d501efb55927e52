# a revision reads its own constraints, which set the core period and source revision A's
proc read_round_constraints {} {
  read_sdc $::env(ECO_SDC)
  source $::env(PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE)
}

# A round's cells that revision A's database lacks. Their Liberty cells were read before their masters, and were
# therefore barred, so the bar is lifted here and the round's own list of barred cells is applied after. A start that
# an earlier round left holds them already, and then only their fill is taken.
proc read_round_cells {} {
  if {![info exists ::env(ECO_LEFS)]} return
  foreach lef $::env(ECO_LEFS) {
    set name [file rootname [file tail $lef]]
    set lib [[ord::get_db] findLib $name]
    if {$lib ne "NULL"} {
      foreach master [$lib getMasters] {
        if {[is_fill $master]} { lappend ::fill_cells [$master getName] }
      }
      continue
    }
    read_lef $lef
    foreach master [[[ord::get_db] findLib $name] getMasters] {
      set cells [get_lib_cells -quiet */[$master getName]]
      if {[llength $cells]} { unset_dont_use $cells }
      if {[is_fill $master]} { lappend ::fill_cells [$master getName] }
    }
  }
}

proc is_fill {master} {
  string match FILLER* [$master getName]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getName]
  }
  return $nets
}

# master, place, orientation and signal nets of every instance but fill
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [signal_nets $inst]]
  }
  return $cells
}

# tree buffers, inverters and clock gates, from each clock port down to the registers and memories
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $found [$inst getName]] || [$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  dict values $found
}

# the tree as names, masters and places, to compare before and after
proc clock_tree_layout {} {
  lsort [lmap inst [clock_tree_cells] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] }]
}

# the flavour is the end of the master's name: R, L or SL
proc threshold_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} { return [list $base $flavour] }
  list $master ""
}

proc endpoint_slack {name delay} {
  set paths [find_timing_paths -path_delay $delay -to $name -group_path_count 1]
  if {![llength $paths]} { return inf }
  get_property [lindex $paths 0] slack
}

# Each endpoint that still misses the hold margin gets one delay cell in front of it, the smallest of the list that
# reaches the margin, or the largest that leaves its setup slack at or above zero.
proc mend_hold {margin cells} {
  set mended 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach name [lmap path $paths { get_full_name [get_property $path endpoint] }] {
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $name -buffer_name eco_hold -net_name eco_hold]
    set kept ""
    foreach cell $cells {
      replace_cell $buffer $cell
      if {[endpoint_slack $name max] < 0} break
      set kept $cell
      if {[endpoint_slack $name min] >= $margin} break
    }
    if {$kept eq ""} {
      remove_buffers [list $buffer]
      puts "eco: $name keeps its hold slack, since a delay cell breaks its setup"
      continue
    }
    replace_cell $buffer $kept
    incr mended
  }
  return $mended
}

# resized, inserted, removed and moved cells against a snapshot
proc cell_changes {before} {
  set block [ord::get_db_block]
  set changes {resize {} insert {} remove {} move {}}
  dict for {name fields} $before {
    lassign $fields master location orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend changes remove [list $name $master]
      continue
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} { dict lappend changes resize [list $name $master $now] }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orientation} {
      dict lappend changes move [list $name $master]
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [is_fill [$inst getMaster]]} continue
    set input ""
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isInputSignal]} {
        set input [[$iterm getNet] getName]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst} { lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
        foreach bterm [[$iterm getNet] getBTerms] { lappend loads [$bterm getName] }
      }
    }
    dict lappend changes insert [list [$inst getName] [[$inst getMaster] getName] $input [lsort $loads]]
  }
  return $changes
}

# signal nets on a pin of a cell that is new, resized or moved, and those that a removed cell was on
proc touched_nets {before changes} {
  set block [ord::get_db_block]
  set nets {}
  foreach kind {resize insert move} {
    foreach entry [dict get $changes $kind] {
      foreach name [signal_nets [$block findInst [lindex $entry 0]]] { dict set nets $name 1 }
    }
  }
  foreach entry [dict get $changes remove] {
    foreach name [lindex [dict get $before [lindex $entry 0]] 3] {
      if {[$block findNet $name] ne "NULL"} { dict set nets $name 1 }
    }
  }
  lmap name [dict keys $nets] { $block findNet $name }
}

# path classes: chain (the lanes' forward and return chains, or a hop between two lanes), port, memory, lane (into or
# out of a lane at the top) and internal
proc path_class {path} {
  set block [ord::get_db_block]
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      lappend ends [expr {[string match chn_* $name] || [string match ret_* $name] ? "chain" : "port"}]
      continue
    }
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isBlock]} {
      lappend ends register
    } elseif {[info exists ::lane_master] && [$master getName] eq $::lane_master} {
      lappend ends lane
    } else {
      lappend ends memory
    }
  }
  if {"chain" in $ends || $ends eq {lane lane}} { return chain }
  foreach class {port memory lane} {
    if {$class in $ends} { return $class }
  }
  return internal
}

# class of the worst path through a pin, late paths at the slow corner or early ones at the fast corner
proc class_through {pin delay} {
  set corner [expr {$delay eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -path_delay $delay -corner $corner -through $pin -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return untimed }
  return [path_class [lindex $paths 0]]
}

# an inserted hold cell serves the early path through it, every other change the late one
proc change_class {kind entry before} {
  set block [ord::get_db_block]
  if {$kind eq "remove"} {
    foreach name [lindex [dict get $before [lindex $entry 0]] 3] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return "setup:[class_through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] max]"
        }
      }
    }
    return "setup:untimed"
  }
  set inst [$block findInst [lindex $entry 0]]
  set delay [expr {$kind eq "insert" && [string match HB* [[$inst getMaster] getName]] ? "min" : "max"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set class [class_through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $delay]
      return [expr {$delay eq "min" ? "hold" : "setup"}]:$class
    }
  }
  return "setup:untimed"
}

# one line per change: kind, the class of path it served, instance, masters; an insertion also names the net that it
# splits and the pins that it now drives
proc write_change_list {file changes before header} {
  set channel [open $file w]
  foreach line $header { puts $channel "# $line" }
  set served {}
  foreach entry [lsort -index 0 [dict get $changes resize]] {
    lassign $entry name old new
    set kind [expr {[lindex [threshold_of $old] 0] eq [lindex [threshold_of $new] 0] ? "revt" : "resize"}]
    set class [change_class resize $entry $before]
    dict incr served "$kind $class"
    puts $channel "$kind $class $name $old $new"
  }
  foreach entry [lsort -index 0 [dict get $changes insert]] {
    lassign $entry name master net loads
    set class [change_class insert $entry $before]
    dict incr served "insert $class"
    puts $channel "insert $class $name $master $net [join $loads]"
  }
  foreach entry [lsort -index 0 [dict get $changes remove]] {
    set class [change_class remove $entry $before]
    dict incr served "remove $class"
    puts $channel "remove $class [join $entry]"
  }
  foreach entry [lsort -index 0 [dict get $changes move]] {
    dict incr served "move -"
    puts $channel "move - [join $entry]"
  }
  close $channel
  return $served
}

# cells of the start that changed place or left, against the start's standard cells less taps, as sign-off counts
# placed cells
proc moved_share {before changes} {
  set moved [lsort -unique [concat \
    [lmap entry [dict get $changes move] { lindex $entry 0 }] \
    [lmap entry [dict get $changes remove] { lindex $entry 0 }]]]
  set cells 0
  dict for {name fields} $before {
    set master [[ord::get_db] findMaster [lindex $fields 0]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
  }
  list [llength $moved] $cells [expr {100.0 * [llength $moved] / $cells}]
}

# share of standard cells in the super-low threshold flavour, with memories, blocks, taps and fill left out
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[lindex [threshold_of [$master getName]] 1] eq "SL"} { incr slvt }
  }
  list $slvt $cells [expr {100.0 * $slvt / $cells}]
}

# unchanged cells of the start are locked while the changed and new ones are legalized
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts { $inst setPlacementStatus PLACED }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The router can stop on a pin that it finds no access to, on a net that was not touched. That net's wires go too,
# and the route is run again, up to a few times.
proc route_changes {report layers} {
  lassign [split $layers -] bottom top
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1} \
        message]} {
      return
    }
    set pins [regexp -all -inline {No access point for ([^ \n]+)} $message]
    if {![llength $pins]} { error $message }
    set nets {}
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm [string trimright $pin .]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    puts "eco: no access to [llength $nets] pins after attempt $attempt, their nets are routed again"
    destroy_wires $nets
  }
  error "eco: detailed routing failed after $attempt attempts"
}

# worst setup slack at the slow corner and failing endpoints of each class, with the worst path of each
proc report_path_classes {file tag label classes {window 150}} {
  set worst {}
  set failing {}
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $window]
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $class]} {
      dict set worst $class $slack
      dict set failing $class 0
      with_output_to_variable text {
        report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 \
          -to [get_property $path endpoint]
      }
      set channel [open [file rootname $file].$tag.$class.path w]
      puts $channel $text
      close $channel
    }
    if {$slack < 0} { dict incr failing $class }
  }
  foreach class $classes {
    if {[dict exists $worst $class]} {
      report_line $file [format "%s, %s paths: worst slack %.1f ps, %d failing endpoints" $label $class \
        [dict get $worst $class] [dict get $failing $class]]
    } else {
      report_line $file [format "%s, %s paths: none within %.0f ps" $label $class $window]
    }
  }
}

# only new and resized cells find places
proc legalize_changes {before} {
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked
  check_placement
}

# The end of every round: routes of every net whose pins changed or moved, fill, extraction, the change list and the
# round's limits. The level's script sets the names used here.
proc finish_round {level script slvt_limit} {
  global build summary before tree start revision classes clocks signal_layers fill_cells

  set changes [cell_changes $before]
  set touched [touched_nets $before $changes]
  destroy_wires $touched
  global_route -end_incremental
  route_changes $build/reports/eco.drc $signal_layers

  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $build/reports/eco.check.drc
  report_line $summary "nets routed again: [llength $touched]"
  report_line $summary "router violations: [count_markers $build/reports/eco.check.drc]"
  report_line $summary "antenna violations: [check_antennas -report_file $build/reports/eco.antenna]"

  write_stage final

  # timing on extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $build/final.spef
  read_spef $build/final.spef
  report_slacks $summary $revision
  report_path_classes $summary after $revision $classes
  report_arrivals $summary $clocks

  # the round's changes and its limits
  set changes [cell_changes $before]
  set served [write_change_list $build/changes.txt $changes $before [list \
    "cell changes of the $level's $revision round, written by $script" \
    "start $start/final.odb, [dict size $before] instances other than fill, $::env(THREADS) threads" \
    "kind class instance master..., where class is the path that the change served"]]
  dict for {change count} $served { report_line $summary "changes: $change $count" }
  lassign [moved_share $before $changes] moved count share
  report_line $summary [format "moved or removed: %d against %d placed cells, %.2f%%" $moved $count $share]
  lassign [slvt_share] slvt cells slvt_percent
  report_line $summary [format "SLVT: %d of %d cells, %.2f%%" $slvt $cells $slvt_percent]
  set tree_kept [expr {[clock_tree_layout] eq $tree}]
  report_line $summary "clock tree: [expr {$tree_kept ? {unchanged} : {changed}}], [llength $tree] cells"

  write_check_netlist final

  if {$share > 3.0} { error "eco: $share% of the $level's placed cells moved, more than 3%" }
  if {$slvt_percent > $slvt_limit} { error "eco: $slvt_percent% of the $level's cells are SLVT, more than $slvt_limit%" }
  if {!$tree_kept} { error "eco: the clock tree changed" }
}
