# Constraints with a renamed port
# Name the cancel ports as another interface would, so that the query
# matches no port of the netlist.
s/get_ports cancel_\*/get_ports load_cancel_*/
