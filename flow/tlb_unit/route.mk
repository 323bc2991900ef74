# tlb_unit routing and finishing

# Repair at global route chased the skew that the router's estimate gives a
# few congested clock nets, with the worst slack swinging between -48 and
# -154 ps. The routed top is repaired by ECO on extracted parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1

export PRE_GLOBAL_ROUTE_TCL = flow/tlb_unit/global_route_pre.tcl

# cells added by repair join the supplies
export POST_GLOBAL_ROUTE_TCL = flow/lib/connect_supplies.tcl

# Fill goes in ahead of detailed routing, so the router sees the fill cells'
# metal and a later insertion cannot break spacing to wires.
export PRE_DETAIL_ROUTE_TCL = flow/tlb_unit/detail_route_pre.tcl

# The slices' layout is merged in; the kit's SRAM abstracts have none.
export UNIT_SLICE_GDS ?=
export ADDITIONAL_GDS = $(UNIT_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
