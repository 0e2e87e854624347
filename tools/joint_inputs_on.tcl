# Inputs of a gate that carry one signal are timed as switching together, the layout tool's
# default, set here so that a session names it. Used only to compare full timing with the term
# on and off (run r25).
set_joint_inputs 1
