# Bogor-MDS netlist structure for the register comparison

# Read the cell models
script ../liberty.ys

# Read one synthesized netlist
read_verilog netlist.v
hierarchy -check -top bogor_mds

# Refuse undriven or multiply driven nets, since their value would be a guess
check -assert

# Write the top and every cell model
write_json structure.json
