# revision A1: old owner into the early-clear port
# The spare multiplexers of the fix pass the group owner multiplexer's output to
# the work vector's force multiplexers only during a GROUP_CONFIG write, which
# is valid in phase 1 alone, where the owner index is cfg_group. Paths from the
# indexes of phases 0 and 2 (the first lane's group and the second lane's group)
# through the force multiplexers' early-tenant inputs are therefore false.
# The proof of the phase is the make target a1-phase-proof. The names of the
# force multiplexers are those of the base's routed slice, which is frozen.
set_false_path -from [get_cells {u_update_port.lane_param* u_update_port.first* u_group_picker.second_group_q*}] \
  -through [get_pins {_41888_/B1 _41889_/B2 _41895_/B2 remap3737/B2 _41901_/B2 remap3748/A2 _41906_/B2 _41904_/B2}]
