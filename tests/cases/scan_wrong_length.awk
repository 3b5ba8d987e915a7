# Scan definition with a wrong length
# Add one flop to the length that the header of chain 5 gives.
$1 == "chain" && $2 == 5 { $NF = $NF + 1 }
{ print }
