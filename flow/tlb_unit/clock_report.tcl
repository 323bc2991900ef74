# tlb_unit clock figures at one corner: the slices' pins and the top's registers
# Environment: REPORT_ODB, REPORT_SDC, REPORT_CORNER (SS or FF), REPORT_SLICE_LIB,
# REPORT_SPEF (optional, else placement estimates), PLATFORM_DIR

read_db $::env(REPORT_ODB)

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_$::env(REPORT_CORNER)_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $::env(REPORT_SLICE_LIB)

source flow/tlb_unit/setup.tcl
source flow/tlb_unit/clock_tree.tcl
source flow/lib/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# slice pins against the top's registers
set corner [lindex [dict keys [lindex [::clock_arrival::measure clk_mem] 2]] 0]
set insertion [slice_insertion $::env(REPORT_SLICE_LIB)]
foreach slice [instances_by_index $::unit(slice_master)] {
  set pin [get_pins [$slice getName]/clk_mem]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_mem $corner]
  puts [format "slice pin %s/clk_mem: %.1f ps, its registers at %.1f ps" [$slice getName] \
    [expr {$arrival * 1e12}] [expr {$arrival * 1e12 + $insertion}]]
}
lassign [::clock_arrival::measure clk_mem] name pins means
set times {}
dict for {pin corners} $pins {
  lappend times [expr {[dict get $corners $corner] * 1e12}]
}
set times [lsort -real $times]
puts [format "top registers: %d, latency %.1f to %.1f ps, mean %.1f ps" [llength $times] \
  [lindex $times 0] [lindex $times end] [expr {[dict get $means $corner] * 1e12}]]
puts [format "slice insertion delay (Liberty, mean of shortest and longest): %.1f ps" $insertion]

# Port registers, found through the logic between them and the ports: their
# spread about their mean, as sign-off's port skew
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_mem|rst_mem_n|scan_)} $name] || [$bterm getNet] eq "NULL" \
      || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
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
        if {[$master isBlock]} {
          continue
        }
        set input [$iterm isInputSignal]
        if {$forward != $input} {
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
set arrivals {}
foreach cell [port_registers] {
  set clock_pin ""
  foreach pin [get_pins -of_objects [sta::find_instance $cell]] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    error "no clock pin on $cell"
  }
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk_mem $corner]
  lappend arrivals [list [expr {$arrival * 1e12}] $cell]
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach item $arrivals {
  set sum [expr {$sum + [lindex $item 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
puts [format "port registers: %d, %.1f to %.1f ps about a mean of %.1f ps, worst %.1f ps off (%s)" \
  [llength $arrivals] [lindex $first 0] [lindex $last 0] $mean \
  [expr {max($mean - [lindex $first 0], [lindex $last 0] - $mean)}] \
  [lindex [expr {$mean - [lindex $first 0] > [lindex $last 0] - $mean ? $first : $last}] 1]]

# Registers behind a clock gate against the others. The tree stage balances
# them on estimated wires; routed on M2 and M3, the gated ones came out 35 ps
# later on average (t08).
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set groups [dict create gated {} ungated {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_mem $corner]
  dict lappend groups [expr {[behind_clock_gate $inst] ? "gated" : "ungated"}] [expr {$arrival * 1e12}]
}
dict for {group times} $groups {
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts [format "%s registers: %d, %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {$sum / max(1, [llength $times])}]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
