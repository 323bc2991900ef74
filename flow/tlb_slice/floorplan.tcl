# tlb_slice floorplan: scan flops, SRAM block, pins

source flow/tlb_slice/setup.tcl

# The A1 registers are dont_touch only to outlive the removal of dead logic.
# Scan replacement, chain stitching and the clock tree reconnect every flop,
# and ODB refuses to destroy a dont_touch instance, so their flag is lifted here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}

scan_replace_flops

# SRAM block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set tags [macros_by_way $::slice(tag_master)]
set data [macros_by_way $::slice(data_master)]
foreach ways [list $tags $data] {
  if {[lsort [dict keys $ways]] ne {0 1 2 3}} {
    error "expected ways 0 to 3, found [dict keys $ways]"
  }
}
set tag_master [[dict get $tags 0] getMaster]
set data_master [[dict get $data 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set sram_height [expr {double([$tag_master getHeight]) / $dbu}]
set channel $::slice(channel)

# The SRAM pins are on M4. They land on its tracks only when an SRAM stands
# on a multiple of both the row height and the track pitch (2.16 um), so the
# two SRAMs of a column are that far apart and leave a small gap. Half a pitch
# off, the router could not reach the pins of the southern SRAMs.
set grid_y [macro_row_grid M4]
set sram_pitch_y [expr {ceil($sram_height / $grid_y - 1e-6) * $grid_y}]

set block_width [expr {2 * $tag_width + 2 * $data_width + 2 * $channel}]
set block_height [expr {$sram_pitch_y + $sram_height}]
set block_x [expr {($core_x0 + $core_x1 - $block_width) / 2}]
set block_y [expr {$core_y0 + $::slice(south_share) * ($core_y1 - $core_y0 - $block_height)}]
set block_y [expr {round($block_y / $grid_y) * $grid_y}]

# Columns west to east. Each way's tag and data SRAM face each other across
# a channel, way 0 and 2 to the south, 1 and 3 to the north.
set columns [list \
  [list $tags {0 1} MY $tag_width $channel] \
  [list $data {0 1} R0 $data_width 0] \
  [list $data {2 3} MY $data_width $channel] \
  [list $tags {2 3} R0 $tag_width 0]]
set x $block_x
foreach column $columns {
  lassign $column ways indices orient width gap
  set y $block_y
  foreach way $indices {
    set inst [dict get $ways $way]
    lassign [place_sram $inst $x $y $orient] placed_x placed_y
    puts "floorplan: [$inst getName] way $way at $placed_x $placed_y $orient"
    check_pins_on_tracks $inst M4
    add_keepout $inst $::slice(keepout)
    set y [expr {$y + $sram_pitch_y}]
  }
  set x [expr {$x + $width + $gap}]
}

# Pins. Everything faces the top on the north edge, with clk_mem at its
# centre, the shootdown side to the west and the page-walk cache to the east.
# The L2 port takes the south edge.
set centre [expr {($core_x0 + $core_x1) / 2}]
set west [ports_matching {sd_* rst_mem_n scan_en scan_in* req_*}]
set east [ports_matching {rsp_* pwc_* scan_out*}]
set south [ports_matching {l2_req_* l2_rsp_*}]
set layer $::slice(pin_layer)
set margin $::slice(pin_margin)

place_edge_pins north [list clk_mem] [expr {$centre - 0.5}] [expr {$centre + 0.5}] $layer
place_edge_pins north $west [expr {$core_x0 + $margin}] [expr {$centre - 0.5}] $layer
place_edge_pins north $east [expr {$centre + 0.5}] [expr {$core_x1 - $margin}] $layer
place_edge_pins south $south [expr {$core_x0 + $margin}] [expr {$core_x1 - $margin}] $layer
