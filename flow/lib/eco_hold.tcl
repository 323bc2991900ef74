# Hold ECO on a routed block: buffers where hold still misses, with only the
# touched nets routed again
# Environment: ECO_SDC, ECO_SPEF (the extracted parasitics of this
# database), ECO_HOLD_MARGIN in ps, and ORFS's own settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The parasitics come from the file that the swap ECO wrote for this layout.
# Extracting here would drop the router's patches from the database in memory.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# slice outputs judged early, as in eco_timing.tcl
if {[info exists ::env(ECO_SLICE_EARLY_DERATE)]} {
  set slices [get_cells -quiet -filter "ref_name == tlb_slice" *]
  if {![llength $slices]} {
    error "eco hold: ECO_SLICE_EARLY_DERATE is set and there is no tlb_slice instance"
  }
  set_timing_derate -early -cell_delay $::env(ECO_SLICE_EARLY_DERATE) $slices
}

puts "eco hold: routed, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Routing again is slow (every net's guides are laid again), so the stage runs
# only where hold still misses.
set worst [sta::worst_slack_cmd min]
if {$worst >= 0} {
  puts [format "eco hold: worst hold slack %.1f ps, nothing to repair" [expr {$worst * 1e12}]]
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# With guides kept for every net, the detailed router lays every net again
# (51 minutes on two threads for the slice, and the timing of the new wires is
# not repaired), so buffering is only done where ECO_HOLD_BUFFERS asks for it.
if {![info exists ::env(ECO_HOLD_BUFFERS)] || $::env(ECO_HOLD_BUFFERS) != 1} {
  puts [format "eco hold: worst hold slack %.1f ps, left for the pending list (buffering off)" \
    [expr {$worst * 1e12}]]
  report_check_types -min_delay -violators -digits 1
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# repair with every old cell held in place
remove_fillers
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)

# every net on a new cell is routed again, the rest keeps its wires
set nets [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco hold: $added buffers added, [dict size $nets] nets routed again"
global_connect
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco hold: the design has unrouted nets"
}

global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
