# tlb_slice before global routing

source flow/lib/clock_tree.tcl

# Long clock leaves are split here, ahead of the repair that global routing
# runs, which takes up the few picoseconds that the split moves.
split_clock_leaves 30
detailed_placement
global_connect

# Clock nets go on M3 and above. Left to the router, 60 to 70% of the clock
# wire went on M2 and M3 (s08, t08) and the routed slice's latency rose 15 to
# 19 ps over its tree-stage view. On M4 and above the latency held (s09), but
# a leaf east of the SRAM block, with no vertical M3 to use, was led 121 um
# round over the SRAMs and missed the clock slew limit at TT (84 ps).
set_routing_layers -clock M3-$::env(MAX_ROUTING_LAYER)
