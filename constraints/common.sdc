# Bogor-MDS constraints for every mode

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
# The flow gives ring_clk nine core periods in place of 10 ns. OpenSTA times no
# path between two clocks without a common period, and the flow's hold repair
# must see the ring-to-core paths that shift times edge on edge.
set ring_period [expr {$mode eq "flow" ? 9 * $clk_period : 10000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the macros, whose views are typical only
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Add the same 10% to the macros' setup and hold checks
# OpenSTA applies the late factor to setup checks and the early factor to
# hold checks, so both are above 1.
set_timing_derate -late 1.10 -cell_check $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring_clk [at_mean_arrival ring_clk]
set at_tck [at_mean_arrival tck]

# Set the functional budgets, which shift replaces with half its 10 ns clk period
foreach {name ps} {dispatch 444 commit 389 store 500 cancel 722 verify 500 train 500 grant 722 result 556} {
    set port_budget($name) [expr {$mode eq "shift" ? $clk_period / 2.0 : $ps}]
}

# Dispatch and commit, north edge
set dispatch_inputs [get_ports {dispatch_load_* dispatch_store_*}]
set_input_delay {*}$at_clk -max $port_budget(dispatch) $dispatch_inputs
set_input_delay {*}$at_clk -min 0 $dispatch_inputs
set_input_delay {*}$at_clk -max $port_budget(commit) [get_ports commit_*]
set_input_delay {*}$at_clk -min 0 [get_ports commit_*]
set dispatch_outputs [get_ports {dispatch_ready dispatch_status_*}]
set_output_delay {*}$at_clk -max $port_budget(result) $dispatch_outputs
set_output_delay {*}$at_clk -min 0 $dispatch_outputs

# Store pipes, west edge
set store_inputs [get_ports {store_0_* store_1_*}]
set_input_delay {*}$at_clk -max $port_budget(store) $store_inputs
set_input_delay {*}$at_clk -min 0 $store_inputs
set_output_delay {*}$at_clk -max $port_budget(result) [get_ports store_ready*]
set_output_delay {*}$at_clk -min 0 [get_ports store_ready*]

# Load pipe, east edge
set_output_delay {*}$at_clk -max $port_budget(grant) [get_ports grant_*]
set_output_delay {*}$at_clk -min 0 [get_ports grant_*]
set_input_delay {*}$at_clk -max $port_budget(cancel) [get_ports cancel_*]
set_input_delay {*}$at_clk -min 0 [get_ports cancel_*]
set_input_delay {*}$at_clk -max $port_budget(verify) [get_ports verify_*]
set_input_delay {*}$at_clk -min 0 [get_ports verify_*]
set lane_outputs [get_ports {forward_* replay_*}]
set_output_delay {*}$at_clk -max $port_budget(result) $lane_outputs
set_output_delay {*}$at_clk -min 0 $lane_outputs

# Load-queue training, east edge
set train_inputs [get_ports {train_valid train_pc* train_distance*}]
set_input_delay {*}$at_clk -max $port_budget(train) $train_inputs
set_input_delay {*}$at_clk -min 0 $train_inputs
set_output_delay {*}$at_clk -max $port_budget(result) [get_ports train_ready]
set_output_delay {*}$at_clk -min 0 [get_ports train_ready]

# Register ring, south edge
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$at_ring_clk -max 5000 $ring_inputs
set_input_delay {*}$at_ring_clk -min 0 $ring_inputs
set_output_delay {*}$at_ring_clk -max 5000 [get_ports {ring_out ring_busy}]
set_output_delay {*}$at_ring_clk -min 0 [get_ports {ring_out ring_busy}]

# Scan, south edge
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$at_clk -max $scan_budget [get_ports {scan_in* scan_enable}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in* scan_enable}]
set_output_delay {*}$at_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# TAP, south edge
set_input_delay {*}$at_tck -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 16000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# Bound the resets to one core period and skip hold. They are asynchronous to
# every clock and pass reset synchronizers, or the bypass when test_mode is high.
# trst_n also clears the TAP's flops directly, and this bound holds their
# recovery, because a delay against tck would add its 20 ns budget to the bound
# into clk.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# Bound the BIST start toggle and the BIST done and status crossings to one core
# period and skip hold. tck is asynchronous to clk, each toggle or level passes a
# two-flop synchronizer, and the status is captured only while done holds it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound the ring handshake crossings to one core period and skip hold, except in
# shift, where the tester runs clk and ring_clk in phase and they are timed
# together. ring_clk is otherwise asynchronous to clk, request and acknowledge
# pass two-flop synchronizers, and the configuration and counter copies are
# held steady while they cross. The flow keeps hold between the two clocks,
# so that its hold repair sees the paths that shift times.
if {$mode ne "shift"} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
}
if {$mode ni {shift flow}} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
