# Slice netlist for the scan shift simulation, and its chains traced from the database

set out_dir $::env(SCAN_DIR)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# The chain report of the same run gives the expected length and inversion.
set expected {}
# The clock-tree stage restitches the chains and reports the leaves as well.
set report [open $::env(SCAN_REPORT)]
gets $report header
if {$header ni {"chain length inverting" "chain length inverting leaves leaf_changes"}} {
  puts "FAIL: $::env(SCAN_REPORT) is not a chain report"
  exit 1
}
while {[gets $report line] >= 0} {
  if {![regexp {^(\d+) (\d+) (yes|no)( \d+ \d+)?$} $line -> chain length inverting]} {
    puts "FAIL: $::env(SCAN_REPORT): line not understood: $line"
    exit 1
  }
  dict set expected $chain [list $length [expr {$inverting eq "yes"}]]
}
close $report

# Follow one chain from scan_in to scan_out. Buffers and inverters on the way
# are passed through (hold repair puts them there), every scan flop inverts
# because it has only QN, and each net must lead to exactly one next stage.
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

set failed 0
set found {}
dict for {chain values} $expected {
  lassign $values length inverting
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set flops 0
  set end ""
  while {$end eq ""} {
    set stages [next_stages $net $parity]
    if {[llength $stages] != 1} {
      set end "[llength $stages] next stages after net [$net getName]"
      break
    }
    lassign [lindex $stages 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr flops
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL" || $flops > 100000} {
      set end "flop [$object getName] with QN open"
    }
  }
  puts "chain $chain: $flops flops to $end, inverting [expr {$parity ? "yes" : "no"}]"
  if {$end ne "scan_out\[$chain\]" || $flops != $length || $parity != $inverting} {
    puts "FAIL: chain $chain in the database does not match the report ($length flops, inverting [expr {$inverting ? "yes" : "no"}])"
    set failed 1
  }
}

# expected chains for the testbench, from the report
set file [open $out_dir/chains.txt w]
dict for {chain values} $expected {
  puts $file "$chain [join $values { }]"
}
close $file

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
write_verilog $out_dir/tlb_slice.v

if {$failed} {
  puts "SCAN STRUCTURE FAIL"
} else {
  puts "SCAN STRUCTURE PASS"
}
