# Flat timing of tlb_unit with its slices, one corner and mode per sta session

set corner $::env(FLAT_CORNER)
set signoff_mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set without_parasitics [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) ne ""}]
file mkdir $report_dir
set problems {}
set figures {}

proc fail {message} {
  lappend ::problems $message
  puts "FAIL: $message"
}

# reads, failing on any warning
proc read_step {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$failed} {
    fail "$what: $result"
  } elseif {$warnings} {
    fail "$what: $warnings warnings"
  }
  return $result
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# summary line and exit status
proc finish {} {
  global problems figures signoff_mode corner without_parasitics report_dir
  if {[llength $problems]} {
    set status FAIL
  } elseif {$without_parasitics} {
    set status INCOMPLETE
  } else {
    set status PASS
  }
  set line "$signoff_mode $corner:"
  if {[llength $figures]} {
    append line " [join $figures {, }];"
  }
  append line " $status"
  if {[llength $problems]} {
    append line ": [join $problems {; }]"
  }
  puts $line
  set summary [open $report_dir/summary.txt w]
  puts $summary $line
  close $summary
  exit [expr {$status ne "PASS"}]
}

# standard cells
# Warning 1212 is the kit's timing groups on output ports, which sta ignores.
suppress_msg 1212
set library_dir $::env(FLAT_LIBRARY_DIR)
foreach threshold {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # The kit links some old file names to newer files, so each is read once.
    set files {}
    foreach file [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*] {
      if {[file type $file] eq "link"} {
        set file [file normalize [file join $library_dir [file readlink $file]]]
      }
      lappend files $file
    }
    set files [lsort -unique $files]
    if {[llength $files] != 1} {
      fail "$group $threshold $corner: [llength $files] Liberty files in $library_dir"
      continue
    }
    # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
    # 1, as scan_en holds SE in shift mode, and the registers behind the gate
    # go untimed. A copy of the SEQ library without the condition on the
    # clock arcs is read instead, so that the gate passes every edge.
    if {$group eq "SEQ"} {
      set channel [open $files]
      set text [read $channel]
      close $channel
      if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        fail "[file tail $files]: no clock-gate arc conditions found"
      }
      file mkdir $report_dir/liberty
      set files $report_dir/liberty/[file tail $files]
      set channel [open $files w]
      puts -nonewline $channel $text
      close $channel
    }
    read_step "Liberty [file tail $files]" [list read_liberty $files]
  }
}

# SRAMs, typical views only
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
  set file $library_dir/$macro.lib
  if {![file exists $file]} {
    fail "$macro: no Liberty at $file"
    continue
  }
  read_step "Liberty $macro" [list read_liberty $file]
  puts "note: $macro has a typical view only, read at $corner"
}

# netlists
read_step "slice netlist" [list read_verilog $::env(FLAT_SLICE_NETLIST)]
read_step "top netlist" [list read_verilog $::env(FLAT_UNIT_NETLIST)]
if {[read_step "link tlb_unit" {link_design -no_black_boxes tlb_unit}] ne 1} {
  fail "tlb_unit did not link"
}
if {[llength $problems]} {
  finish
}

# parasitics
# Each SPEF is read once and ahead of the constraints. The constraints set the
# port loads before they first ask for an arrival, so the reduced nets include
# them, and a second read of a slice's SPEF would add its parasitics again.
if {$without_parasitics} {
  puts "note: parasitics were not read (FLAT_NO_SPEF); every net is timed without its wire"
  lappend figures "parasitics not read"
} else {
  read_step "top SPEF" [list read_spef $::env(FLAT_UNIT_SPEF)]
  foreach slice $::env(FLAT_SLICES) {
    read_step "slice SPEF at $slice" [list read_spef -path $slice $::env(FLAT_SLICE_SPEF)]
  }

  # Drivers that reach no load (spare cells, the tree's dummy loads, unused
  # input bits) have no parasitics to annotate, so they are left out.
  report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
  set channel [open $report_dir/annotation.rpt]
  set counted 0
  set listed 0
  set partial 0
  set unannotated {}
  set unread {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      incr counted $count
      set partial [expr {$kind ne "unannotated"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend unread $line
        continue
      }
      set loads 0
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
      if {$partial || $loads} {
        lappend unannotated $name
      }
    } elseif {!$partial || ![regexp {^  \S+$} $line]} {
      lappend unread $line
    }
  }
  close $channel
  if {[llength $unread]} {
    fail "[llength $unread] lines of $report_dir/annotation.rpt not understood, first '[lindex $unread 0]'"
  }
  if {$listed != $counted} {
    fail "$report_dir/annotation.rpt counts $counted drivers and lists $listed"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] driven nets without parasitics, first [lindex $unannotated 0]"
  }
}

# on-chip variation as sign-off applies it
# Derates are set ahead of the constraints. Their port budgets time the whole
# design, and a derate set after them would time it all again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slice's constraints derate its typical-only SRAMs by 10%. A flat run
# reads the top's constraints alone, so the derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
puts "note: SRAM cell delays derated by 10% as typical-only views"

