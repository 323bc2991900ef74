# tlb_unit repair on the global routes

# Placement repair judged the band's long nets on the average wire estimate,
# and the router took some of them round the crowded middle of the band (t09:
# a BUFx3 with 42 fF of route to five AO222 inputs 117 um away, 0.59 ns of
# slew and 399 ps in the next gate). Slew and load are repaired here on the
# global routes' own parasitics, then setup, then hold. The hook runs in the
# global route's session: in a session of its own, on routes read back from
# the database, the setup repair's first incremental route stopped with
# GRT-0228 (an edge usage of 65534).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# An incremental route lays the repaired nets in what the others left, and
# in the band they detour: the slew repair took setup from -198.4 to
# -406.2 ps, and the setup repair's -25.4 ps read -226.1 ps once its nets
# were laid (t10). After each repair every net is laid again together.
proc route_again {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The slew repair runs without the placement's fanout limit and with a
# smaller margin. With both, it strung load buffers onto the page-walk
# cache's select nets and took setup from -188 to -487 ps (t10).
global_route -start_incremental
repair_design -slew_margin $::env(UNIT_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
route_again

global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_iterations $::env(UNIT_GRT_REPAIR_ITERATIONS) -verbose
detailed_placement
global_route -end_incremental
route_again

# The setup repair's buffers and resizes leave new slew misses on the routes
# it lays (t13: 44 pins over the limit after it, worst 375.7 ps, where the
# first slew repair had left 19), and the ECO on the routed top only swaps
# threshold voltage. Slew and load are repaired once more ahead of hold.
global_route -start_incremental
repair_design -slew_margin $::env(UNIT_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
route_again

# Hold is repaired with a margin for the detailed route, which took about
# 10 ps from the hold slack of the port queues' entries in t09 (global route
# -10.6 ps, routed -20.2 ps at FF). The passes are bounded: endpoints whose
# setup slack leaves no room for a buffer (the L2 credit inputs of the
# slices in t10) kept the repair sweeping 7,692 endpoints for 40 minutes
# without gain, and the worst come first in each sweep.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(UNIT_GRT_HOLD_MARGIN) -max_passes $::env(UNIT_GRT_HOLD_PASSES) -verbose
detailed_placement
global_route -end_incremental
route_again

# The bounded hold repair can stall on an endpoint that shares its driver's
# net with setup-critical loads (t18: 4 buffers in 1,200 passes, -29.1 ps on
# a scan input of the home map from the request crossbar's slice_req_data[192],
# whose neighbour bit 196 ends the worst setup path). Each endpoint still under
# zero gets a buffer on its own pin, which gives it a net of its own, and the
# repair runs once more. The pins are listed in the log.
proc hold_mend {limit buffer_cell} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {[lsearch -exact $pins $name] < 0} {
      lappend pins $name
      puts [format "hold mend: %s at %.1f ps" $name [expr {[$path_end slack] * 1e12}]]
    }
  }
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
      -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    incr count
  }
  puts "hold mend: $count buffers"
  return $count
}

global_route -start_incremental
if {[hold_mend 200 BUFx2_ASAP7_75t_R] > 0} {
  repair_timing -hold -hold_margin $::env(UNIT_GRT_HOLD_MARGIN) -max_passes $::env(UNIT_GRT_HOLD_PASSES) -verbose
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The hold steps lay every route again, and t19 left the stage with 43 slew
# misses (worst 612 ps) that nothing repaired before the detailed route. A
# last slew and load repair lays only the nets that it changes.
global_route -start_incremental
repair_design -slew_margin $::env(UNIT_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

source flow/lib/connect_supplies.tcl
