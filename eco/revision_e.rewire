# Revision E reads each reset through its registered copy: every pin outside the reset control that revision D gives a
# function of the release synchronizers' outputs moves to the registered reset that holds the same function.
u_reset.core_rst_n = u_reset.u_core_sync.q
u_reset.core_any_rst_n = u_reset.u_core_sync.q u_reset.u_core_state_sync.q
u_reset.state_rst_n = u_reset.u_state_sync.q
u_reset.state_any_rst_n = u_reset.u_state_sync.q u_reset.u_state_core_sync.q
