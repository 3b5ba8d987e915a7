# Bogor-MDS sign-off, ECO 2 (five faults of release 1.2) on ECO 1

include = ["signoff/bogor_mds.limits.toml", "signoff/bogor_mds_eco2_frozen.toml"]
design = "eco/design_eco2.json"

[files]
# The patched synthesis under the release's register names (eco/synth_names.py)
synth = "build/eco2/1_synth_named.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/final.gds"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift/exceptions.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Macros, from scripts/macro_views.tcl
[[macro]]
name = "fakeram7_256x32"
lef = "build/views/fakeram7_256x32.lef"
lib = { typical = "build/views/fakeram7_256x32.lib" }
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/views/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it while the clocks run"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "trst_n clears the TAP's own flops asynchronously, so that the first tck edge after its release is obeyed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset enters its clock domain through its own two-flop reset synchronizer"

# Scan outputs
[[crossing]]
scheme = "other"
from = ["u_register_ring.*", "u_ring_reset.second_stage"]
to = ["scan_out"]
reason = "a chain that ends on ring_clk flops (the ring's own or the last stage of its reset synchronizer) drives scan_out from ring_clk, and the tester reads scan_out only in shift, where clk and ring_clk run in phase"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request", "u_register_ring.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.ring_config", "u_register_ring.capture_operation", "u_register_ring.snapshot"]
reason = "the ring holds its configuration and operation steady from the rise of request until it sees acknowledge low, and through a ring reset until it raises the request of its own update, and clk holds the counter copy steady while acknowledge is high, also in a core reset"

# BIST start and result
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request", "u_mbist.done"]
reason = "the start request level from tck and the done level from clk each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail", "u_mbist.first_address"]
reason = "the BIST result is steady while done is high, and the TAP captures it only after done has passed its synchronizer"

# Scan stitched after global placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage rewires scan_in and scan_out and swaps in scan flops after global placement"

[[allow]]
what = "unread_input"
names = ["dispatch_load_*_pc[0]", "dispatch_load_*_pc[1]", "train_pc[0]", "train_pc[1]"]
reason = "instructions are four-byte aligned, so the predictor hash and tag never read PC bits 1 and 0"

# The scan stitch stage names its lockup latches scan_lockup_*
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stage places where a chain changes clock"

# Workload power and bump feed points. The points on the M9 straps under the
# VDD and VSS bumps are written by flow/pdn.tcl (power_sources.toml in the run
# folder) for the 165.888 x 103.680 um die, and are copied again when the die
# changes.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
    ["M9", 18.160, 16.840],
    ["M9", 18.160, 26.840],
    ["M9", 18.160, 36.840],
    ["M9", 12.160, 16.840],
    ["M9", 12.160, 26.840],
    ["M9", 12.160, 36.840],
    ["M9", 6.160, 16.840],
    ["M9", 6.160, 26.840],
    ["M9", 6.160, 36.840],
    ["M9", 66.160, 66.840],
    ["M9", 66.160, 76.840],
    ["M9", 66.160, 86.840],
    ["M9", 60.160, 66.840],
    ["M9", 60.160, 76.840],
    ["M9", 60.160, 86.840],
    ["M9", 54.160, 66.840],
    ["M9", 54.160, 76.840],
    ["M9", 54.160, 86.840],
    ["M9", 48.160, 66.840],
    ["M9", 48.160, 76.840],
    ["M9", 48.160, 86.840],
    ["M9", 120.160, 16.840],
    ["M9", 120.160, 26.840],
    ["M9", 120.160, 36.840],
    ["M9", 114.160, 16.840],
    ["M9", 114.160, 26.840],
    ["M9", 114.160, 36.840],
    ["M9", 108.160, 16.840],
    ["M9", 108.160, 26.840],
    ["M9", 108.160, 36.840],
    ["M9", 102.160, 16.840],
    ["M9", 102.160, 26.840],
    ["M9", 102.160, 36.840],
    ["M9", 96.160, 16.840],
    ["M9", 96.160, 26.840],
    ["M9", 96.160, 36.840],
    ["M9", 162.160, 66.840],
    ["M9", 162.160, 76.840],
    ["M9", 162.160, 86.840],
    ["M9", 156.160, 66.840],
    ["M9", 156.160, 76.840],
    ["M9", 156.160, 86.840],
    ["M9", 150.160, 66.840],
    ["M9", 150.160, 76.840],
    ["M9", 150.160, 86.840],
]
sources.VSS = [
    ["M9", 15.160, 66.840],
    ["M9", 15.160, 76.840],
    ["M9", 15.160, 86.840],
    ["M9", 9.160, 66.840],
    ["M9", 9.160, 76.840],
    ["M9", 9.160, 86.840],
    ["M9", 3.160, 66.840],
    ["M9", 3.160, 76.840],
    ["M9", 3.160, 86.840],
    ["M9", 69.160, 16.840],
    ["M9", 69.160, 26.840],
    ["M9", 69.160, 36.840],
    ["M9", 63.160, 16.840],
    ["M9", 63.160, 26.840],
    ["M9", 63.160, 36.840],
    ["M9", 57.160, 16.840],
    ["M9", 57.160, 26.840],
    ["M9", 57.160, 36.840],
    ["M9", 51.160, 16.840],
    ["M9", 51.160, 26.840],
    ["M9", 51.160, 36.840],
    ["M9", 117.160, 66.840],
    ["M9", 117.160, 76.840],
    ["M9", 117.160, 86.840],
    ["M9", 111.160, 66.840],
    ["M9", 111.160, 76.840],
    ["M9", 111.160, 86.840],
    ["M9", 105.160, 66.840],
    ["M9", 105.160, 76.840],
    ["M9", 105.160, 86.840],
    ["M9", 99.160, 66.840],
    ["M9", 99.160, 76.840],
    ["M9", 99.160, 86.840],
    ["M9", 159.160, 16.840],
    ["M9", 159.160, 26.840],
    ["M9", 159.160, 36.840],
    ["M9", 153.160, 16.840],
    ["M9", 153.160, 26.840],
    ["M9", 153.160, 36.840],
    ["M9", 147.160, 16.840],
    ["M9", 147.160, 26.840],
    ["M9", 147.160, 36.840],
]

# ECO 2 starts from ECO 1's final database as make builds it. Its [frozen]
# table is signoff/bogor_mds_eco2_frozen.toml, written by make eco2_frozen.

# Goals of the ECO against ECO 1 (sign-off run s15)
[[goal]]
figure = "cells_moved"
max = 0

# Twice the patch's synthesized estimate: eco/cone_patch.py copies 3,134
# cells into ECO 1's synthesized netlist (build/eco2/estimate.txt)
[[goal]]
figure = "cells_added"
max = 6268

# The patch's own removals: 1,363 swept gates, 14 registers and 12 scan
# chain buffers (signoff/bogor_mds_eco2_frozen.toml)
[[goal]]
figure = "cells_removed"
max = 1389

# ECO 1 reads 242.1 ps of clk arrival at SS and 143.5 ps at FF, and 31.2 ps
# of port register skew; the ECO may move each by 5 ps at most
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2371
max = 0.2471

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1385
max = 0.1485

[[goal]]
figure = "port_skew_ns"
max = 0.0362
