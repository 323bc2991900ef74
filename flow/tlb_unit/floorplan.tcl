# tlb_unit floorplan: scan flops, slices, page-walk cache SRAMs, pins

source flow/tlb_unit/setup.tcl

scan_replace_flops

# The swap deletes and recreates every flop, so constraints on their pins
# would name pins that are gone and reach no path. They are read again.
source $::env(UNIT_SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Slices, west to east along the south edge, centred on the die. Their keep-out
# is the row cut around every macro. A blockage over them would count their
# area twice in the macro placer's fit check.
set slices [instances_by_index $::unit(slice_master)]
if {[llength $slices] != $::unit(slice_count)} {
  error "expected $::unit(slice_count) $::unit(slice_master) instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set channel $::unit(slice_channel)
set row_width [expr {$::unit(slice_count) * $slice_width + ($::unit(slice_count) - 1) * $channel}]
set slice_x0 [expr {($die_x1 - $row_width) / 2}]
if {$slice_x0 < $core_x0 || $::unit(slice_south) + $slice_height > $core_y1} {
  error "a row of $::unit(slice_count) slices of [format %.3f $slice_width] x [format %.3f $slice_height] um\
    with $channel um channels does not fit the die; the outline follows the slice"
}

# A slice's pins lie on its own M5 tracks, so each slice keeps a whole number
# of M5 pitches and of sites from the top's origin. Off that grid, the router
# finds no access to a slice pin (DRT-0073 on u_slice0/clk_mem).
set pin_layer [[ord::get_db_tech] findLayer $::unit(pin_layer_vertical)]
lassign [[$block findTrackGrid $pin_layer] getGridX] track0 track1
set pitch [expr {$track1 - $track0}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set step $pitch
while {$step % $site != 0} {
  incr step $pitch
}
set index 0
foreach slice $slices {
  set x [expr {$slice_x0 + $index * ($slice_width + $channel)}]
  set x [expr {round($x * [$block getDbUnitsPerMicron] / $step) * $step / double([$block getDbUnitsPerMicron])}]
  lassign [place_sram $slice $x $::unit(slice_south) R0] placed_x placed_y
  puts "floorplan: [$slice getName] at $placed_x $placed_y"
  foreach iterm [$slice getITerms] {
    set box [$iterm getBBox]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$box dx] == 0} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $track0) % $pitch != 0} {
      error "[$slice getName]/[[$iterm getMTerm] getName] at x = [um $centre] um is off the $::unit(pin_layer_vertical) tracks"
    }
  }
  incr index
}
set band_y0 [um [[[lindex $slices 0] getBBox] yMax]]
set band_height [expr {$die_y1 - $band_y0}]
puts "floorplan: band from y = $band_y0 to $die_y1 um ([format %.2f $band_height] um)"
if {$band_height < $::unit(band_height)} {
  error "the band is [format %.2f $band_height] um, less than the $::unit(band_height) um that its wires need"
}

# Page-walk cache SRAMs at the east end of the band, low, so that the
# crossbar pins above them keep the north strip for their port registers.
# Way 0 is mirrored, and both face the channel that holds the cache's logic.
set ways [macros_by_way $::unit(pwc_master)]
if {[lsort [dict keys $ways]] ne {0 1}} {
  error "expected page-walk cache ways 0 and 1, found [dict keys $ways]"
}
set sram_master [[dict get $ways 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_y [expr {$band_y0 + $::unit(pwc_gap)}]
set way1_x [expr {$core_x1 - $sram_width}]
set way0_x [expr {$way1_x - $::unit(pwc_channel) - $sram_width}]
foreach {way x orient} [list 0 $way0_x MY 1 $way1_x R0] {
  set inst [dict get $ways $way]
  lassign [place_sram $inst $x $sram_y $orient] placed_x placed_y
  puts "floorplan: [$inst getName] way $way at $placed_x $placed_y $orient"
  add_keepout $inst $::unit(pwc_keepout)
}
set sram_y1 [um [[[dict get $ways 0] getBBox] yMax]]

# Crossbar pins, one group per port pair in port order from the west, each an
# eighth of the north edge. The clock and reset take the centre, so the two
# middle groups leave it a gap.
set layer $::unit(pin_layer_vertical)
set group [expr {$die_x1 / 8}]
set centre [expr {$die_x1 / 2}]
set gap $::unit(centre_gap)
for {set port 0} {$port < 8} {incr port} {
  set x0 [expr {$port * $group + $::unit(pin_margin)}]
  set x1 [expr {($port + 1) * $group - $::unit(pin_margin)}]
  if {$port == 3} {
    set x1 [expr {min($x1, $centre - $gap)}]
  } elseif {$port == 4} {
    set x0 [expr {max($x0, $centre + $gap)}]
  }
  set names [ports_matching [list "xbar_req${port}_*" "xbar_rsp${port}_*"]]
  place_edge_pins north $names $x0 $x1 $layer
}
place_edge_pins north [list clk_mem] [expr {$centre - 0.5}] [expr {$centre + 0.5}] $layer
place_edge_pins north [list rst_mem_n] [expr {$centre - $gap + 0.1}] [expr {$centre - 0.5}] $layer

# Every L2 pin goes straight below the slice pin that its net reaches, so its
# buffer sits in the south margin on a short vertical wire.
set l2_pins 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![string match l2_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set bterm [port_through_buffers [$iterm getNet]]
    if {$bterm eq ""} {
      error "[$slice getName]/[[$iterm getMTerm] getName] reaches no port"
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
    incr l2_pins
  }
}
puts "floorplan: $l2_pins L2 pins below their slices"

# shootdown on the west edge and scan on the east edge, both in the band
set side_layer $::unit(pin_layer_horizontal)
set band_pin_y0 [expr {$band_y0 + $::unit(pin_margin)}]
set band_pin_y1 [expr {$die_y1 - $::unit(pin_margin)}]
place_side_pins west [ports_matching {sd_req_valid sd_req_data* sd_req_ready sd_ack}] \
  $band_pin_y0 $band_pin_y1 $side_layer
place_side_pins east [ports_matching {scan_en scan_in* scan_out*}] \
  [expr {$sram_y1 + $::unit(pwc_keepout) + $::unit(pin_margin)}] $band_pin_y1 $side_layer
