# ----------------------------------------------------------------------------
# model_hook.tcl  Router settings for the subsystem's timing model
# ----------------------------------------------------------------------------
# Sourced by flow/handoff_liberty.tcl before the model is written.
#
# laypnr's timer reads the inputs of a gate that carry one signal as
# switching together, which shortens the gate's early delay. OpenSTA, the
# timer of the hand-off checks and of sign-off, times those inputs one by
# one. In top 34 this put the hold arc of apb_penable against apb_pclk
# 22.4 ps apart at slow: through sg13g2_a22oi_1 _05730_ (B2 falling, 0.173 ns
# slew, 0.0034 pF), laypnr read 0.0971 ns, with "Inputs that switch
# together: delay -0.0349", against OpenSTA's 0.1302 ns. The model is
# therefore written with such inputs timed one by one.
set_joint_inputs 0
