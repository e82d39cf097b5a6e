# The placer's timer takes inputs of one gate that carry one signal as
# switching together, which shortens their early delay. Sign-off and flat
# timing take them one by one, so the views are written the same way. Left
# on, the hold arc of ci_valid came out 39 ps above flat timing at ss.
set_joint_inputs 0
