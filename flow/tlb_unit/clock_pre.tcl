# tlb_unit before the clock tree

source flow/tlb_unit/setup.tcl
source flow/tlb_unit/clock_tree.tcl

# The SRAMs and the slices leave the clock, so the tree builder sees the top's
# registers and clock gates alone. Given the slices, or an H-tree to them, it
# pads every register branch with delay buffers to meet the slices' insertion
# delay (128 buffers, 600 ps of latency and 156 ps of skew between gated
# branches). ORFS sources this file inside a procedure, so the pins are kept
# globally.
set ::macro_clock_pins [detach_macro_clocks]
if {[llength [slice_clock_pins $::macro_clock_pins]] != $::unit(slice_count)} {
  error "expected $::unit(slice_count) slice clock pins among {$::macro_clock_pins}"
}

# registers below the band on taps at its south edge, the band's on two taps
# per zone, all fed from a balanced trunk
tap_registers_below_band
set taps [tap_band_zones $::unit(band_zones)]
build_register_trunk $taps $::unit(band_zones)

# The tree builder builds below the taps alone. Given clk_mem it would buffer
# the trunk again, and a net behind a clock gate gets a tree only if listed.
# A gate tap drives its zone's clock gates without a tree, which takes two
# levels off the gated branches.
set tap_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clknet_(band_registers|south_tap)_} [$net getName]]} {
    lappend tap_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $tap_nets [gated_clock_nets]]]]
