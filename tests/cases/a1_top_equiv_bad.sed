# Busy gate of the A1 top always open, so that trig_q takes trig_strobe alone as in A0
s/\.A(a1_free)/.A(1'b1)/
