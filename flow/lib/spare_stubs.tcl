# M1 access on every unused output of the routed slice
# A metal-only change may not add a VIA12, so each spare output, and each
# output whose net has no load, gets a VIA12 and a short M2 stub here, as the
# wire of a one-pin net. A later change lands on the stub from M2 or above.
# Environment: ORFS's own settings

proc stub_buckets {x0 y0 x1 y1} {
  set size 1000
  set keys {}
  for {set i [expr {int(floor(double($x0) / $size))}]} {$i <= int(floor(double($x1) / $size))} {incr i} {
    for {set j [expr {int(floor(double($y0) / $size))}]} {$j <= int(floor(double($y1) / $size))} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc stub_add_shape {layer x0 y0 x1 y1 owner} {
  global stub_shapes stub_wanted
  foreach key [stub_buckets $x0 $y0 $x1 $y1] {
    if {[dict exists $stub_wanted $key]} {
      dict lappend stub_shapes $key [list $layer $x0 $y0 $x1 $y1 $owner]
    }
  }
}

# Gaps are edge to edge. M2 on the same or the next track keeps 36 nm from
# a line end, above the 31 nm end-to-end rule. Corner spacing is measured
# along x or y, not diagonally, so a corner keeps 20 nm on one axis.
proc stub_clear {cut metal owner} {
  global stub_shapes
  lassign $metal mx0 my0 mx1 my1
  lassign $cut cx0 cy0 cx1 cy1
  foreach key [stub_buckets [expr {$mx0 - 100}] [expr {$my0 - 100}] [expr {$mx1 + 100}] [expr {$my1 + 100}]] {
    if {![dict exists $stub_shapes $key]} {
      continue
    }
    foreach shape [dict get $stub_shapes $key] {
      lassign $shape layer x0 y0 x1 y1 other
      if {$other eq $owner} {
        continue
      }
      if {$layer eq "M2"} {
        set gap_x [expr {max($x0 - $mx1, $mx0 - $x1)}]
        set gap_y [expr {max($y0 - $my1, $my0 - $y1)}]
        if {$gap_y < 18 && $gap_x < 36} {
          return 0
        }
        if {$gap_x >= 0 && $gap_y >= 0 && max($gap_x, $gap_y) < 20} {
          return 0
        }
      } elseif {$layer eq "V1"} {
        if {max($x0 - $cx1, $cx0 - $x1, $y0 - $cy1, $cy0 - $y1) < 18} {
          return 0
        }
      }
    }
  }
  return 1
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]
set m2_tracks [[$block findTrackGrid $m2] getGridY]

# unused outputs
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[string match spare_* [$inst getName]]} {
        lappend targets $iterm
      }
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getWire] eq "NULL"} {
      lappend targets $iterm
    }
  }
}

# M2 and V1 shapes around them
set stub_wanted [dict create]
set stub_shapes [dict create]
foreach iterm $targets {
  set box [$iterm getBBox]
  foreach key [stub_buckets [expr {[$box xMin] - 400}] [expr {[$box yMin] - 400}] \
      [expr {[$box xMax] + 400}] [expr {[$box yMax] + 400}]] {
    dict set stub_wanted $key 1
  }
}
# The path iterator skips the router's min-area patches, which sit beside a
# via, so each via's M2 pad is taken 9 nm wider on both sides, as wide as
# those patches reach.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "M2"} {
            stub_add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          set patch [expr {$layer eq "M2" ? 9 : 0}]
          if {$layer in {M2 V1}} {
            stub_add_shape $layer [expr {$x + [$box xMin] - $patch}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax] + $patch}] [expr {$y + [$box yMax]}] $name
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M2"} {
          stub_add_shape M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach item [$via getBoxes] {
        set layer [[$item getTechLayer] getName]
        if {$layer in {M2 V1}} {
          stub_add_shape $layer [expr {$x + [$item xMin]}] [expr {$y + [$item yMin]}] \
            [expr {$x + [$item xMax]}] [expr {$y + [$item yMax]}] $name
        }
      }
    }
  }
}

# Some cells (XOR2 and SDFH, for two) draw pins or obstructions on M2 and V1
# as well.
proc stub_placed {inst box} {
  set place [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set rect [list $x0 $y0 $x1 $y1] }
    MX { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    MY { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
    R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    default { error "spare_stubs: orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
  lassign $rect x0 y0 x1 y1
  return [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach key [stub_buckets [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {[dict exists $stub_wanted $key]} {
      set near 1
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] in {M2 V1}} {
      stub_add_shape [[$box getTechLayer] getName] {*}[stub_placed $inst $box] [$inst getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in {M2 V1}} {
        stub_add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
      }
    }
  }
}

# A VIA12 on a vertical M1 strip of the pin, nearest the strip's middle, on
# an M2 track with room for a 15 nm stub to one side, which with the via
# makes 38 nm of M2, just over the minimum area
set made 0
set failed {}
foreach iterm $targets {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  set owner [expr {$net eq "NULL" ? "[$inst getName]_$pin" : [$net getName]}]
  set candidates {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1" || [$rect dx] != 18 || [$rect dy] < 40} {
      continue
    }
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach y $m2_tracks {
      if {$y >= [$rect yMin] + 11 && $y <= [$rect yMax] - 11} {
        foreach side {1 -1} {
          lappend candidates [list [expr {abs($y - $middle)}] $x $y $side]
        }
      }
    }
  }
  set site ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y side
    set end [expr {$x + 15 * $side}]
    set metal [list [expr {min($x - 14, $end - 9)}] [expr {$y - 9}] [expr {max($x + 14, $end + 9)}] [expr {$y + 9}]]
    set cut [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
    if {[stub_clear $cut $metal $owner]} {
      set site [list $x $y $end $metal $cut]
      break
    }
  }
  if {$site eq ""} {
    lappend failed "[$inst getName]/$pin"
    continue
  }
  lassign $site x y end metal cut

  # Spares are dont_touch, which the database enforces on every edit.
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $owner]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder addPoint $end $y
  $encoder end
  stub_add_shape M2 {*}$metal $owner
  stub_add_shape V1 {*}$cut $owner
  incr made
}
puts "spare_stubs: $made of [llength $targets] unused outputs have a VIA12 and an M2 stub"
# An output without a stub stays unconnected, and a metal-only change can't use it.
if {[llength $failed] > 0} {
  puts "spare_stubs: no clear stub site on [llength $failed] outputs, left without a stub: $failed"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
