# Scan definition with a wrong length
# Leave the tenth flop of chain 5 out of the SCANDEF, so that the chain is
# listed one flop shorter than the netlist holds it.
/^- / { chain = $2; element = 0 }
chain == "chain_5" && /\( IN / && ++element == 10 { next }
{ print }
