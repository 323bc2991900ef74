# tlb_unit before global routing

# The clock's upper nets go on M4 and above, as the tree stage estimated
# them. Left to the router, most of the H-tree's wire went on M2 and M3 (t08).
# The global router applies this range to clock nets that drive no register
# only, so the leaves route with the signals.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
