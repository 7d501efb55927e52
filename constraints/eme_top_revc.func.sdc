# Revision C runs the core clock at 900 MHz on revision A's layout. Every other constraint is revision A's, which
# takes the period from CORE_PERIOD_PS, except the two bounds below, which revision A states in its own period.
set ::env(CORE_PERIOD_PS) 1111.1
source constraints/eme_top.func.sdc

# clock crossings
# The Gray pointers and the FIFO words they release are held to one core period of revision C, which keeps a
# pointer's bits within one period of either clock. These replace revision A's bounds of 1298.7 ps.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_state] -to [get_clocks clk_core]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_state]

# asynchronous resets
# The release keeps its bound of two core periods, now 2222.2 ps, for the reason given in revision A's constraints.
set_max_delay 2222.2 -from [get_ports {rst_core_n rst_state_n}]
