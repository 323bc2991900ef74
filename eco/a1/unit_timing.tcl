# Patched paths of the A1 top at one corner in one mode, on extracted parasitics or placement estimates
# Environment: ECO_ODB, ECO_SDC (files), ECO_CORNER (SS or FF), ECO_MODE (func
# or shift), ECO_SLICE_LIB (the slice's view at that corner), ECO_SPEF (written
# at SS in func, read otherwise; empty for placement estimates), ECO_DIR,
# ECO_THREADS and PLATFORM_DIR

source eco/a1/metal.tcl
set_thread_count $::env(ECO_THREADS)

foreach file [concat [eco_cell_libraries $::env(ECO_CORNER)] $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
    $::env(ECO_SLICE_LIB)] {
  read_liberty $file
}
read_db $::env(ECO_ODB)
source flow/lib/wire_rc.tcl

# Extraction drops the router's patches from the database in memory, so no
# session writes a database.
if {$::env(ECO_SPEF) eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {$::env(ECO_CORNER) eq "SS" && $::env(ECO_MODE) eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  }
  read_spef $::env(ECO_SPEF)
  set parasitics extracted
}

set ::SIGNOFF_MODE $::env(ECO_MODE)
set ::clock_tree_built 1
foreach file $::env(ECO_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

# the spares in use: gates that drive a load, flops whose data left the tie
set ::eco_spares [dict create]
set ::eco_flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]} {
      dict set ::eco_flops [$inst getName] $inst
    }
  } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set ::eco_spares [$inst getName] $inst
    }
  }
}
if {[dict size $::eco_flops] == 0} {
  error "eco: no spare flop in use, so the database holds no A1 change"
}
set label "$parasitics, $::env(ECO_CORNER), $::env(ECO_MODE)"
eco_report_spares "the A1 top"
eco_patch_timing $label

# In shift mode every flop loads its scan input, so only the flag's own scan
# hop and the gates outside any flop's data are timed there.
set pins {}
dict for {name spare} $::eco_spares {
  lappend pins [get_pins [$spare getName]/Y]
}
dict for {name flop} $::eco_flops {
  lappend pins [get_pins $name/D] [get_pins $name/QN]
}
set misses 0
foreach kind {max min} {
  set timed 0
  foreach pin $pins {
    set path [find_timing_paths -through $pin -path_delay $kind]
    if {$path eq ""} {
      continue
    }
    incr timed
    if {[get_property $path slack] < 0} {
      puts [format "eco: %s misses %s through %s by %.1f ps" $label [dict get {max setup min hold} $kind] \
        [get_full_name $pin] [expr {-[get_property $path slack]}]]
      incr misses
    }
  }
  puts "eco: $label, [dict get {max setup min hold} $kind]: $timed of [llength $pins] patch pins timed"
}

# The make rule judges the misses, so that the report is written either way.

# the whole top, for comparison with A0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco: $label, $misses patch pins miss"
