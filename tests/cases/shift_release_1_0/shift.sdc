# Bogor-MDS scan shift mode of release 1.0

set mode shift
set clk_period 10000

# Hold scan_enable and test_mode high while the tester shifts the chains
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
