# Scan insertion by database edit
#
# OpenROAD's scan_replace crashes on this kit, so every DFFHQN/DFFLQN is
# replaced by the SDFH/SDFL of the same drive. Both have only QN, so the
# chains invert at every stage and a chain of odd length inverts from scan_in
# to scan_out.

proc scan_master_for {master_name} {
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Replace every flop by its scan twin. The scan input is tied to the flop's own
# output until the chains are stitched after global placement.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_for [$master getName]]
    if {$scan_name eq ""} {
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        error "no scan replacement for [$inst getName] ([$master getName])"
      }
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan master $scan_name is not loaded"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_scan_out]
    }
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops"
  return $replaced
}

# flop locations, centre of the cell in um
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a set of flops as a chain that leaves the north edge and returns to it:
# down the west half of the stripe and up the east half, in bands of a few
# rows that alternate direction.
proc order_stripe {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [flop_centre $flop] 0]
  }
  set xs [lsort -integer $xs]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    lassign [flop_centre $flop] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      set key [expr {($row % 2) ? $x : -$x}]
      lappend down [list [expr {-$row}] $key $flop]
    } else {
      set key [expr {($row % 2) ? -$x : $x}]
      lappend up [list $row $key $flop]
    }
  }
  set order {}
  foreach group [list $down $up] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Remove a net that no longer has a load, with the tie cells and buffers that
# only drove it.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# net of scan_out[chain] alone, freed from any tie cell that drove it
proc scan_out_net {chain} {
  set block [ord::get_db_block]
  set name "scan_out\[$chain\]"
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set own [$block findNet "scan_chain_out_$chain"]
  if {$own ne "NULL" && $old eq $own} {
    return $own
  }
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block "scan_chain_out_$chain"]
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $own
  return $own
}

# Stitch every scan flop into chains of equal length. The die is cut into
# as many stripes west to east as there are chains, each with the same
# number of flops, and chain k runs from scan_in[k] to scan_out[k].
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [flop_centre $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set stripe {}
    foreach item [lrange $flops $start [expr {$end - 1}]] {
      lappend stripe [lindex $item 2]
    }
    set start $end
    set order [order_stripe $stripe [expr {round(5.4 * $dbu)}]]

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
    lappend lengths [llength $order]
  }

  set file [open $report w]
  puts $file "chain length inverting"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    puts $file "$chain $length [expr {$length % 2 ? "yes" : "no"}]"
  }
  close $file
  puts "scan: $total flops in $chains chains of [join $lengths {, }]"
  return $lengths
}

# Connect one chain in the given order, from scan_in[chain] to scan_out[chain]
# through a buffer beside the last flop.
proc scan_connect_chain {chain order} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set out_net [scan_out_net $chain]
  set buffer_name "scan_out_buffer_$chain"
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  }
  lassign [flop_centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] disconnect
  [$buffer findITerm Y] connect $out_net
}

# Flops of one clock leaf in a short path from the point given: each next
# flop is the nearest one left.
proc order_leaf {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [flop_centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [flop_centre $flop] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Restitch every chain after the clock tree, leaf by leaf, so that a flop's
# scan neighbour is on its own clock leaf wherever possible. Stitched by
# location alone, neighbours sat on different leaves and the scan inputs took
# about 3,200 hold buffers in a slice.
#
# The flops are cut into as many regions as there are chains, with equal
# counts, along the axis given: x gives stripes west to east (pins on the
# north edge), y gives strips south to north (pins on the east edge). Whole
# leaves go to a region where the counts allow. Each chain leaves its pin
# edge along one half of its region and returns along the other, leaf after
# leaf in bands that alternate direction.
proc scan_restitch_by_leaf {first chains axis band report} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend leaves [$net getName] $inst
  }

  # leaf centroids, and the split of straddling leaves at region cuts
  set items {}
  set total 0
  dict for {name flops} $leaves {
    set x 0
    set y 0
    foreach flop $flops {
      lassign [flop_centre $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $flops]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] $flops]
    incr total $count
  }
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set items [lsort -integer -index $along $items]

  set regions {}
  set region {}
  set filled 0
  set index 0
  foreach item $items {
    set flops [lindex $item 2]
    while {[llength $flops] > 0} {
      set target [expr {($index + 1) * $total / $chains}]
      set room [expr {$target - $filled}]
      if {[llength $flops] <= $room} {
        lappend region [list [lindex $item 0] [lindex $item 1] $flops]
        incr filled [llength $flops]
        set flops {}
      } else {
        set sorted {}
        foreach flop $flops {
          lappend sorted [list {*}[flop_centre $flop] $flop]
        }
        set sorted [lsort -integer -index $along $sorted]
        set part [lmap entry [lrange $sorted 0 [expr {$room - 1}]] {lindex $entry 2}]
        set flops [lmap entry [lrange $sorted $room end] {lindex $entry 2}]
        if {[llength $part] > 0} {
          lappend region [list [lindex $item 0] [lindex $item 1] $part]
          incr filled [llength $part]
        }
      }
      if {$filled == $target} {
        lappend regions $region
        set region {}
        incr index
      }
    }
  }
  if {[llength $regions] != $chains} {
    error "scan: [llength $regions] regions for $chains chains"
  }

  set file [open $report w]
  puts $file "chain length inverting leaves leaf_changes"
  set index 0
  foreach region $regions {
    set chain [expr {$first + $index}]
    incr index

    # out along the half away from the pins' side, back along the other
    set values [lsort -integer [lmap item $region {lindex $item $along}]]
    set split [lindex $values [expr {[llength $values] / 2}]]
    set out {}
    set back {}
    foreach item $region {
      set position [lindex $item $along]
      set distance [lindex $item $across]
      set row [expr {$distance / $band}]
      if {$position < $split} {
        set key [expr {($row % 2) ? $position : -$position}]
        lappend out [list [expr {-$row}] $key $item]
      } else {
        set key [expr {($row % 2) ? -$position : $position}]
        lappend back [list $row $key $item]
      }
    }
    if {$axis eq "y"} {
      # pins on the east edge: out along the north half, westward
      set swap $out
      set out $back
      set back $swap
      set out [lmap entry $out {list [expr {-[lindex $entry 0]}] [lindex $entry 1] [lindex $entry 2]}]
      set back [lmap entry $back {list [expr {-[lindex $entry 0]}] [lindex $entry 1] [lindex $entry 2]}]
    }
    set order {}
    set x ""
    set changes 0
    foreach group [list $out $back] {
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
        set item [lindex $entry 2]
        if {$x eq ""} {
          lassign $item x y
        }
        set leaf_order [order_leaf [lindex $item 2] $x $y]
        lappend order {*}$leaf_order
        lassign [flop_centre [lindex $leaf_order end]] x y
        incr changes
      }
    }

    # The last flop drives scan_out, so it is a port register. Spare flops
    # hang from the top's south taps, one of which ended a chain 66 ps before
    # the port registers' mean (t08), so the chain ends on the last other flop.
    set last [llength $order]
    while {$last > 0 && [string match spare_* [[lindex $order [expr {$last - 1}]] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $order]} {
      set flop [lindex $order [expr {$last - 1}]]
      set order [lreplace $order [expr {$last - 1}] [expr {$last - 1}]]
      lappend order $flop
    }

    scan_connect_chain $chain $order
    set length [llength $order]
    puts $file "$chain $length [expr {$length % 2 ? "yes" : "no"}] [llength $region] [expr {$changes - 1}]"
    puts "scan: chain $chain restitched over [llength $region] leaves, $length flops"
  }
  close $file
}
