set corner $::env(CORNER)
set_thread_count $::env(CHECK_THREADS)
define_corners $corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

# both levels linked, so that every path across a lane's edge is timed in one piece
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

read_spef $::env(TOP_SPEF)
set copies 0
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
  incr copies
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
# the top's constraints see a lane as a timing view, so the lanes' own derate of their typical-only memories is set here
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}
set_propagated_clock [all_clocks]
