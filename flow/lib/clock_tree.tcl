# Macro clock pins and clock-tree leaves

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock pins of every macro, with the net each was on
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
  }
  return $pins
}

# Take the macros off the clock, so the tree builder sees registers alone.
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set pins [macro_clock_pins]
  foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
  }
  puts "clock: [llength $pins] macro clock pins detached"
  return $pins
}

# Buffers of the tree below a net that drive registers, reached through
# buffers alone, so a leaf behind a clock gate is never returned.
proc clock_leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} {
      continue
    }
    set output [driven_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load getIoType] eq "INPUT" && [is_register [$load getInst]]} {
        lappend leaves $inst
        break
      }
    }
    lappend leaves {*}[clock_leaf_buffers $output]
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each detached macro clock pin on the register tree, through a buffer of
# its own beside the pin. The buffer is fed from the net two levels above the
# nearest ungated leaf. Hung straight on a leaf, an SRAM clock pin (25 fF)
# loaded it like a whole cluster, came 80 ps after the flops and needed hold
# buffers on every input.
proc attach_macro_clocks {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock net $net_name of $inst_name/$pin_name is gone"
    }
    set leaves [lsort -unique [clock_leaf_buffers $net]]
    if {[llength $leaves] == 0} {
      error "no ungated leaf below $net_name for $inst_name/$pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [box_centre [$iterm getBBox]] x y
    set best ""
    foreach leaf $leaves {
      lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [input_net $best]
    set parent [net_driver $feed]
    if {$parent ne "NULL" && [is_clock_buffer $parent]} {
      set feed [input_net $parent]
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    set leaf_net [odb::dbNet_create $block clknet_macro_$index]
    $leaf_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      set type [[$buffer_pin getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$buffer_pin getIoType] eq "INPUT"} {
        $buffer_pin connect $feed
      } else {
        $buffer_pin connect $leaf_net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $leaf_net
    puts [format "clock: %s/%s on %s from %s, beside %s (%.1f um away)" $inst_name $pin_name \
      [$leaf_net getName] [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr index
  }
}

# Split every clock leaf whose registers spread over more than the given
# half perimeter, in halves along its longer side, until none does. The tree
# builder sizes a leaf by the buffer's load limit alone, and a BUFx12 leaf of
# a gated tree, with its flops spread over 40 by 26 um, reached 100 ps of
# clock slew at the typical corner. The new buffer stands beside the old one,
# so the parent net keeps the length that the tree stage balanced. Moved to
# the middle of its half, a leaf buffer took 77.5 ps from its parent and put
# a port register 58 ps off the mean (s10).
proc split_clock_leaves {max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_span * $dbu)}]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [is_clock_buffer $inst]} {
      lappend queue $inst
    }
  }
  set added 0
  while {[llength $queue] > 0} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [driven_net $buffer]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set sibling [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$added]
    set sibling_net [odb::dbNet_create $block clknet_split_$added]
    $sibling_net setSigType CLOCK
    foreach pin [$sibling getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin getIoType] eq "INPUT"} {
        $pin connect [input_net $buffer]
      } else {
        $pin connect $sibling_net
      }
    }
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $sibling_net
    }
    set box [$buffer getBBox]
    $sibling setLocation [$box xMax] [$box yMin]
    $sibling setPlacementStatus PLACED
    lappend queue $buffer $sibling
    incr added
  }
  puts "clock: $added leaves split to stay within $max_span um"
  return $added
}
