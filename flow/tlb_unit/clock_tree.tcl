# tlb_unit clock: the slices' H-tree and the balance against the register tree

source flow/lib/clock_tree.tcl

set ::unit(htree_buffer) BUFx12f_ASAP7_75t_L
set ::unit(delay_buffer) BUFx4f_ASAP7_75t_L
set ::unit(htree_leaf_rise) 3.0
set ::unit(south_tap_buffer) BUFx12f_ASAP7_75t_L
set ::unit(south_tap_depth) 3.0
set ::unit(band_zones) 8
set ::unit(trunk_buffer) BUFx12f_ASAP7_75t_L
set ::unit(trunk_repeat) 60.0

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

# The band's registers and clock gates hang from taps, two in each zone of the
# band: one for the free registers and one for the clock gates. The gated
# registers come later than the free ones by the gate and their own tree, and
# with a tap of their own either side can be delayed by buffers ahead of its
# tap. Zones hold about equal numbers of flops, a clock gate counting for the
# flops behind it, so the tree builder's subtrees are about equally deep.
# Built over the whole band, the builder's leaves grew into strips up to 104
# um long (t11).
proc tap_band_zones {zones} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_mem] getNet]

  # sinks by x, a clock gate weighted by its fanout
  set sinks {}
  set total 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match clkbuf_south_tap_* [$inst getName]]} {
      continue
    }
    set gate [string match ICG* [[$inst getMaster] getName]]
    set weight 1
    if {$gate} {
      set weight [expr {[llength [[driven_net $inst] getITerms]] - 1}]
    }
    lassign [box_centre [$inst getBBox]] x y
    lappend sinks [list $x $y $weight $gate $iterm]
    incr total $weight
  }
  set sinks [lsort -integer -index 0 $sinks]

  # zones of equal weight
  set groups [dict create]
  set zone 0
  set filled 0
  foreach sink $sinks {
    set weight [lindex $sink 2]
    if {$zone < $zones - 1 && $filled + $weight / 2.0 > ($zone + 1) * double($total) / $zones} {
      incr zone
    }
    incr filled $weight
    dict lappend groups $zone $sink
  }

  set taps [dict create]
  dict for {zone members} $groups {
    foreach kind {registers gates} gate {0 1} {
      set group {}
      set weight 0
      foreach sink $members {
        if {[lindex $sink 3] == $gate} {
          lappend group $sink
          incr weight [lindex $sink 2]
        }
      }
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      set x [um [expr {$sum_x / [llength $group]}]]
      set y [um [expr {$sum_y / [llength $group]}]]
      set net [new_clock_net clknet_band_${kind}_$zone]
      set tap [new_buffer $::unit(trunk_buffer) clkbuf_band_${kind}_$zone $x $y $clock_net $net]
      foreach sink $group {
        [lindex $sink 4] disconnect
        [lindex $sink 4] connect $net
      }
      dict lappend taps $zone $tap
      puts [format "clock: band zone %d, %d %s (%d flops) on a tap at %.2f %.2f" $zone [llength $group] $kind $weight $x $y]
    }
  }
  return $taps
}

# The trunk from clk_mem to the zone taps: a binary tree of buffers along the
# middle of the band, with a node at the centre of every span of zones, so
# each tap is reached through the same buffers and the same wire length. A
# wire longer than the repeat length gets a buffer at its middle, at every
# branch of that level alike. Each south tap hangs from the trunk's node above
# it.
proc build_register_trunk {taps zones} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set width [expr {[um [$core dx]] / $zones}]
  set slices [instances_by_index $::unit(slice_master)]
  set y [expr {[um [[[lindex $slices 0] getBBox] yMax]] + $::unit(band_height) / 2}]
  set clock_net [[$block findBTerm clk_mem] getNet]

  set south {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_south_tap_* [$inst getName]]} {
      lassign [box_centre [$inst getBBox]] x
      set zone [expr {min($zones - 1, max(0, int(([um $x] - $x0) / $width)))}]
      dict lappend south $zone $iterm
    }
  }

  set root_x [expr {$x0 + $zones * $width / 2}]
  set net [new_clock_net clknet_trunk_root]
  new_buffer $::unit(trunk_buffer) clkbuf_trunk_root $root_x $y $clock_net $net
  set queue [list [list 0 $zones $root_x $net]]
  set count 1
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] first last x input
    set queue [lrange $queue 1 end]
    if {$last - $first == 1} {
      foreach tap [dict get $taps $first] {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $input
      }
      if {[dict exists $south $first]} {
        foreach iterm [dict get $south $first] {
          $iterm disconnect
          $iterm connect $input
        }
      }
      continue
    }
    set middle [expr {($first + $last) / 2}]
    foreach span [list [list $first $middle] [list $middle $last]] {
      lassign $span lo hi
      set child_x [expr {$x0 + ($lo + $hi) * $width / 2}]
      set name trunk_${lo}_$hi
      set feed $input
      if {abs($child_x - $x) > $::unit(trunk_repeat)} {
        set feed [new_clock_net clknet_${name}_repeat]
        new_buffer $::unit(trunk_buffer) clkbuf_${name}_repeat [expr {($x + $child_x) / 2}] $y $input $feed
        incr count
      }
      set output [new_clock_net clknet_$name]
      new_buffer $::unit(trunk_buffer) clkbuf_$name $child_x $y $feed $output
      incr count
      lappend queue [list $lo $hi $child_x $output]
    }
  }
  puts [format "clock: register trunk of %d buffers, root at %.2f %.2f" $count $root_x $y]
}

