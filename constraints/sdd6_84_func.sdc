# SPEED GRADE sdd6_84: FUNCTIONAL MODE
# The grade closes the core clock at 11.9 ns (84 MHz; specification, section Speed grade of the
# six-lane derivative). Only the period is the grade's own: every other line, exception and reason
# is the shared functional mode's, and the bounds derived from the period (half a period on the
# reset input, one period on the crossings) follow it there.
set core_clk_period 11.9
source [file join [file dirname [info script]] sdd_func.sdc]
