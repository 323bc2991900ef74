# tlb_unit clock tree

# BUFx12 throughout, with the wire estimate from M5 (flow/lib/wire_rc.tcl)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Leaves are held to 15 um across, as in the slice, where a leaf clustered by
# the buffer's load limit alone spread over 40 um and missed the clock slew.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 15

# The SRAM clock pins leave the net before the tree and join its leaves after.
# The slices' H-tree is built in the same hook.
export PRE_CTS_TCL = flow/tlb_unit/clock_pre.tcl

# Port budgets follow the tree, so the constraints are read again after it and
# timing is repaired in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tlb_unit/clock.tcl

# Hold is repaired with a margin for the routed slice's views, which ask up to
# 11 ps more at the L2 inputs than the tree-stage views (s08). A margin of 10
# reached the repair's buffer limit when the tree's root stood in a channel
# (t05), not since.
export HOLD_SLACK_MARGIN = 15
