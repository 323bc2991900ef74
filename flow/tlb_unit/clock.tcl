# tlb_unit after the clock tree

source flow/tlb_unit/clock_tree.tcl

attach_macro_clocks [sram_clock_pins $::macro_clock_pins]

# the slices' H-tree, from clk_mem beside the register tree
build_slice_htree

# The top's chains again, leaf by leaf, in strips along the band, so that no
# hop runs the band's length and neighbours share a leaf where they can.
scan_restitch_by_leaf $::unit(first_chain) $::unit(chains) y [dbu 10.0] $::env(REPORTS_DIR)/scan_chains_leaf.rpt

# flops over 45 um from their leaf's driver
buffer_far_sinks 45.0 10.0 $::unit(delay_buffer)

# the new scan hops are buffered for slew and load
estimate_parasitics -placement
repair_design_helper

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
source $::env(UNIT_SDC)

# The trunk reaches every tap alike, but the gated branches below the gate
# taps and the tree builder's subtrees differ in depth, so early taps and
# clock gates are delayed to the latest (placement estimates, slow corner).
balance_zone_taps 5.0 20.0 $::unit(delay_buffer) 8

# The register tree, its clock gates' trees and the SRAMs all hang from
# clk_mem beside the H-tree's root, so they are delayed together against it.
balance_register_tree slow $::env(UNIT_SLICE_LIB_SLOW) 10.0 30
detailed_placement

# setup first, then hold at both corners
estimate_parasitics -placement
repair_timing_helper -setup

# The repair stops at its buffer limit without writing the database, so a
# stop is reported and the database is kept for the stages that judge it.
if {[catch {repair_timing_helper -hold} message]} {
  puts "clock: hold repair stopped: $message"
}
detailed_placement
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