# constraints, in the mode as sign-off reads them
# The port budgets count from the mean clock arrival at the top's registers.
# At the top level, sign-off's helper (sourced by the constraints) leaves out
# the registers inside hardened blocks, which it finds as block masters in the
# database. This session has no database, so the slices' registers would join
# the mean and move the budgets' reference by some 30 ps (run t19: the
# reference became a register in u_slice2 at 514 ps against the top's mean of
# 445 ps at SS). The helper's list of registers is cut to the top's own here,
# so that the budgets are the level's.
set flat_slice_prefixes [lmap cell [get_cells -filter "ref_name == tlb_slice" *] {
  string cat [get_full_name $cell] /
}]
proc flat_own_registers {found} {
  set kept {}
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      set inside 0
      foreach prefix $::flat_slice_prefixes {
        if {[string first $prefix $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set kept $clock $pin $corners
      }
    }
  }
  return $kept
}
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[string match */signoff/sdc.tcl [lindex $args end]]
      && [info commands ::clock_arrival::latencies_with_slices] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_with_slices
    proc ::clock_arrival::latencies {{skip {}}} {
      return [flat_own_registers [::clock_arrival::latencies_with_slices $skip]]
    }
    puts "note: port budgets count from the mean clock arrival at the top's own registers"
  }
  return $result
}
set ::SIGNOFF_MODE $signoff_mode
set ::clock_tree_built 1
read_step "constraints" [list read_sdc $::env(FLAT_SDC)]
rename ::source {}
rename ::flat_source ::source
if {[info commands ::clock_arrival::latencies_with_slices] eq ""} {
  fail "the constraints did not source sign-off's port budget helper, so the budgets' reference is unknown"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# slice boundary pins
set slice_cells [lsort [lmap cell [get_cells -filter "ref_name == tlb_slice" *] {get_full_name $cell}]]
if {![llength $slice_cells]} {
  fail "no tlb_slice instances in tlb_unit"
}
set boundary {}
foreach slice $slice_cells {
  foreach pin [get_pins -quiet $slice/*] {
    if {[get_property $pin name] ne "clk_mem"} {
      lappend boundary $pin
    }
  }
}

# slack
set checks [dict get {SS {max setup min hold} FF {min hold}} $corner]
dict for {side check} $checks {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "no $check paths"
    continue
  }
  set slack [$worst slack]
  set violations [sta::endpoint_violation_count $side]
  lappend figures "$check [ps $slack] ps ($violations endpoints failing)"
  if {$slack < 0} {
    fail "$check slack [ps $slack] ps"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/$check.rpt

  # paths across a slice boundary
  set crossing [lindex [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] 0]
  if {$crossing eq ""} {
    fail "no $check paths across a slice boundary"
    continue
  }
  lappend figures "across slices [ps [$crossing slack]] ps"
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${check}_across.rpt
}

# clock arrival
# Each pin's arrival is taken midway between its early and late arrival. The
# design has rising-edge registers only, so any other register is a fault.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc level {pin} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  return [expr {$instance in $::slice_cells ? $instance : "top"}]
}

# registers by level
set registers [all_registers -clock_pins -edge_triggered]
set rising [all_registers -rise_clock [all_clocks] -clock_pins -edge_triggered]
if {[llength $rising] != [llength $registers]} {
  fail "[expr {[llength $registers] - [llength $rising]}] registers have no rising clock edge"
}
set groups [dict create]
set unclocked {}
foreach pin $rising {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend groups "registers, whole die" $time
  dict lappend groups "registers, [level $pin]" $time
}

# SRAM clock pins
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [sta::find_pin [get_full_name $sram]/clk]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend groups "SRAMs, [level $pin]" $time
}
if {[llength $unclocked]} {
  fail "no clock arrival at [llength $unclocked] register and SRAM clock pins, first [lindex $unclocked 0]"
}

# arrival table
set spreads {}
set means {}
set rows [list [format "%-24s %6s %9s %9s %9s %9s" group pins earliest latest spread mean]]
foreach group [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $group]]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [format "%-24s %6d %9s %9s %9s %9s" $group [llength $times] [ps [lindex $times 0]] \
    [ps [lindex $times end]] [ps $spread] [ps $mean]]
  dict set spreads $group [ps $spread]
  dict set means $group [ps $mean]
}
set table [open $report_dir/clock_arrival.rpt w]
puts $table [join $rows \n]
close $table
puts [join $rows \n]

set missing {}
foreach level [concat {{whole die} top} $slice_cells] {
  if {![dict exists $means "registers, $level"]} {
    lappend missing $level
  }
}
if {[llength $missing]} {
  fail "no clocked registers in [join $missing {, }]"
} else {
  set slice_means [lsort -real [lmap slice $slice_cells {dict get $means "registers, $slice"}]]
  lappend figures "clock at registers [dict get $spreads {registers, whole die}] ps apart,\
 mean [dict get $means {registers, whole die}] ps (top [dict get $means {registers, top}] ps,\
 slices [lindex $slice_means 0] to [lindex $slice_means end] ps)"
}

finish
