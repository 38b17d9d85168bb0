# Gates with inputs that carry one signal are timed one input at a time, as the sign-off timer times them.
# laypnr's default times such inputs as switching together, which hastened one early arc on the revision's
# evt_ready path by 8.4 ps and made the model's hold at SS 4.4 ps worse than the flat block's.
set_joint_inputs 0
