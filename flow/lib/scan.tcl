proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# replace each plain flop by its scan twin, same drive, same threshold, same place
proc swap_scan_flops {plain scan enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string first $plain $master] != 0} continue
    # synchronizer stages stay plain: a scan path out of a first stage breaks the synchronizer's structure
    if {[string match "*_sync.*" [$inst getName]]} continue
    set twin [$db findMaster [string replace $master 0 [string length $plain]-1 $scan]]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    if {$status ne "NONE"} {
      $inst setOrient $orientation
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
  return $count
}

# register of another clock that drives this one's data pin straight, as at a synchronizer's first stage
proc first_sync_stages {domains} {
  set first {}
  dict for {clock names} $domains {
    foreach name $names {
      set net [[[ord::get_db_block] findInst $name] findITerm D]
      set net [$net getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        dict for {other others} $domains {
          if {$other ne $clock && $driver in $others} { dict set first $name 1 }
        }
      }
    }
  }
  return $first
}

# scan flops of each clock, as names
proc scan_domains {scan} {
  set domains {}
  foreach clock [all_clocks] {
    set names {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[string first $scan [[$inst getMaster] getName]] == 0} {
        lappend names [$inst getName]
      }
    }
    dict set domains [get_name $clock] $names
  }
  return $domains
}

# Flops are taken gate by gate, so that a scan hop leaves its clock gate's branch only where one group ends. Hops
# between branches had to cover 17 ps of clock skew and took nearly all the hold buffers. Groups follow each other
# along the longer side of the spread, each is walked in slices across it, and the sequence is cut into equal chains.
proc order_chains {names count {slice 20.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key [list $name $x $y]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$wide ? 2 : 1}]
  set along [expr {$wide ? 1 : 2}]

  # groups by the middle of their spread along the strip
  set placed {}
  dict for {key points} $groups {
    set values [lmap point $points { lindex $point $along }]
    lappend placed [list $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]]
  }

  set sequence {}
  set step [expr {round($slice * $dbu)}]
  foreach entry [lsort -integer -index 1 $placed] {
    set points [lsort -integer -index $along [dict get $groups [lindex $entry 0]]]
    set slices {}
    foreach point $points {
      dict lappend slices [expr {[lindex $point $along] / $step}] $point
    }
    set turn 0
    foreach index [lsort -integer [dict keys $slices]] {
      set order [expr {$turn ? "-decreasing" : "-increasing"}]
      foreach point [lsort -integer $order -index $across [dict get $slices $index]] {
        lappend sequence [lindex $point 0]
      }
      set turn [expr {!$turn}]
    }
  }

  set chains {}
  set total [llength $sequence]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

# drop a port's tie cell and hand the port its new net
proc rewire_output_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  $bterm connect $net
}

proc scan_port_numbers {} {
  set numbers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} { lappend numbers $number }
  }
  lsort -integer $numbers
}

# chains: a dict of clock to chain numbers; ports are scan_in[n] and scan_out[n]
proc stitch_scan_chains {scan chains {limit 1500}} {
  set block [ord::get_db_block]
  set domains [scan_domains $scan]
  set first [first_sync_stages $domains]
  dict for {clock numbers} $chains {
    if {![dict exists $domains $clock]} { error "scan: no clock $clock" }
    set orders [order_chains [dict get $domains $clock] [llength $numbers]]
    foreach number $numbers order $orders {
      # a chain must not end on a synchronizer's first stage
      for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [dict exists $first [lindex $order $last]]} {incr last -1} {}
      if {$last < 0} { error "scan: chain $number holds synchronizer stages only" }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net "scan_in\[$number\]"]
      foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "${name}_scan"]
        }
        set previous [$output getNet]
      }
      rewire_output_port "scan_out\[$number\]" $previous
      puts "scan: chain $number on $clock, [llength $order] flops"
      if {[llength $order] > $limit} { puts "scan: chain $number is longer than $limit flops" }
    }
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string first $scan [[$inst getMaster] getName]] == 0 && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr left
    }
  }
  if {$left} { error "scan: $left scan flops are in no chain" }
}
