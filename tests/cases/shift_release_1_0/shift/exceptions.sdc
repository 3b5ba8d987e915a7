# Bogor-MDS scan shift exceptions of release 1.0

# Hold rst_n high while the tester shifts the chains
# With test_mode high the reset bypass carries rst_n straight to the ready
# outputs, whose 5 ns shift budget no 1.111 ns reset bound can hold, and the
# flops load SI whatever the reset does.
set_case_analysis 1 [get_ports rst_n]

# Skip hold from the ring into the functional inputs of its clk handshake
# In shift scan_enable is high, so the configuration copy and the request
# synchronizer load SI and never D. Their scan inputs keep their hold checks.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_register_ring.core_config*/D u_register_ring.u_request_sync.first_stage*/D}]
