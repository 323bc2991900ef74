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

# Move every clock buffer of the tree builder that stands more than limit um
# from the centroid of its load pins onto that centroid; detailed placement
# legalizes them afterwards. Around the SRAM block the builder's H-tree puts a
# branch buffer at the SRAMs' edge with all its loads on their far side: in
# s10 one such buffer stood 40 to 58 um from its six leaf buffers, its subtree
# came late and the port registers spread 48.6 ps about their mean at the
# tree stage. A probe that moved the far buffers onto their loads cut that to
# 27.4 ps. Load pins, not load cells, give the centroid, so a buffer beside
# an SRAM's clock pin stays there.
proc centre_clock_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![is_clock_buffer $inst]} {
      continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [box_centre [$inst getBBox]] old_x old_y
    set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
    if {$distance <= $limit * $dbu} {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock: %s moved %.1f um onto its %d loads at (%.1f, %.1f)" [$inst getName] \
      [expr {double($distance) / $dbu}] $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr moved
  }
  puts "clock: $moved clock buffers moved onto their loads"
  return $moved
}

# Registers that an input port reaches, or that reach an output port, through
# logic alone (the slice's clock, reset and scan ports left out)
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[regexp {^(clk_mem|rst_mem_n|scan_)} [$bterm getName]] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || $forward != [$iterm isInputSignal]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other isInputSignal] != $forward} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Clock arrival in ps at a register's clock pin, and the mean over all
# registers, in the first corner of the session (the slow one in the flow)
proc clock_corner {} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk_mem] name pins means
  set corner [lindex [dict keys $means] 0]
  return [list $corner [expr {[dict get $means $corner] * 1e12}]]
}

proc register_arrival {cell corner} {
  set pin [get_pins $cell/CLK]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_mem $corner] * 1e12}]
}

# Port registers' clock arrivals against the mean over all registers, the
# reference of sign-off's port skew, on the parasitics loaded now. A flow
# figure to watch, not a check.
proc report_port_spread {label file} {
  lassign [clock_corner] corner mean
  set arrivals {}
  foreach cell [port_registers] {
    lappend arrivals [list [register_arrival $cell $corner] $cell]
  }
  if {[llength $arrivals] == 0} {
    error "no port registers found"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set early 0
  set late 0
  foreach item $arrivals {
    if {[lindex $item 0] < $mean - 50} {
      incr early
    } elseif {[lindex $item 0] > $mean + 50} {
      incr late
    }
  }
  set line [format "%s: %d port registers at %s, %.1f (%s) to %.1f ps (%s) about the registers' mean of %.1f ps, %d over 50 ps early, %d late" \
    $label [llength $arrivals] $corner [lindex $arrivals 0 0] [lindex $arrivals 0 1] \
    [lindex $arrivals end 0] [lindex $arrivals end 1] $mean $early $late]
  puts "clock: $line"
  set handle [open $file a]
  puts $handle $line
  close $handle
}

# The tree builder balances gated branches against free ones coarsely. On
# the tree database of a trial at the next slice outline, the 74 port
# registers of one gated tree came 57 ps before the mean of all registers,
# past sign-off's 50 ps for registers on port paths. Each leaf buffer whose
# port registers arrive on average more than tolerance ps before the mean
# gets buffers ahead of its input, one a round, until it is within the
# tolerance. A leaf that is late is counted, not mended: on the trial's
# database, moving a late leaf one level up the tree made it later still,
# by the wire from the upper buffer.
proc balance_port_leaves {tolerance master_name rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set ports [port_registers]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_corner] corner mean
    set leaves [dict create]
    foreach cell $ports {
      set inst [$block findInst $cell]
      set net [[$inst findITerm CLK] getNet]
      set leaf [net_driver $net]
      if {$leaf eq "NULL" || ![is_clock_buffer $leaf]} {
        continue
      }
      dict lappend leaves [$leaf getName] [register_arrival $cell $corner]
    }
    set early {}
    set late {}
    dict for {name arrivals} $leaves {
      set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$leaf_mean < $mean - $tolerance} {
        lappend early $name
      } elseif {$leaf_mean > $mean + $tolerance} {
        lappend late $name
      }
    }
    puts [format "clock: round %d, registers' mean %.1f ps, %d of %d port leaves early, %d late" $round $mean \
      [llength $early] [dict size $leaves] [llength $late]]
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set leaf [$block findInst $name]
      set input [$leaf findITerm A]
      set parent [$input getNet]
      set index [incr ::clock_tree_delay_index]
      while {[$block findInst "clkdelay_$index"] ne "NULL" || [$block findNet "clkdelay_net_$index"] ne "NULL"} {
        set index [incr ::clock_tree_delay_index]
      }
      set net [odb::dbNet_create $block "clkdelay_net_$index"]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "clkdelay_$index"]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      set box [$leaf getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock: $added delay buffers ahead of early port leaves"
  return $added
}
