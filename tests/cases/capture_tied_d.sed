# Capture netlist with one flop's D tied low
# Tie the functional input of bit 0 of verify lane 0's replay index register
# low. The flop still shifts through SI, but captures 0 whatever its logic
# computes.
/\\u_verify_lane_0\.replay_lq_index\[0\]\$_DFF_P_ /,/;$/ s/\.D([^)]*)/.D(1'b0)/
