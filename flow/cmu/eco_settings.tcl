# Top settings of the ECO stage, read by it alone

# The ECO stage's hold margin. At 15 ps (the default, 5 over the earlier stages') the trial ECO on run 7
# asked for 2,351 hold buffers, most on scan inputs that global route had left between 10 and 15 ps, and
# its detailed route did not converge.
set eco_hold_margin 8
