# Touched nets of the top's metal change routed alone, every other net held as a special net
# Environment: ECO_DIR (held.def and blockages.txt in, held_routed.def out),
# ECO_LEFS (technology LEF first) and ECO_THREADS

set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/held.def

# blockages over the items of earlier rounds
# Against a special net's shapes the detailed router skips corner spacing,
# so an item that the check finds after the splice is kept free of the
# touched nets' new wires by a routing blockage on its layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(ECO_DIR)/blockages.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  puts "eco: blockage on $layer ($x0 $y0) ($x1 $y1)"
}
close $file

# routing layers and adjustment of the top's flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the touched nets are not all routed"
}
write_def $::env(ECO_DIR)/held_routed.def
