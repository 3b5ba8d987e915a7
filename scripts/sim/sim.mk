# Bogor-MDS simulation checks

NETLIST_ODB ?= build/flow/bogor_mds/final.odb
SCAN_DEFINITION ?= build/flow/bogor_mds/scan_chains.txt

.PHONY: scan_shift_sim bist_netlist_sim reset_sim

# Shift every scan chain of the netlist
scan_shift_sim: views
	NETLIST_ODB=$(NETLIST_ODB) SCAN_DEFINITION=$(SCAN_DEFINITION) bash scripts/sim/scan_shift.sh

# Run BIST through the TAP on the netlist, passing and with a stuck bit
bist_netlist_sim: views
	NETLIST_ODB=$(NETLIST_ODB) bash scripts/sim/bist_netlist.sh

# Check the control outputs of the RTL after each reset from the all-X start
reset_sim:
	bash scripts/sim/reset_x.sh
