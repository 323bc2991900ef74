# tlb_unit routing and finishing

# The flow's own repair at global route chased the skew that the router's
# estimate gave a few congested clock nets (t04), so it is skipped. Our hook
# repairs slew and load on the global routes, then setup and hold, each
# bounded, hold with a margin for the detailed route. The ECO on extracted
# parasitics takes what is left.
export SKIP_INCREMENTAL_REPAIR = 1
export UNIT_GRT_SLEW_MARGIN = 10
export UNIT_GRT_REPAIR_ITERATIONS = 2000
export UNIT_GRT_HOLD_MARGIN = 15
export UNIT_GRT_HOLD_PASSES = 1500

export PRE_GLOBAL_ROUTE_TCL = flow/tlb_unit/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/tlb_unit/global_route_repair.tcl

# Fill goes in ahead of detailed routing, so the router sees the fill cells'
# metal and a later insertion cannot break spacing to wires.
export PRE_DETAIL_ROUTE_TCL = flow/tlb_unit/detail_route_pre.tcl

# The slices' layout is merged in; the kit's SRAM abstracts have none.
export UNIT_SLICE_GDS ?=
export ADDITIONAL_GDS = $(UNIT_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
