# the timer's preset and clear arcs off, as sign-off has them: no path from rst_n reaches a port,
# and the reset assertion figure must fail
set sta_preset_clear_arcs_enabled 0
