# tlb_slice outline, macros, pins and grid

# Outline in um. The derivation from the synthesized area is in the floorplan
# document; the core keeps four rows and twenty sites clear of the die edge.
export DIE_AREA = 0 0 91.368 141.21
export CORE_AREA = 1.08 1.08 90.288 140.13

export PRE_FLOORPLAN_TCL = flow/tlb_slice/floorplan_pre.tcl
export FOOTPRINT_TCL = flow/tlb_slice/floorplan.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = flow/lib/tapcell.tcl
export PDN_TCL = flow/tlb_slice/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
