# Bogor-MDS miter of the two cut netlists

# Read the cell models and the miter
script liberty.ys
read_json miter.json
hierarchy -check -top miter

# Replace the cells by their functions
flatten -noscopeinfo
hierarchy -top miter
check -assert

# Drop the wires that flatten leaves, or write_aiger takes the ports for undriven nets
opt_clean

# Write an AIG with one output a compare point
aigmap
write_aiger -map miter.map miter.aig
