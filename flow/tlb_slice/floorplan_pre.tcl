# tlb_slice before the floorplan

# Revision A1 joins the no-fill terms of the merge table and the entries'
# lookup-write flags to spare gates in metal. A0 reads none of them, so the
# floorplan removes them as dead logic unless they are dont_touch, which also
# keeps the cones that feed them.
set terms [get_nets -hierarchical {*/match_only_no_fill */no_fill_written}]
set term_drivers [get_cells -of_objects [get_pins -of_objects $terms -filter "direction == output"]]
if {[llength $terms] != 2 || [llength $term_drivers] != 2} {
  error "A1 terms: expected 2 nets and 2 drivers, found [llength $terms] and [llength $term_drivers]"
}

# one lookup-write flag per merge entry
set registers [get_cells -hierarchical *.u_entry.tlb_written*]
if {[llength $registers] != 12} {
  error "A1 terms: expected 12 tlb_written registers, found [llength $registers]"
}

set_dont_touch $term_drivers
set_dont_touch $registers
puts "A1 terms: [expr {[llength $term_drivers] + [llength $registers]}] instances set dont_touch"
