# tlb_unit clock: the slices' H-tree and the balance against the register tree

source flow/lib/clock_tree.tcl

set ::unit(htree_buffer) BUFx12f_ASAP7_75t_L
set ::unit(delay_buffer) BUFx4f_ASAP7_75t_L
set ::unit(htree_leaf_rise) 3.0
set ::unit(south_tap_buffer) BUFx12f_ASAP7_75t_L
set ::unit(south_tap_depth) 3.0

proc new_buffer {master_name name x y input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      $pin connect $input_net
    } else {
      $pin connect $output_net
    }
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The H-tree from clk_mem to the four slices' clock pins: a root buffer in the
# middle of the band below the pin, a repeater halfway along each half of the
# trunk, a mid node halfway between each pair of slice pins, and a leaf
# driver just above each slice pin. Every branch has
# the same length by symmetry. The slice pins are off the clock when it is
# built, and its root joins clk_mem beside the register tree's.
proc build_slice_htree {} {
  set block [ord::get_db_block]
  set slices [instances_by_index $::unit(slice_master)]
  set clock_net [[$block findBTerm clk_mem] getNet]

  set pins {}
  foreach slice $slices {
    set pin [$slice findITerm clk_mem]
    if {[$pin getNet] ne "NULL"} {
      error "[$slice getName]/clk_mem is still on [[$pin getNet] getName]"
    }
    lassign [box_centre [$pin getBBox]] x y
    lappend pins [list $pin [um $x] [um $y]]
  }
  set pin_y [lindex $pins 0 2]
  set die_y1 [um [[$block getDieArea] yMax]]
  set root_x [um [lindex [box_centre [[lindex [[$block findBTerm clk_mem] getBPins] 0] getBBox]] 0]]
  set node_y [expr {($pin_y + $die_y1) / 2}]
  set leaf_y [expr {$pin_y + $::unit(htree_leaf_rise)}]

  # Each half of the trunk is about 100 um long, so it has a repeater at its
  # middle. Driven whole from the root, its far end read 243 ps of slew and
  # 82 ps of wire delay at FF on the global route, against 20 ps estimated at
  # the tree stage, and the routed slices' clock came 20 to 40 ps late (t08).
  set trunk [new_clock_net clknet_htree_trunk]
  set root [new_buffer $::unit(htree_buffer) clkbuf_htree_root $root_x $node_y $clock_net $trunk]
  set nets [list $trunk]
  foreach side {west east} first {0 2} {
    set left [lindex $pins $first]
    set right [lindex $pins [expr {$first + 1}]]
    set mid_x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set half [new_clock_net clknet_htree_trunk_$side]
    new_buffer $::unit(htree_buffer) clkbuf_htree_trunk_$side [expr {($root_x + $mid_x) / 2}] $node_y $trunk $half
    lappend nets $half
    set branch [new_clock_net clknet_htree_$side]
    new_buffer $::unit(htree_buffer) clkbuf_htree_$side $mid_x $node_y $half $branch
    lappend nets $branch
    puts [format "clock: H-tree %s node at %.2f %.2f" $side $mid_x $node_y]
    foreach item [list $left $right] {
      lassign $item pin x y
      set name [[$pin getInst] getName]
      set leaf [new_clock_net clknet_htree_$name]
      new_buffer $::unit(htree_buffer) clkbuf_htree_$name $x $leaf_y $branch $leaf
      $pin connect $leaf
      lappend nets $leaf
      puts [format "clock: H-tree leaf of %s at %.2f %.2f" $name $x $leaf_y]
    }
  }
  puts [format "clock: H-tree root at %.2f %.2f" $root_x $node_y]
  return $nets
}