# Clock nets that a clock gate drives
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [driven_net $inst]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Registers below a clock net, through buffers alone
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_clock_buffer $inst] && [driven_net $inst] ne "NULL"} {
      lappend found {*}[registers_below [driven_net $inst]]
    }
  }
  return $found
}

# Delay ahead of early taps and clock gates. Each band register tap, south tap
# and clock gate whose registers arrive on average more than tolerance ps
# before the target gets buffers ahead of its clock input, one for each step
# ps it is early, and the round is repeated. The target is the 90th percentile
# of the taps' and gates' means at the slow corner in the first round, so
# that one far gated tree does not delay all the others; later ones are
# counted, not mended. A target taken again each round rose with the delayed
# gates (343 to 353 ps in three rounds).
proc balance_zone_taps {tolerance step master_name rounds} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {!$gate && ![string match clkbuf_band_registers_* $name] && ![string match clkbuf_south_tap_* $name]} {
      continue
    }
    set pins {}
    foreach register [registers_below [driven_net $inst]] {
      lappend pins [get_pins [$register getName]/CLK]
    }
    if {[llength $pins] > 0} {
      dict set units $name [list [expr {$gate ? "CLK" : "A"}] $pins]
    }
  }

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_corner] corner mean
    set means [dict create]
    dict for {name unit} $units {
      set sum 0.0
      foreach pin [lindex $unit 1] {
        set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_mem $corner]}]
      }
      dict set means $name [expr {$sum / [llength [lindex $unit 1]] * 1e12}]
    }
    set sorted [lsort -real [dict values $means]]
    if {$round == 1} {
      set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
    set early {}
    set late 0
    dict for {name value} $means {
      if {$value < $target - $tolerance} {
        lappend early $name
      } elseif {$value > $target + $tolerance} {
        incr late
      }
    }
    puts [format "clock: round %d, %d taps and gates from %.1f to %.1f ps, target %.1f ps, %d early, %d late" \
      $round [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target [llength $early] $late]
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set inst [$block findInst $name]
      set pin [$inst findITerm [lindex [dict get $units $name] 0]]
      set box [$inst getBBox]
      set count [expr {max(1, int(($target - [dict get $means $name]) / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        set net [new_clock_net clknet_zone_delay_$added]
        new_buffer $master_name clkbuf_zone_delay_$added [um [$box xMin]] [um [$box yMin]] [$pin getNet] $net
        $pin disconnect
        $pin connect $net
        incr added
      }
    }
  }
  puts "clock: $added delay buffers ahead of early taps and clock gates"
  return $added
}

# Flops far from their leaf's driver get a buffer beside them. The south
# taps' leaves reach the spare flops in the south margin over long wires, and
# ten of those clock pins missed the clock slew limit at TT (t19, 85.1 ps).
# Far sinks within a group's span of each other share one buffer.
proc buffer_far_sinks {reach_um group_um master_name} {
  set block [ord::get_db_block]
  set reach [dbu $reach_um]
  set group [dbu $group_um]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match clknet_htree_* $name]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [box_centre [$driver getBBox]] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [box_centre [$inst getBBox]] x y
      if {hypot($x - $driver_x, $y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }

    while {[llength $far] > 0} {
      lassign [lindex $far 0] first first_x first_y
      set members {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {hypot($x - $first_x, $y - $first_y) <= $group} {
          lappend members $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest

      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [um [expr {$sum_x / [llength $members]}]]
      set y [um [expr {$sum_y / [llength $members]}]]
      set output [new_clock_net clknet_far_$count]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      new_buffer $master_name clkbuf_far_$count $x $y $net $output
      puts [format "clock: %d far sinks of %s on clkbuf_far_%d at %.1f %.1f" [llength $members] $name $count $x $y]
      incr count
    }
  }
  puts "clock: $count buffers beside far clock sinks"
}
