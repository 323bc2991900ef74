# tlb_slice before global routing

source flow/lib/clock_tree.tcl

# Long clock leaves are split here, ahead of the repair that global routing
# runs, which takes up the few picoseconds that the split moves.
split_clock_leaves 30
detailed_placement
global_connect

# Clock nets go on M4 and above, as the tree stage estimated them. Left to
# the router, 60 to 70% of the clock wire went on M2 and M3 at twice the
# resistance (s08, t08), and the routed slice's latency rose 15 to 19 ps over
# its tree-stage view.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
