# The capturing register and the cells on the worst path of each endpoint under the aim take the super-low threshold,
# one at a time, where that raises the endpoint's slack; a swap keeps the cell's footprint and place, so no wire
# changes. Cells that may not be touched, blocks and macros are passed over. Returns the swapped cells.
proc swap_paths_to_slvt {aim {rounds 3}} {
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $aim]
    set before [llength $swapped]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      # the capturing register first, whose setup time a faster flavour shortens, then each driver along the path
      set pins [lmap point [get_property $path points] { get_property $point pin }]
      set ends [get_property $path endpoint]
      if {[llength [get_pins -quiet [get_full_name $ends]]]} { set pins [linsert $pins 0 $ends] }
      foreach pin $pins {
        if {$pin ne $ends && [get_property $pin direction] ne "output"} continue
        set cells [get_cells -quiet -of_objects $pin]
        if {![llength $cells]} continue
        set inst [$block findInst [get_full_name $cells]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        lassign [threshold_of [[$inst getMaster] getName]] base flavour
        if {$flavour eq "" || $flavour eq "SL"} continue
        set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {![llength $faster]} continue
        set old [[$inst getMaster] getName]
        replace_cell $cells [get_name [lindex $faster 0]]
        set now [endpoint_slack $endpoint max]
        if {$now > $slack} {
          set slack $now
          lappend swapped [$inst getName]
        } else {
          replace_cell $cells $old
        }
        if {$slack >= $aim} break
      }
    }
    if {[llength $swapped] == $before} break
  }
  return $swapped
}

# A cell that only takes another threshold keeps its footprint and pin shapes, so its wires stay as routed. Revision
# F's round routes again only the nets of new, resized and moved cells, in place of the shared procedure's rule, which
# also routes again the nets of every threshold swap: at 746 swaps those new routes read the strip's long scan wires up
# to 12 ps slower on the sign-off's extraction than the wires that they replaced.
proc touched_nets {before changes} {
  set block [ord::get_db_block]
  set nets {}
  foreach entry [dict get $changes resize] {
    lassign $entry name old new
    if {[lindex [threshold_of $old] 0] eq [lindex [threshold_of $new] 0]} continue
    foreach net [signal_nets [$block findInst $name]] { dict set nets $net 1 }
  }
  foreach kind {insert move} {
    foreach entry [dict get $changes $kind] {
      foreach net [signal_nets [$block findInst [lindex $entry 0]]] { dict set nets $net 1 }
    }
  }
  foreach entry [dict get $changes remove] {
    foreach net [lindex [dict get $before [lindex $entry 0]] 3] {
      if {[$block findNet $net] ne "NULL"} { dict set nets $net 1 }
    }
  }
  lmap net [dict keys $nets] { $block findNet $net }
}
