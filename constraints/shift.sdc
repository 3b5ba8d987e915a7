# Bogor-MDS scan shift mode

set mode shift
set clk_period 10000

# Hold test_mode high and leave scan_enable free
# Its own paths to the scan flops and the clock gates are timed here, from
# 4 ns after the clk edge, and so are the functional paths that it selects.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
