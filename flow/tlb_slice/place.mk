# tlb_slice placement

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/tlb_slice/place.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Slew and load are repaired with a margin on the library's limits, because
# buffers placed to the limit on estimated wires (s05) came out 5 ps over it
# on the routed wires.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# cells added by repair join the supplies
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/lib/connect_supplies.tcl
