# tlb_unit placement

# The band's cells take about a third of its free area. At 50% the placer
# packed them into the middle two thirds and left the west end empty (t09),
# so it aims at 40% and spreads them over the whole band.
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_TCL = flow/tlb_unit/global_place_pre.tcl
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
