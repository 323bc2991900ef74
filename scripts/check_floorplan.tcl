# Floorplan and scan targets of a placed tlb_slice, with the flow's settings
# Run in openroad with CHECK_ODB set to the database, from the project's root.

# targets from the specification (Physical, Spares) and the plan (Floorplan, Clocking, reset and test)
set target(utilization_pct) 56.0
set target(channel_um) 10.0
set target(channel_tolerance_um) 1.0
set target(chains) 4
set target(layers) {M1 M2 M3 M4 M5 M6}
set target(supply_pin_layer) M6
set target(spare_share_pct) {2.0 3.0}
set target(spare_reach_um) 25.0
set target(spare_pitch_um) 35.0
set target(south_ports) {l2_*}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc report {message} {
  puts "  $message"
}

source flow/tlb_slice/setup.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings of the block, as ORFS reads them
set settings {}
foreach file [glob flow/tlb_slice/*.mk] {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $stream
}

# utilization: cells, taps and spares over the core less the SRAMs; fill and decap left out
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
report [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, SRAMs %.0f um2)" \
  $utilization $cell_area $core_area $macro_area]
if {$utilization > $target(utilization_pct)} {
  fail [format "utilization %.1f%% is above %.0f%%" $utilization $target(utilization_pct)]
}

# The 56% is the routed slice's, so once the slice is routed it must not fall
# more than half a point short of it either.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $utilization < $target(utilization_pct) - 0.5} {
  fail [format "routed utilization %.1f%% is under %.1f%%" $utilization \
    [expr {$target(utilization_pct) - 0.5}]]
}

# SRAM block: masters, orientation and column order
set tags [macros_by_way $::slice(tag_master)]
set data [macros_by_way $::slice(data_master)]
if {[llength $macros] != 8 || [dict size $tags] != 4 || [dict size $data] != 4} {
  fail "expected four tag and four data SRAMs, found [llength $macros] macros"
} else {
  set columns [list \
    [list tags $tags {0 1} MY] \
    [list data $data {0 1} R0] \
    [list data $data {2 3} MY] \
    [list tags $tags {2 3} R0]]
  set edges {}
  foreach column $columns {
    lassign $column kind ways indices orient
    lassign $indices south north
    set lower [[dict get $ways $south] getBBox]
    set upper [[dict get $ways $north] getBBox]
    foreach way $indices {
      set inst [dict get $ways $way]
      if {[$inst getOrient] ne $orient} {
        fail "$kind SRAM of way $way ([$inst getName]) is [$inst getOrient], not $orient"
      }
    }
    if {[$lower xMin] != [$upper xMin] || [$lower yMax] > [$upper yMin]} {
      fail "$kind SRAMs of ways $south and $north do not form a column with way $south to the south"
    }
    lappend edges [list [um [$lower xMin]] [um [$lower xMax]]]
  }
  for {set column 1} {$column < 4} {incr column} {
    set gap [expr {[lindex $edges $column 0] - [lindex $edges [expr {$column - 1}] 1]}]
    if {$gap < 0} {
      fail "SRAM columns [expr {$column - 1}] and $column are out of order"
    }
    if {$column != 2 && abs($gap - $target(channel_um)) > $target(channel_tolerance_um)} {
      fail [format "channel %d is %.2f um wide" $column $gap]
    }
    report [format "SRAM columns %d and %d %.2f um apart" [expr {$column - 1}] $column $gap]
  }
}

# keep-outs: rows and cells stay clear of every SRAM's ring
set halo [expr {round($::slice(keepout) * $dbu)}]
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach macro $macros {
  set box [$macro getBBox]
  set ring [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$ring]} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
  foreach inst $cells {
    if {[overlaps [$inst getBBox] {*}$ring]} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pins: placed, the L2 port on the south edge and the rest on the north edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set south 0
  foreach pattern $target(south_ports) {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  set shapes 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$pin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply} {
        if {$layer ne $target(supply_pin_layer)} {
          fail "supply pin $name has a shape on $layer"
        }
      } elseif {$layer ni $target(layers)} {
        fail "pin $name is on $layer"
      } elseif {$south && [$box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge"
      } elseif {!$south && [$box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge"
      }
    }
  }
  if {$shapes == 0} {
    fail "pin $name is not placed"
  }
}

# routing layers in the flow's settings
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $key]} {
    fail "flow setting $key is missing"
  } elseif {[dict get $settings $key] ni $target(layers)} {
    fail "flow setting $key is [dict get $settings $key]"
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$layer ni $target(layers)} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# scan inputs and port reached from a net, through repeaters
proc chain_successors {net port} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[chain_successors [output_net $inst] $port]
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set closed 0
  while {1} {
    set next [chain_successors $net $out_port]
    if {[llength $next] != 1} {
      fail "chain $chain branches or breaks after $length flops ([llength $next] successors)"
      break
    }
    if {$next eq "port"} {
      set closed 1
      break
    }
    if {[dict exists $on_chain $next]} {
      fail "chain $chain meets [$next getName] a second time"
      break
    }
    dict set on_chain $next $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    if {![is_scan_flop $inst]} {
      fail "[$inst getName] ([$master getName]) is not a scan flop"
    } elseif {![dict exists $on_chain $inst]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report "scan chains [join $lengths {, }] of $flops flops"
if {$longest - $shortest > 1} {
  fail "chains are unbalanced: $shortest to $longest flops"
}

# spares: share, reach, spacing, and flops on ungated clock leaves
set clusters [dict create]
set spare_cells 0
foreach inst $cells {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    incr spare_cells
    set box [$inst getBBox]
    dict lappend clusters $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return nothing
}
if {[dict size $clusters] == 0} {
  report "no spare cells yet"
} else {
  set share [expr {100.0 * $spare_cells / [llength $cells]}]
  report [format "spares %d cells in %d clusters, %.2f%% of instances" $spare_cells [dict size $clusters] $share]
  lassign $target(spare_share_pct) low high
  if {$share < $low || $share > $high} {
    fail [format "spare share %.2f%% is outside %.0f to %.0f%%" $share $low $high]
  }
  set centres {}
  dict for {index points} $clusters {
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set reach [expr {$target(spare_reach_um) * $dbu}]
  set pitch [expr {$target(spare_pitch_um) * $dbu}]
  foreach centre $centres {
    set nearest ""
    foreach other $centres {
      if {$other eq $centre} {
        continue
      }
      set distance [expr {hypot([lindex $centre 0] - [lindex $other 0], [lindex $centre 1] - [lindex $other 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $pitch} {
      fail [format "spare cluster at %.1f %.1f is %.1f um from the next" [um [lindex $centre 0]] [um [lindex $centre 1]] [um $nearest]]
    }
  }
  set far 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach centre $centres {
      if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr far
      if {$far <= 5} {
        fail [format "%s at %.1f %.1f is beyond %.0f um of every spare cluster" [$inst getName] [um $x] [um $y] $target(spare_reach_um)]
      }
    }
  }

  # Once the tree is built, each spare flop must sit on a leaf buffer of it,
  # not on the port net. Leaves that clock spare flops alone are counted.
  set port_net [[$block findBTerm clk_mem] getNet]
  set tree_built 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_repeater [$iterm getInst]]} {
      set tree_built 1
    }
  }
  set leaves [dict create]
  foreach inst $cells {
    if {![regexp {^spare_\d+_flop} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source [clock_source $net]
    if {$source ne "clk_mem"} {
      fail "spare flop [$inst getName] is clocked from $source, not the ungated clk_mem tree"
      continue
    }
    if {!$tree_built} {
      continue
    }
    if {$net eq $port_net} {
      fail "spare flop [$inst getName] is on the clock port net, not on a leaf of the tree"
      continue
    }
    set functional 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] && ![string match spare_* [$load getName]]} {
        incr functional
      }
    }
    dict set leaves [$net getName] $functional
  }
  if {$tree_built} {
    set spare_only [llength [lsearch -all -exact [dict values $leaves] 0]]
    report "spare flops on [dict size $leaves] ungated leaves of the clk_mem tree, $spare_only of them with spares alone"
  } else {
    report "spare flops on the clk_mem net, no clock tree yet"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
