# tlb_slice after the clock tree

attach_macro_clocks $::sram_clock_pins

# Tree buffers far from their loads go onto the loads' centroid (see the
# procedure), before registers are moved and chains restitched by leaf.
centre_clock_buffers 20.0
detailed_placement

# The tree builder can leave a far register on a trunk net beside the leaf
# buffers, where it sees the trunk's slew at its far end (a spare flop read
# 133 ps at the typical corner). Each such register moves to the nearest leaf
# below that trunk.
proc move_trunk_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_buffer $driver] || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && [driven_net $inst] ne "NULL"} {
        incr buffers
      } elseif {[is_register $inst]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
      continue
    }
    set leaves [lsort -unique [clock_leaf_buffers $net]]
    if {[llength $leaves] == 0} {
      error "no leaf below [$net getName]"
    }
    foreach iterm $registers {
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
      set leaf_net [driven_net $best]
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "clock: %s moved from %s to %s (%.1f um away)" [[$iterm getInst] getName] \
        [$net getName] [$leaf_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
      incr moved
    }
  }
  puts "clock: $moved registers moved from trunk nets to leaves"
}
move_trunk_registers

# chains again, leaf by leaf, now that the leaves exist
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
scan_restitch_by_leaf 0 $::slice(chains) x [expr {round(10.0 * $dbu)}] $::env(REPORTS_DIR)/scan_chains_leaf.rpt

# the new scan hops are buffered for slew and load
# The fanout limit of the placement repair is set again, because the setup
# repair after placement removes buffers and merged two scan-enable nets of
# 24 loads into one of 47 (s12 placement).
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design_helper

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree exists, and timing is repaired against them.
set ::clock_tree_built 1
source constraints/tlb_slice.sdc

# Early port leaves get delay buffers (see the procedure), and the budgets
# are then read again from the new mean.
file delete -force $::env(REPORTS_DIR)/port_spread.rpt
estimate_parasitics -placement
report_port_spread "tree builder, buffers centred" $::env(REPORTS_DIR)/port_spread.rpt
balance_port_leaves 25 BUFx4f_ASAP7_75t_L 8
detailed_placement
source constraints/tlb_slice.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect

# port registers' clock spread at the end of the tree stage
estimate_parasitics -placement
report_port_spread "tree stage" $::env(REPORTS_DIR)/port_spread.rpt
