# Timing model settings

# Time the inputs of a gate that share one net one at a time, as OpenSTA and
# sign-off do. laypnr times them as switching together by default, which
# makes the falling edge into an AO32 with A2 and A3 tied up to 15 ps faster
# at SS, and the model's hold arcs then differ from the block's sign-off.
set_joint_inputs 0
