# SIX-LANE DERIVATIVE
# Figures of the sdd6 layout that differ from those of sdd, read after flow/settings.tcl.
