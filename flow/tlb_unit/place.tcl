# tlb_unit after global placement: spares, then the top's scan chains by location

source flow/tlb_unit/setup.tcl

# blockages of the global placement lifted
foreach blockage $::unit(placement_blockages) {
  odb::dbBlockage_destroy $blockage
}

# L2 port buffers under their pins, in the south margin
set block [ord::get_db_block]
set margin_y [expr {([[$block getCoreArea] yMin] + [[[lindex [instances_by_index $::unit(slice_master)] 0] getBBox] yMin]) / 2}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $pin_x $margin_y
      incr moved
    }
  }
}
puts "place: $moved L2 port buffers moved under their pins"

insert_spares $::unit(spare_share) $::unit(spare_pitch) $::unit(spare_keepout) clk_mem
cover_spare_reach $::unit(spare_reach) clk_mem
scan_stitch_top $::unit(first_chain) $::unit(chains) $::env(REPORTS_DIR)/scan_chains.rpt
global_connect
