# Patch cone mapped onto the spare gate types alone
# Environment: ECO_PATCH (cone in A1 cells), ECO_LIBS, ECO_SPARE_CELLS,
# ECO_MAPPED (written)

yosys -import

read_liberty -overwrite -setattr liberty_cell -wb -ignore_miss_func -ignore_buses {*}$::env(ECO_LIBS)

proc liberty_text {path} {
  set file [open $path rb]
  set text [read $file]
  close $file
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  return $text
}

# ABC refuses a library of one or two cell classes, which a dont_use of all
# other cells leaves in each file, so the spare types get a file of their own.
# It also wants a buffer; the buffers that it places stand for wires. A second
# file gives every spare type area 1, so that area mapping counts gates.
set spare_liberty [file rootname $::env(ECO_MAPPED)]_spares.lib
set header ""
set groups ""
foreach path $::env(ECO_LIBS) {
  set text [liberty_text $path]
  foreach cell [concat $::env(ECO_SPARE_CELLS) BUFx2_ASAP7_75t_R] {
    set start [string first "cell ($cell)" $text]
    if {$start < 0 || [string first "cell ($cell)" $groups] >= 0} {
      continue
    }
    if {$header eq ""} {
      set header [string range $text 0 [expr {[string first "\n  cell (" $text] }]]
    }
    set depth 0
    set position [string first "\{" $text $start]
    while {1} {
      regexp -indices -start $position {[{}]} $text brace
      set position [lindex $brace 0]
      if {[string index $text $position] eq "\{"} {
        incr depth
      } else {
        incr depth -1
      }
      incr position
      if {$depth == 0} {
        break
      }
    }
    append groups "  [string range $text $start [expr {$position - 1}]]\n"
  }
}
set file [open $spare_liberty w]
puts $file "$header$groups\}"
close $file
set count_liberty [file rootname $::env(ECO_MAPPED)]_spares_count.lib
regsub -all {\n\s*area : [0-9.]+;} $groups "\n    area : 1;" count_groups
regsub {(cell \(BUFx2_ASAP7_75t_R\) \{\s*area : )1;} $count_groups {\10.01;} count_groups
set file [open $count_liberty w]
puts $file "$header$count_groups\}"
close $file
read_verilog $::env(ECO_PATCH)
hierarchy -top eco_patch
flatten -wb
delete {t:$specify*}
opt_clean -purge
synth -run coarse
techmap
opt -full


# The fewest gates of a few ABC scripts: the spares are counted, not their area.
set scripts {
  {}
  {+strash;dch;map -a;}
  {+strash;balance;rewrite;refactor;balance;rewrite;rewrite -z;balance;refactor -z;rewrite -z;balance;dch;map -a;}
  {+strash;dc2;dch -f;map -a;}
}
design -save cone
set best_count ""
foreach liberty [list $spare_liberty $count_liberty] {
  foreach script $scripts {
    design -load cone
    if {$script eq ""} {
      abc -liberty $liberty
    } else {
      abc -script $script -liberty $liberty
    }
    opt_clean -purge
    set count [llength [tee -q -s result.string select -list t:*_ASAP7_* t:BUF* %d]]
    log "eco_map: [file tail $liberty], script '$script': $count gates"
    if {$count > 0 && ($best_count eq "" || $count < $best_count)} {
      set best_count $count
      design -save best
    }
  }
}
design -load best
read_liberty -lib $spare_liberty
check -assert -mapped
write_verilog -noattr -nohex -nodec $::env(ECO_MAPPED)
log "eco_map: $best_count gates"
