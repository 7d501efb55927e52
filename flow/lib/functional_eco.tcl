# registers and other cut cells of the layout by the name that synthesis gave them, without its cell suffix and
# without the escapes that the database keeps before brackets
proc cut_name {name} {
  string map {"\\" ""} [lindex [split $name {$}] 0]
}

# A register's tie cells can carry its name with a suffix, so a register or block wins a name that they share.
proc cut_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [cut_name [$inst getName]]
    set master [$inst getMaster]
    if {[dict exists $found $name] && !([$master isSequential] || [$master isBlock])} continue
    dict set found $name $inst
  }
  return $found
}

# A leaf of a grafted cone is a register's or block's output pin, named as synthesis named it, or an input port.
# A port's own net drives only its input buffer, so the cone is joined behind that buffer.
proc leaf_net {leaf cuts} {
  set block [ord::get_db_block]
  if {[regexp {^net:(.*)$} $leaf -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the layout for the leaf $leaf" }
    return $net
  }
  if {[regexp {^(.*)/(\w+)$} $leaf -> name pin]} {
    set name [cut_name $name]
    if {![dict exists $cuts $name]} { error "eco: no instance $name for the leaf $leaf" }
    set iterm [[dict get $cuts $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: the leaf $leaf has no net" }
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $leaf]
  if {$bterm eq "NULL"} { error "eco: no port $leaf" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

# new cells and nets of the cones, joined to the layout's leaves; returns the new instances
proc graft_cells {cells cuts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  foreach entry $cells {
    lassign $entry name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} { error "eco: could not create $name" }
    foreach {pin kind ref} $pins {
      if {$kind eq "inner"} {
        set net [$block findNet $ref]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $ref] }
      } else {
        set net [leaf_net $ref $cuts]
      }
      [$inst findITerm $pin] connect $net
    }
    lappend added $inst
  }
  return $added
}

# each changed endpoint leaves its old net for the cone's output; returns the nets that lost a load
proc move_roots {roots cuts} {
  set block [ord::get_db_block]
  set left {}
  foreach entry $roots {
    lassign $entry target name pin kind ref
    if {$target ne "pin"} { error "eco: only register pins are grafted, not $target $name" }
    set iterm [[dict get $cuts [cut_name $name]] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [expr {$kind eq "inner" ? [$block findNet $ref] : [leaf_net $ref $cuts]}]
    $iterm connect $net
    if {$old ne "NULL"} { lappend left [$old getName] }
  }
  return $left
}

# Cells that drive nothing any more after the roots moved go, back through their inputs, registers, blocks and tree
# cells aside. Returns the names of the removed instances.
proc remove_unloaded {nets keep} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $keep [$driver getName]]} continue
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { set outputs_loaded 1 }
      }
      if {[llength [[$iterm getNet] getBTerms]]} { set outputs_loaded 1 }
    }
    if {$outputs_loaded} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { lappend inputs [$input getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    lappend nets {*}$inputs
  }
  return $removed
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the centre of the registers and pins that its cone feeds, since the long wires from far
# inputs run to those sinks anyway, and is then pulled toward the new and old cells around it that lie within reach.
proc place_new_cells {added {reach 40.0} {rounds 20}} {
  set new {}
  foreach inst $added { dict set new [$inst getName] $inst }
  set reach_dbu [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]

  # sinks of each new cell, through the new cells that it drives
  set sinks {}
  set order [lreverse $added]
  for {set pass 0} {$pass < $rounds} {incr pass} {
    foreach inst $order {
      set found {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set name [[$load getInst] getName]
          if {[dict exists $new $name]} {
            if {[dict exists $sinks $name]} { lappend found {*}[dict get $sinks $name] }
          } else {
            lappend found [inst_centre [$load getInst]]
          }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          set box [$bterm getBBox]
          lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $found]} { dict set sinks [$inst getName] [lsort -unique $found] }
    }
  }

  set place {}
  foreach inst $added {
    set points [dict get $sinks [$inst getName]]
    dict set place [$inst getName] [list \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $added {
      lassign [dict get $place [$inst getName]] x0 y0
      set xs [list $x0 $x0]
      set ys [list $y0 $y0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$name eq [$inst getName]} continue
          if {[dict exists $place $name]} {
            lassign [dict get $place $name] x y
          } else {
            lassign [inst_centre $neighbour] x y
          }
          if {abs($x - $x0) + abs($y - $y0) > $reach_dbu} continue
          lappend xs $x
          lappend ys $y
        }
      }
      dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
  foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
