# Placed cells of a block by kind, and the synthesized logic by unit
# Run in openroad with COUNT_ODB; fill and decap cells are left out.

read_db $::env(COUNT_ODB)
set block [ord::get_db_block]

set kinds [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  } elseif {[regexp {^TAPCELL} $master]} {
    set kind "well tap"
  } elseif {[regexp {^spare_} $name]} {
    set kind spare
  } elseif {[regexp {^hold\d} $name]} {
    set kind "hold buffer"
  } elseif {[regexp {^(clkbuf|delaybuf|clkload|clone|split)} $name]} {
    set kind "clock tree"
  } elseif {[regexp {^(place|rebuffer|wire|max_length|input|output|split|gate_clone|scan_out_buffer)\d*} $name]
            || [regexp {^(fanout|load_slew|max_cap)} $name]} {
    set kind "repair and port buffer"
  } elseif {[regexp {^TIE} $master]} {
    set kind tie
  } else {
    set kind logic
    if {[regexp {^SDF} $master]} {
      set kind "scan flop"
    }
    set unit [lindex [split [string map {. /} $name] /] 0]
    if {![regexp {^u_} $unit] && ![regexp {^gen_} $unit]} {
      set unit "(top glue)"
    }
    regsub {\\\[.*$} $unit "" unit
    dict incr units $unit
  }
  dict incr kinds $kind
}

set total 0
dict for {kind count} $kinds {
  if {$kind ne "macro"} {
    incr total $count
  }
}
puts [format "%-26s %8s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-26s %8d" $kind [dict get $kinds $kind]]
}
puts [format "%-26s %8d" "placed, macros left out" $total]
puts ""
puts [format "%-26s %8s" "unit (logic and flops)" cells]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-26s %8d" $unit [dict get $units $unit]]
}
