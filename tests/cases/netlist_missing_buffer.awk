# Netlist without one buffer
# Drop the first BUFx2 instance from the logical netlist, which leaves a cell
# of the physical netlist unaccounted for.
!dropped && /^ *BUFx2_ASAP7_75t_[RLS]+ / { skipping = 1 }
skipping { if (/\);$/) { skipping = 0; dropped = 1 } next }
{ print }
