# Bogor-MDS scan shift exceptions

# Hold rst_n high while the tester shifts the chains
# The tester keeps the core reset released in shift. With test_mode high the
# reset bypass carries rst_n straight to the ready outputs, whose 5 ns shift
# budget no 1.111 ns reset bound can hold.
set_case_analysis 1 [get_ports rst_n]