# The slice's own insertion delay from its Liberty view, midway between the
# shortest and the longest clock path, rise, in the library's time unit.
proc slice_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
      $text -> value]} {
      error "$liberty gives no $type"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Mean rising arrival at the slices' clock pins, in seconds, at one corner
proc slice_pin_arrival {corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach slice [instances_by_index $::unit(slice_master)] {
    set pin [get_pins [$slice getName]/clk_mem]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrivals clk_mem $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc register_arrival {corner} {
  lassign [::clock_arrival::measure clk_mem] name pins means
  return [dict get $means $corner]
}

# Put a buffer between clk_mem and every load on it but the one kept, beside
# the kept buffer
proc delay_clock_loads {keep index} {
  set block [ord::get_db_block]
  set input [[$block findBTerm clk_mem] getNet]
  set net [new_clock_net clknet_delay_$index]
  set loads {}
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] ne $keep} {
      lappend loads $iterm
    }
  }
  lassign [box_centre [$keep getBBox]] x y
  new_buffer $::unit(delay_buffer) clkbuf_delay_$index [um $x] [um [expr {$y - ($index + 1) * 270}]] $input $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Put a buffer ahead of a clock buffer's input, beside it
proc delay_clock_input {inst index} {
  set input [[$inst findITerm A] getNet]
  set net [new_clock_net clknet_delay_$index]
  lassign [box_centre [$inst getBBox]] x y
  new_buffer $::unit(delay_buffer) clkbuf_delay_$index [um $x] [um [expr {$y - ($index + 1) * 270}]] $input $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
}

# Bring the register tree's mean latency to the slices' registers: H-tree
# arrival plus the slice's insertion delay, at the slow corner. Delay is
# added at the root of whichever side is early, never in one slice branch,
# and it stops at the first buffer that turns the gap over.
proc balance_register_tree {slow_corner slice_liberty tolerance max_buffers} {
  set block [ord::get_db_block]
  set insertion [expr {[slice_insertion $slice_liberty] * 1e-12}]
  set added 0
  set first_sign 0
  while {1} {
    estimate_parasitics -placement
    set slice [expr {[slice_pin_arrival $slow_corner] + $insertion}]
    set registers [register_arrival $slow_corner]
    set gap [expr {($slice - $registers) * 1e12}]
    puts [format "clock: slice registers at %.1f ps (pins %.1f + insertion %.1f), top registers at %.1f ps, gap %.1f ps" \
      [expr {$slice * 1e12}] [expr {($slice - $insertion) * 1e12}] [expr {$insertion * 1e12}] \
      [expr {$registers * 1e12}] $gap]
    set sign [expr {$gap > 0 ? 1 : -1}]
    if {$first_sign == 0} {
      set first_sign $sign
    }
    if {abs($gap) <= $tolerance || $sign != $first_sign || $added >= $max_buffers} {
      break
    }
    set htree_root [$block findInst clkbuf_htree_root]
    if {$gap > 0} {
      delay_clock_loads $htree_root $added
    } else {
      delay_clock_input $htree_root $added
    }
    incr added
  }
  puts "clock: $added delay buffers added"
  return $gap
}

# Macro clock pins of the slices, or of every other macro
proc slice_clock_pins {pins {slices 1}} {
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    set master [[[$block findInst [lindex $pin 0]] getMaster] getName]
    if {($master eq $::unit(slice_master)) == $slices} {
      lappend found $pin
    }
  }
  return $found
}

proc sram_clock_pins {pins} {
  return [slice_clock_pins $pins 0]
}

# Registers below the band hang from taps at the band's south edge, one tap
# above each channel and end strip. Left on clk_mem, the spare flops in the
# channels pulled the tree builder's root and first levels down into the
# channel between slices 1 and 2 (t06), and the east half of the tree ran
# around slice 2. With them off the net the tree spans the band alone.
proc tap_registers_below_band {} {
  set block [ord::get_db_block]
  set slices [instances_by_index $::unit(slice_master)]
  set band_y [um [[[lindex $slices 0] getBBox] yMax]]
  set limit [dbu [expr {$band_y - $::unit(south_tap_depth)}]]
  set edges {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }

  # group by the gap between slices that the register sits in, or is nearest
  set groups [dict create]
  set clock_net [[$block findBTerm clk_mem] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    if {$y >= $limit} {
      continue
    }
    set gap 0
    foreach edge $edges {
      if {$x >= [lindex $edge 1]} {
        incr gap
      } elseif {$x > [lindex $edge 0]} {
        set middle [expr {([lindex $edge 0] + [lindex $edge 1]) / 2}]
        if {$x >= $middle} {
          incr gap
        }
        break
      } else {
        break
      }
    }
    dict lappend groups $gap $iterm
  }

  set nets {}
  foreach gap [lsort -integer [dict keys $groups]] {
    set iterms [dict get $groups $gap]
    set sum 0
    foreach iterm $iterms {
      set sum [expr {$sum + [lindex [box_centre [[$iterm getInst] getBBox]] 0]}]
    }
    set x [um [expr {$sum / [llength $iterms]}]]
    set net [new_clock_net clknet_south_tap_$gap]
    new_buffer $::unit(south_tap_buffer) clkbuf_south_tap_$gap $x [expr {$band_y + 1.0}] $clock_net $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets [$net getName]
    puts [format "clock: %d registers below the band on a tap at %.2f %.2f" [llength $iterms] $x [expr {$band_y + 1.0}]]
  }
  return $nets
}
