# Inputs of a gate that carry one signal are timed one by one in the sessions that write the
# timing model and in those that check it, as the sign-off timer times them. With the layout
# tool's default the model writer adds a term for their switching together that full timing
# does not take at the outputs (34.6 ps on the fall arc of hrdata[8] in sdd6's build of run
# r22), while full timing takes one on some inputs' hold paths that the model then lacks.
set_joint_inputs 0
