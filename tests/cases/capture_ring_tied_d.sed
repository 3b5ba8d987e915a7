# Capture netlist with one ring_clk flop's D tied low
# Tie the functional input of bit 0 of the ring's own configuration copy low.
# The flop still shifts through SI, and only a capture that pulses ring_clk
# shows that it takes 0 whatever the ring computes.
/\\u_register_ring\.ring_config\[0\]\$_SDFFE_PP1P_ /,/;$/ s/\.D([^)]*)/.D(1'b0)/
