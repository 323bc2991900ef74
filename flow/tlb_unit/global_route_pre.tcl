# tlb_unit before global routing

# The clock's upper nets go on M4 and above, as the tree stage estimated
# them. Left to the router, most of the H-tree's wire went on M2 and M3 (t08).
# The global router applies this range to clock nets that drive no register
# only, so the leaves route with the signals.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# Repeaters that drive nothing are removed: the scan restitching moves the
# loads of some hop buffers to other nets (t19: 20, all in the east end
# strip and out of spare reach). Done here, in a session of its own, since
# deleting them in the tree stage's session stopped its repair (ORD-2018).
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* $name]
          || [$inst isDoNotTouch]} {
        continue
      }
      set input NULL
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set input [$iterm getNet]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
          set output [$iterm getNet]
        }
      }
      if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
        continue
      }
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      puts "route: idle repeater $name removed"
      delete_instance [sta::find_instance $name]
      if {$output ne "NULL"} {
        delete_net [sta::find_net [$output getName]]
      }
      incr removed
      set found 1
    }
  }
  puts "route: $removed idle repeaters removed"
}

remove_idle_repeaters
