# Timing ECO on a routed block, judged on extracted parasitics
# Environment: ECO_SDC (the block's constraints), ECO_SETUP_MARGIN and
# ECO_HOLD_GUARD in ps,
# ECO_SWAPS (written), and ORFS's own settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The slice's Liberty view gives each output one clock-to-output arc, the
# late arrival of the slice's own analysis, and the constraints' early derate
# is applied to that. In flat timing the slice outputs arrive 8 to 12 ps
# sooner at FF and 15 to 24 ps sooner at SS (t26), so hold from them is judged
# with ECO_SLICE_EARLY_DERATE on the slice instances. The hold swaps below then
# slow the cells on those paths, the clock buffers ahead of a slice included.
# An empty object list would derate every cell, so a missing slice is an error.
proc slice_early_derate {} {
  if {![info exists ::env(ECO_SLICE_EARLY_DERATE)]} {
    return
  }
  set slices [get_cells -quiet -filter "ref_name == tlb_slice" *]
  if {![llength $slices]} {
    error "eco: ECO_SLICE_EARLY_DERATE is set and there is no tlb_slice instance"
  }
  set_timing_derate -early -cell_delay $::env(ECO_SLICE_EARLY_DERATE) $slices
}

# The extracted parasitics go through a SPEF file, so that every corner
# reads them, as in the flow's final report.
proc extracted_slack {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef

  # Read once, the parasitics left the fast corner's hold a few ps off
  # sign-off's (t26: +0.2 ps here, -1.3 ps on a scan input at FF in a
  # session of one corner). With ECO_SPEF_BY_CORNER set, every corner reads
  # the file.
  if {[info exists ::env(ECO_SPEF_BY_CORNER)] && $::env(ECO_SPEF_BY_CORNER) == 1} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
  } else {
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  }

  # Port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  slice_early_derate

  puts "eco: $stage"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
extracted_slack "routed, extracted"

# cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only threshold voltages are swapped, which in this kit keeps every cell's
# footprint and pins. No cell moves and no wire changes. A
# detailed route after an incremental global route laid every net again
# (two hours for the slice), so buffering waits for a full route.
# A swap marks its nets for the global router, which must have its routes.
global_route -start_incremental -allow_congestion

# A faster register shortens every hold path it starts, so registers keep
# their threshold voltage.
set_dont_touch [all_registers -cells]

# A swapped cell must keep the hold slack that ECO_HOLD_GUARD gives, or it
# goes back.
proc worst_output_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "eco: no pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slack [get_property $pin slack_$kind]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A swap that goes back for hold is kept out of the next round, so that the
# repair looks for another cell on the same path.
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp -verbose
  set reverted 0
  foreach inst [$block getInsts] {
    set original [dict get $masters [$inst getName]]
    if {$original ne [[$inst getMaster] getName]
        && [worst_output_slack $inst min] < $::env(ECO_HOLD_GUARD)} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
      set_dont_touch [get_cells [$inst getName]]
      incr reverted
    }
  }
  puts "eco: round $round, $reverted swaps undone for hold"

  # A round that undoes nothing may still leave setup short (t26: -0.1 ps
  # after the first round), so the next round runs unless setup is met.
  if {$reverted == 0 && [sta::worst_slack_cmd max] * 1e12 >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
}

# A slew miss on a long net takes its driver to the fastest threshold
# voltage, which keeps the footprint and every wire.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
foreach pin_name [slew_violators] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq ""} {
    error "eco: no pin $pin_name"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} {
    error "eco: no net on $pin_name"
  }
  # the clock tree keeps its buffers
  if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq ""} {
      error "eco: no instance [$inst getName]"
    }
    replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
    if {[worst_output_slack $inst min] < $::env(ECO_HOLD_GUARD)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts "eco: [$inst getName] kept as $master for hold"
    } else {
      puts "eco: [$inst getName] $master to ${stem}SL for the slew at $pin_name"
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps swaps for slew, [llength [slew_violators]] slew misses left"

# Hold misses left by the tree and the swaps: cells on the missing paths go to
# a slower threshold voltage where their setup keeps its margin, which moves
# nothing and keeps every wire.
set slower [dict create SL L L R]
set hold_floor 0.0
if {[info exists ::env(ECO_HOLD_SWAP_MARGIN)]} {
  set hold_floor $::env(ECO_HOLD_SWAP_MARGIN)
}
for {set round 1} {$round <= 3} {incr round} {
  set hold_swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|DLL|TAP|FILL|DECAP)} $master] || [$inst isDoNotTouch]
        || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      continue
    }
    if {[worst_output_slack $inst min] >= $hold_floor} {
      continue
    }

    # A register that launches only hold-critical paths may slow down too,
    # such as the one ahead of an SRAM input's hold buffers.
    set cell [sta::find_instance [$inst getName]]
    set register [regexp {^(SDF|DFF)} $master]
    if {$register} {
      unset_dont_touch $cell
    }
    replace_cell $cell [lindex [get_lib_cells */${stem}[dict get $slower $flavour]] 0]
    if {[worst_output_slack $inst max] < $::env(ECO_SETUP_MARGIN)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      incr hold_swaps
    }
    if {$register} {
      set_dont_touch $cell
    }
  }
  puts "eco: hold round $round, $hold_swaps swaps to a slower threshold voltage"
  if {$hold_swaps == 0} {
    break
  }
}
report_worst_slack -min -digits 1

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
    puts "eco: [$inst getName] is new, moved or resized"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed cells are new, moved or resized"
}

extracted_slack "after the swaps, extracted"

# Extraction drops the router's patches from the database in memory, so the
# swaps are written out and applied to the routed database in a session of
# their own (eco_apply.tcl).
set swaps [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
