# clock pins of hardened cells (memories, partitions), taken off their nets before the tree is built
proc detach_clock_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
      lappend detached [list $iterm $net]
    }
  }
  foreach pair $detached { [lindex $pair 0] disconnect }
  return $detached
}

# tree buffers that drive registers, with their places
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getMaster]
      if {![$load isBlock] && [$load isSequential]} {
        lappend leaves [list $inst {*}[$inst getLocation]]
        break
      }
    }
  }
  return $leaves
}

# leaf buffers that the tree built below a net, through tree buffers alone, so never behind a clock gate
proc leaves_below {net leaves} {
  set wanted {}
  foreach leaf $leaves { dict set wanted [[lindex $leaf 0] getName] 1 }
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $wanted [$inst getName]]} { dict set found [$inst getName] 1 }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[[$output getNet] getSigType] eq "CLOCK" && [[$inst getMaster] getType] eq "CORE"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [lmap leaf $leaves { expr {[dict exists $found [[lindex $leaf 0] getName]] ? $leaf : [continue]} }]
}

# Each hardened cell gets a buffer of its own beside the leaf buffer nearest to its clock pins, on that leaf's input
# net. A memory's clock pins load a leaf like fifty registers and made its registers 30 ps late. The leaf must come
# from the net that the pins were detached from, since the nearest leaf of all can sit behind a clock gate.
proc hang_on_tree {detached master} {
  set block [ord::get_db_block]
  set leaves [clock_leaves]
  if {![llength $leaves]} { error "clock: no leaf of the tree drives a register" }
  set pins {}
  set sources {}
  foreach pair $detached {
    lassign $pair iterm source
    dict lappend pins [$iterm getInst] $iterm
    dict set sources [$iterm getInst] $source
  }
  set index 0
  dict for {inst iterms} $pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set allowed [leaves_below [dict get $sources $inst] $leaves]
    if {![llength $allowed]} { error "clock: no leaf below [[dict get $sources $inst] getName] for [$inst getName]" }
    set best ""
    set best_distance inf
    foreach leaf $allowed {
      lassign $leaf buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set name clkbuf_hard_${index}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s, beside %s, %.1f um from its pins" [$inst getName] $name [$best getName] [microns $best_distance]]
    incr index
  }
}

