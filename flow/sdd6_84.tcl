# SPEED GRADE sdd6_84
# The six-lane derivative closed at 84 MHz (specification, section Speed grade of the six-lane
# derivative): sdd6's outline, floorplan and spare plan, read from sdd6's own settings, with the
# grade's functional constraints, which set the core clock's period to 11.9 ns, and its limits.
source [file join [file dirname [info script]] sdd6.tcl]

set func_sdc constraints/sdd6_84_func.sdc
set limits_file signoff/sdd6_84.limits.toml
