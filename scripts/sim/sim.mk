# Bogor-MDS simulation checks

NETLIST_ODB ?= build/flow/bogor_mds/final.odb
SCANDEF := build/handoff/bogor_mds.scandef
SCAN_LISTING := build/handoff/bogor_mds_scan_chains.txt
SCAN_DEFINITION ?= $(SCANDEF)
SIM_ENV = NETLIST_ODB=$(NETLIST_ODB) SCAN_DEFINITION=$(SCAN_DEFINITION)
CAPTURE_REFERENCE ?= $(dir $(NETLIST_ODB))1_synth.v

.PHONY: scan_definition scan_shift_sim scan_shift_cases capture_sim capture_cases bist_netlist_sim reset_sim

# Trace the scan chains of the database into a SCANDEF and a listing
scan_definition:
	SCAN_SOURCE=$(NETLIST_ODB) SCANDEF_OUT=$(SCANDEF) SCAN_LISTING_OUT=$(SCAN_LISTING) \
	    openroad -no_init -exit scripts/handoff/scan_definition.tcl

# Shift every scan chain of the netlist, in the order of the SCANDEF
scan_shift_sim: views scan_definition
	$(SIM_ENV) bash scripts/sim/scan_shift.sh

# Load every chain, capture with two clk pulses or one ring_clk pulse, and
# unload, against the synthesized netlist
capture_sim: views scan_definition
	$(SIM_ENV) CAPTURE_REFERENCE=$(CAPTURE_REFERENCE) bash scripts/sim/capture_sim.sh

# Run the scan checks on the bad inputs of tests/cases, each of which must fail
scan_shift_cases: views scan_definition
	NETLIST_ODB=$(NETLIST_ODB) SCAN_DEFINITION=$(SCANDEF) bash scripts/sim/scan_cases.sh shift

capture_cases: views scan_definition
	NETLIST_ODB=$(NETLIST_ODB) SCAN_DEFINITION=$(SCANDEF) CAPTURE_REFERENCE=$(CAPTURE_REFERENCE) \
	    bash scripts/sim/scan_cases.sh capture

# Run BIST through the TAP on the netlist, passing and with a stuck bit
bist_netlist_sim: views
	NETLIST_ODB=$(NETLIST_ODB) BENCH_DIR=$(or $(BENCH_DIR),.) bash scripts/sim/bist_netlist.sh

# Check the control outputs of the RTL after each reset from the all-X start
reset_sim:
	bash scripts/sim/reset_x.sh
