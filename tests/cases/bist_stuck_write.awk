# BIST netlist with a stuck write bit
# Tie bit 63 of the write data of the odd store-data macro of queue bank 1
# low, so that March C- finds that macro failing.
/^ *fakeregfile_64x64 \\u_store_buffer\.u_data_q1_odd\.u_macro / { inside = 1 }
inside && /\.wdata_in\(\{/ { sub(/\.wdata_in\(\{[^,]*,/, ".wdata_in({1'b0,"); inside = 0 }
{ print }
