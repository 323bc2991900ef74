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

# registers below the band on taps at its south edge
tap_registers_below_band
