# Parasitics of the A1 slice and the timing of its patched paths at one corner
# Environment: ECO_ODB, ECO_SDC, ECO_CORNER (SS or FF), ECO_SPEF (written at
# SS, read at FF), ECO_THREADS, PLATFORM_DIR

source eco/a1/metal.tcl
set_thread_count $::env(ECO_THREADS)

# one corner per session, as sign-off times them
set macro_libraries [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]
foreach file [concat [eco_cell_libraries $::env(ECO_CORNER)] $macro_libraries] {
  read_liberty $file
}
read_db $::env(ECO_ODB)
source flow/lib/wire_rc.tcl

# Extraction drops the router's patches from the database in memory, so this
# session writes no database.
if {$::env(ECO_CORNER) eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the spares in use: gates that drive a load, flops whose data left the tie.
# Every spare output carries A0's stub, a net of its own pin alone.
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
eco_report_spares "the A1 slice"
eco_patch_timing "extracted, $::env(ECO_CORNER)"

# the whole slice, for comparison with A0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
