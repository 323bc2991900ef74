# tlb_unit placement

# The band is sized by its wires, not its cells, so the placer is given room
# to spread the port logic along the north edge.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/tlb_unit/place.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Long band nets buffered to the slew limit on estimated wires came out up to
# 0.447 ns on the routed wires (t08), so placement repair keeps a margin, and
# splits nets over 24 loads as in the slice.
export SLEW_MARGIN = 20
export CAP_MARGIN = 15
export PRE_RESIZE_TCL = flow/lib/fanout_limit.tcl
export REPAIR_MAX_FANOUT = 24
