# Revision C runs the core clock at 900 MHz on revision A's layout. Every other constraint is revision A's, which
# takes the period from CORE_PERIOD_PS.
set ::env(CORE_PERIOD_PS) 1111.1
source constraints/eme_lane.func.sdc
