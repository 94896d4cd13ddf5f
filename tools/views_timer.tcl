# timer setting of the model sessions, sourced by flow/views.tcl

# Sign-off times the inputs of a gate that carry one signal one at a time, and so must the model. The
# tool's default times them as switching together, which gave a few setup and hold arcs up to 22 ps
# more than the block's own timing.
set_joint_inputs 0
