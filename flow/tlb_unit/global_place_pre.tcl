# tlb_unit before global placement

source flow/tlb_unit/setup.tcl

# The top's logic belongs in the band. Left free at the band's low density,
# global placement put registers of the configuration decoder into the
# channels and under the slices, up to 400 um from their clock gate (t11), so
# the channels, the end strips and the south margin are blocked while it runs.
# The hook after it lifts the blockages and moves the L2 port buffers under
# their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slices [instances_by_index $::unit(slice_master)]
set band_y0 [[[lindex $slices 0] getBBox] yMax]

set ::unit(placement_blockages) {}
lappend ::unit(placement_blockages) \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [[[lindex $slices 0] getBBox] yMin]]
set x0 [$core xMin]
foreach slice $slices {
  lappend ::unit(placement_blockages) [odb::dbBlockage_create $block $x0 [$core yMin] [[$slice getBBox] xMin] $band_y0]
  set x0 [[$slice getBBox] xMax]
}
lappend ::unit(placement_blockages) [odb::dbBlockage_create $block $x0 [$core yMin] [$core xMax] $band_y0]
puts "place: [llength $::unit(placement_blockages)] blockages below the band for global placement"
