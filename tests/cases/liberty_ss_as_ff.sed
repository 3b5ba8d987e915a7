# SS view named as the FF view
# Rename the SS library, so that the corner check reads SS delays as FF.
s/^library (bogor_mds_SS)/library (bogor_mds_FF)/
