# tlb_unit before global routing

# Clock nets go on M4 and above, as the tree stage estimated them. Left to
# the router, 72% of the gated branches' wire went on M2 and M3 (t08), and
# the gated registers came out 35 ps later on average than the ungated ones,
# which the tree stage had balanced within 2 ps at SS.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
