# Hand-off views of a hardened block at one corner: Liberty timing model and LEF abstract
# Environment: VIEW_ODB, VIEW_SDC (one or more files), VIEW_CORNER (SS, TT or FF),
# VIEW_LIB (written), VIEW_SPEF, VIEW_MACRO_LIBS and VIEW_LEF with its
# obstruction layers VIEW_LEF_LAYERS (all optional), PLATFORM_DIR

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

# one corner per session, so no view takes another corner's delays
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_$::env(VIEW_CORNER)_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}

# Macros that the kit does not hold (a hardened block inside this one) come
# with their own Liberty at this corner; the kit's SRAMs are found by name.
set own_libs {}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  set own_libs $::env(VIEW_MACRO_LIBS)
}
foreach file $own_libs {
  read_liberty $file
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    if {[file exists $library_dir/[$master getName].lib]} {
      read_liberty $library_dir/[$master getName].lib
    } elseif {$own_libs eq ""} {
      error "no Liberty for macro [$master getName] at $::env(VIEW_CORNER)"
    }
  }
}

# The model is written without the input driver, because write_timing_model
# would count the clock port's driving cell into every arc. A block whose
# constraints set the driver whatever ::timing_model says (the top) has the
# command held off while they are read.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/lib/wire_rc.tcl
set ::clock_tree_built 1
set ::timing_model 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner_name [dict get {SS slow FF fast TT typical} $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB) at $::env(VIEW_CORNER)"

# Every input gets the kit's data slew limit of 320 ps. The model gives none
# and its setup and hold are scalar, so a top could drive a block pin at any
# slew, unseen by its repair and by sign-off (t26: 1207 ps at a slice pin,
# -131.8 ps in flat timing).
proc limit_input_slew {lib limit} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $limit;" text]
  if {$count == 0} {
    error "views: no input pin in $lib"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  puts "views: max_transition $limit on $count inputs of $lib"
}
limit_input_slew $::env(VIEW_LIB) 320

# The abstract's obstructions cover the whole outline on every routing layer.
# Written from the tree stage, they stopped at the core edge, and the routed
# slice's wires reached 0.167 um past it, where the top laid wires that shorted
# to them (t06).
proc cover_outline {lef die layers} {
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  set end [string first "END $::design" $text]
  if {$start < 0 || $end < $start} {
    error "no OBS section in $lef"
  }
  set obstruction "  OBS\n"
  foreach layer $layers {
    append obstruction "    LAYER $layer ;\n     RECT  $die ;\n"
  }
  append obstruction "  END\n"
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $end end]"
  close $file
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ::design $design
  cover_outline $::env(VIEW_LEF) [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(VIEW_LEF_LAYERS)
  puts "views: $::env(VIEW_LEF)"
}
