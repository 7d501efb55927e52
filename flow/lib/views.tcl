source flow/$::env(BLOCK)/setup.tcl

# routed database, parasitics and views folder of the block, unless named
set database $build/final.odb
set parasitics $build/final.spef
set views $build/views
if {[info exists ::env(DATABASE)]} { set database $::env(DATABASE) }
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }
if {[info exists ::env(VIEWS)]} { set views $::env(VIEWS) }

# a timing model is timed in the functional mode
if {[info exists ::env(CORNER)]} {
  set mode func
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  error "views of $block: set CORNER for a timing model or MODE for constraints"
}
set constraints constraints/$block.$mode.sdc
if {[info exists ::env(CONSTRAINTS)]} { set constraints $::env(CONSTRAINTS) }

foreach input [list $database $parasitics $constraints] {
  if {![file exists $input]} { error "views of $block: $input does not exist" }
}
file mkdir $views

# timing model, abstract and netlist
# Each session loads one corner, because with several loaded every model takes the slow corner's delays.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  read_kit $corner
  read_db $database
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The parent gives the port drivers, and a model counts the driver into every arc, so set_driving_cell is
  # passed over while the constraints are read, in the files that they source too.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $constraints
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  source $::env(PLATFORM)/setRC.tcl
  read_spef $parasitics

  write_timing_model -corner $corner -library_name ${block}_$corner $views/$block.$corner.lib

  # abstract and netlist, once
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef

    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
      if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
        lappend physical $master
      }
    }
    write_verilog -remove_cells $physical $views/$block.v
  }

} else {
  # The port budgets count from the clock tree's mean arrival, so a mode's constraints are read on the routed
  # database with its parasitics and written out plain, each reference pin resolved.
  read_kit
  read_db $database
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(PLATFORM)/setRC.tcl
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $constraints

  write_sdc -no_timestamp $views/$block.$mode.sdc
}
