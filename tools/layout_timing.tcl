# Layout tool timer settings

# Time the inputs of a gate one at a time
# The tool's default has inputs that carry one signal switch together, which the sign-off's timer
# does not do.
set_joint_inputs 0
