# Revision F runs revision E's top with the core clock at 900 MHz. Every constraint is revision C's, which are revision
# A's at a core period of 1111.1 ps, except the bound on the reset ports below.
source constraints/eme_top_revc.func.sdc

# asynchronous resets
# In revision E a reset port reaches only the clears of the release synchronizers in the west block, and every register
# sees the reset through a registered copy that samples a synchronizer at a clock edge. The specification's reset times
# for revision F (core edge k at most 2.22 ns after rst_core_n falls, clk_state edge k at most 3.00 ns after either
# reset falls) hold while a synchronizer is cleared, and its output has reached the registered copy, within one core
# period of the port's fall. Half a core period for the port's part leaves the other half to the clear-to-output delay,
# the wire to the registered copy and its setup. This replaces revision C's bound of two core periods, which rested on
# synchronizers at the lanes' model pins that revision E removed.
set_max_delay 555.6 -from [get_ports {rst_core_n rst_state_n}]
