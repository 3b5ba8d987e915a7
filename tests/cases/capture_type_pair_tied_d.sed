# Capture netlist with the D of a flop paired by cell type tied low
# ECO 2 keeps bit 0 of the training queue's head value under the release's
# name ($_DFFE_PP_), where its patched synthesis names it $_DFF_P_. Tying its
# functional input low must show as a mismatch against the reference.
/\\u_predictor\.u_training_queue\.head_value\[0\]\$_DFFE_PP_ /,/;$/ s/\.D([^)]*)/.D(1'b0)/
