# Revision E keeps revision A's top at the core clock of 770 MHz. Every constraint is revision A's except the bound on
# the reset ports below.
source constraints/eme_top.func.sdc

# asynchronous resets
# In revision E a reset port reaches only the clears of the release synchronizers in the west block, and every register
# sees the reset through a registered copy that samples a synchronizer at a clock edge. The specification (Interface
# specification, section Resets in revision E) takes a reset at edge k, the first or the second rising edge of the
# domain's clock after the port falls. That holds while a synchronizer is cleared, and its output has reached the
# registered copy, within one core period of the port's fall. Half a core period for the port's part leaves the other
# half to the clear-to-output delay, the wire to the registered copy and its setup. This replaces revision A's bound of
# two core periods, which rested on synchronizers at the lanes' model pins that revision E removed, and which let edge k
# fall on the third edge.
set_max_delay 649.4 -from [get_ports {rst_core_n rst_state_n}]
