# tlb_slice placement

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/tlb_slice/place.tcl
# Hold inside the slice read 4 to 6 ps worse in flat timing than alone, and
# s08's routed slice missed by 0.8 ps at FF with 10 ps here.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Slew and load are repaired with a margin on the library's limits, because
# buffers placed to the limit on estimated wires (s05) came out 5 ps over it
# on the routed wires.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# A repair buffer driving 89 loads of one way-select net over 10 x 20 um came
# out over the slew limit when routed (s08), so repair splits wide nets.
export PRE_RESIZE_TCL = flow/lib/fanout_limit.tcl
export REPAIR_MAX_FANOUT = 24

# Timing repair keeps every buffer, at every stage. In s11 the global route's
# setup repair removed a scan-enable fanout buffer and merged its 24 loads into
# the sibling's, whose 47 loads then saw 0.34 ns of slew at SS against 0.32 ns.
export SKIP_BUFFER_REMOVAL = 1

# cells added by repair join the supplies
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/lib/connect_supplies.tcl
