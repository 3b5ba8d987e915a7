# Scan netlist with a cut link
# Tie the scan input of the first scan flop in the netlist low, which cuts
# its chain at that flop.
0,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
