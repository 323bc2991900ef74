# Netlists for the unit's scan shift simulation, and the chains traced through the top
# Run in openroad with SCAN_ODB and SCAN_DIR. On tlb_unit it also needs SCAN_REPORT
# (the top's chain report) and SCAN_SLICE_REPORT (the slice's).

set out_dir $::env(SCAN_DIR)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]

# chain report as a dict: chain -> {length inverting}
proc read_chain_report {file} {
  set chains {}
  set stream [open $file]
  gets $stream header
  if {$header ni {"chain length inverting" "chain length inverting leaves leaf_changes"}} {
    error "$file is not a chain report"
  }
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\d+) (\d+) (yes|no)( \d+ \d+)?$} $line -> chain length inverting]} {
      error "$file: line not understood: $line"
    }
    dict set chains $chain [list $length [expr {$inverting eq "yes"}]]
  }
  close $stream
  return $chains
}

# Stages reached from a net: scan inputs of flops, scan pins of slices and
# scan_out ports. Buffers and inverters on the way are passed through (hold
# repair and the port buffers put them there).
proc next_stages {net parity} {
  set stages {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stages [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend stages [list flop $inst $parity]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend stages [list slice "[$inst getName]/$pin" $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [string match INV* $master]
        lappend stages {*}[next_stages [$output getNet] [expr {$parity ^ $flip}]]
      }
    }
  }
  return $stages
}

# one stage and its parity, or a description of what went wrong
proc single_stage {net parity} {
  set stages [next_stages $net $parity]
  if {[llength $stages] != 1} {
    return [list none "[llength $stages] next stages after net [$net getName]" $parity]
  }
  return [lindex $stages 0]
}

if {$design eq "tlb_unit"} {
  set unit_chains [read_chain_report $::env(SCAN_REPORT)]
  set slice_chains [read_chain_report $::env(SCAN_SLICE_REPORT)]
  set failed 0
  set expected {}

  # the top's own chains, flop by flop against the top's report
  set on_chain [dict create]
  dict for {chain values} $unit_chains {
    lassign $values length inverting
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops 0
    set end ""
    while {$end eq ""} {
      lassign [single_stage $net $parity] kind object parity
      if {$kind eq "flop" && [dict exists $on_chain $object]} {
        set end "flop [$object getName] a second time"
      } elseif {$kind eq "flop"} {
        incr flops
        dict set on_chain $object $chain
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "flop [$object getName] with QN open"
        }
      } else {
        set end $object
      }
    }
    puts "chain $chain: $flops flops to $end, inverting [expr {$parity ? "yes" : "no"}]"
    if {$end ne "scan_out\[$chain\]" || $flops != $length || $parity != $inverting} {
      puts "FAIL: chain $chain in the database does not match the report ($length flops, inverting [expr {$inverting ? "yes" : "no"}])"
      set failed 1
    }
    dict set expected $chain $values
  }

  # every scan flop of the top, spares included, on one of its chains
  set loose {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose] > 0} {
    puts "FAIL: [llength $loose] scan flops of the top are on no chain, [lindex $loose 0] first"
    set failed 1
  }
  puts "top scan flops on chains: [dict size $on_chain]"

  # Chains 0 to 15 cross the top to slice s = chain / 4, chain k = chain % 4,
  # and back. Their length is the slice's, their inversion the slice's and
  # that of any inverter on the two feed-throughs.
  set per_slice [dict size $slice_chains]
  set slice_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlb_slice"} {
      incr slice_count
    }
  }
  for {set chain 0} {$chain < $slice_count * $per_slice} {incr chain} {
    set slice [expr {$chain / $per_slice}]
    set local [expr {$chain % $per_slice}]
    lassign [dict get $slice_chains $local] length inverting
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [single_stage $net 0] kind object parity_in
    set entry "u_slice$slice/scan_in\[$local\]"
    set exit_net [[[$block findInst u_slice$slice] findITerm "scan_out\[$local\]"] getNet]
    if {$kind ne "slice" || $object ne $entry || $exit_net eq "NULL"} {
      puts "FAIL: chain $chain enters $object, not $entry"
      set failed 1
      continue
    }
    lassign [single_stage $exit_net 0] kind object parity_out
    if {$kind ne "port" || $object ne "scan_out\[$chain\]"} {
      puts "FAIL: chain $chain leaves u_slice$slice/scan_out\[$local\] for $object, not scan_out\[$chain\]"
      set failed 1
      continue
    }
    set inverting [expr {$inverting ^ $parity_in ^ $parity_out}]
    puts "chain $chain: through $entry, $length flops in the slice, inverting [expr {$inverting ? "yes" : "no"}]"
    dict set expected $chain [list $length $inverting]
  }

  set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  if {[dict size $expected] != $ports} {
    puts "FAIL: [dict size $expected] chains traced for $ports scan inputs"
    set failed 1
  }

  # expected chains for the testbench
  set file [open $out_dir/chains.txt w]
  foreach chain [lsort -integer [dict keys $expected]] {
    puts $file "$chain [join [dict get $expected $chain] { }]"
  }
  close $file

  if {$failed} {
    puts "SCAN STRUCTURE FAIL"
  } else {
    puts "SCAN STRUCTURE PASS"
  }
}

# Tap and filler cells have no signal pins and no model, so they leave the netlist.
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out_dir/$design.v
