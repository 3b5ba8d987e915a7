# Pins without an access point for the router on release 1.1's routed database
# Each stopped an incremental route of ECO 1 with DRT-1231 in run 28, the
# second also release 1.1's own ECO in runs 25 and 27, so the route destroys
# their nets' wires from its first attempt.
u_store_buffer.even_write\[2\]$_DFF_P_/SE
u_forward_lane_0.forward_sq_tag\[5\]$_DFF_P_/D
