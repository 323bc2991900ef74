# tlb_unit settings and helpers shared by the flow's hooks

foreach library {macros pins scan spares} {
  source flow/lib/$library.tcl
}

# slices in one row along the south edge
set ::unit(slice_master) tlb_slice
set ::unit(slice_count) 4
set ::unit(slice_channel) 7.992
set ::unit(slice_south) 6.0
set ::unit(band_height) 45.0

# page-walk cache SRAMs at the east end of the band, facing across a channel
set ::unit(pwc_master) fakeram7_128x64
set ::unit(pwc_channel) 10.0
set ::unit(pwc_gap) 2.0
set ::unit(pwc_keepout) 1.0

# pins
set ::unit(pin_layer_vertical) M5
set ::unit(pin_layer_horizontal) M4
set ::unit(pin_margin) 1.0
set ::unit(centre_gap) 1.0

# spares, as in the slices
set ::unit(spare_share) 0.024
set ::unit(spare_pitch) 35.0
set ::unit(spare_keepout) 1.0
set ::unit(spare_reach) 24.0

# the top's own scan chains follow the slices' sixteen
set ::unit(first_chain) 16
set ::unit(chains) 4

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# instances of one master, ordered by the number in their names
proc instances_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "[$inst getName] of $master_name carries no index"
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# The port on a net, or behind the buffers that synthesis puts on a feed-through
proc port_through_buffers {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
      return [lindex $bterms 0]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isSignal] && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Evenly spread pins between y0 and y1 on the west or east edge, on layer
# tracks. The flow's library proc covers the north and south edges only.
proc place_side_pins {edge names y0 y1 layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [um [lindex [$grid getGridY] 0]]
  set pitch [um [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  if {$edge eq "west"} {
    set x [um [$die xMin]]
  } else {
    set x [um [$die xMax]]
  }
  set step [expr {($y1 - $y0) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $y0 and $y1 um"
  }
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($index + 0.5) * $step}]
    set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Stitch the top's scan flops into chains first_chain onward, in stripes west
# to east. The flow's library proc numbers chains from 0.
proc scan_stitch_top {first chains report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [flop_centre $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set file [open $report w]
  puts $file "chain length inverting"
  set start 0
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set end [expr {($index + 1) * $total / $chains}]
    set stripe {}
    foreach item [lrange $flops $start [expr {$end - 1}]] {
      lappend stripe [lindex $item 2]
    }
    set start $end
    set order [order_stripe $stripe [dbu 5.4]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # scan_out gets a net of its own, driven through a buffer from the last flop
    set out_net [scan_out_net $chain]
    set buffer_name "scan_out_buffer_$chain"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    }
    lassign [flop_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $out_net

    set length [llength $order]
    puts $file "$chain $length [expr {$length % 2 ? "yes" : "no"}]"
    puts "scan: chain $chain holds $length flops"
  }
  close $file
}

# One spare cluster at a point, built as insert_spares builds its clusters.
proc spare_cluster {index x y clock enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix "spare_$index"
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master pins} $::spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach pin $pins {
      [$gate findITerm $pin] connect $low
    }
    lappend members $gate
  }
  for {set flop_index 0} {$flop_index < $::spare_flops_per_cluster} {incr flop_index} {
    set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] ${prefix}_flop$flop_index]
    set q [odb::dbNet_create $block ${prefix}_flop${flop_index}_q]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    [$flop findITerm QN] connect $q
    [$flop findITerm SI] connect $q
    lappend members $flop
  }
  foreach member $members {
    $member setLocation $x $y
    $member setPlacementStatus PLACED
  }
}

# The grid of insert_spares leaves the strip below the slices and the ends
# of the band out of reach, because grid points on a slice move into the
# channels. Every cell, every signal pin (whose port buffer comes later) and
# every point of the free core out of reach gets a cluster of its own at its
# place.
proc cover_spare_reach {reach_um clock_port} {
  set block [ord::get_db_block]
  set reach [dbu $reach_um]
  set core [$block getCoreArea]
  set inset [dbu 1.0]

  set buckets [dict create]
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
      lassign [$inst getLocation] x y
      dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
      set next [expr {max($next, $index + 1)}]
    }
  }

  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
  }
  # Points of the free core on a 5 um grid, so that a buffer that a later
  # repair puts anywhere is in reach too. Two repair buffers of t06 stood
  # 51 and 59 um from the nearest cluster. A grid point is held to the reach
  # less half the grid's diagonal, which covers every point around it.
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  # The last column and row sit on the core's far edges, since the 5 um
  # steps end inside slice 3 and left the east end strip with no point (t19:
  # 12 repair buffers there, up to 75.3 um from a cluster).
  set step [dbu 5.0]
  set grid_reach [expr {$reach - round($step * 0.71)}]
  set columns {}
  for {set x [expr {[$core xMin] + $inset}]} {$x < [$core xMax] - $inset} {incr x $step} {
    lappend columns $x
  }
  lappend columns [expr {[$core xMax] - $inset}]
  set rows {}
  for {set y [expr {[$core yMin] + $inset}]} {$y < [$core yMax] - $inset} {incr y $step} {
    lappend rows $y
  }
  lappend rows [expr {[$core yMax] - $inset}]
  foreach x $columns {
    foreach y $rows {
      set free 1
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend targets [list $x $y $grid_reach]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
    }
  }

  set clock [port_net $clock_port]
  set enable [port_net scan_en]
  set added 0
  foreach target $targets {
    lassign $target x y target_reach
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set covered 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {$covered || ![dict exists $buckets $key]} {
          continue
        }
        foreach centre [dict get $buckets $key] {
          lassign $centre cx cy
          if {hypot($x - $cx, $y - $cy) <= $target_reach} {
            set covered 1
            break
          }
        }
      }
    }
    if {$covered} {
      continue
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    spare_cluster $next $x $y $clock $enable
    dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
    incr next
    incr added
  }

  # Supplies first: global_connect passes over dont_touch cells.
  global_connect
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(tie|nand|nor|inv|aoi|oai|xor)$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $added clusters added for reach, [expr {$next}] in all"
}
