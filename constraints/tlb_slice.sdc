# tlb_slice timing constraints (ps, fF)

# mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tlb_slice.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk_mem]
  set clock scan_clk
} else {
  create_clock -name clk_mem -period 1000 [get_ports clk_mem]
  set clock clk_mem
}
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# Scan enable selects the mode. The flow leaves it free, so that one run times
# and repairs the functional paths and the hold of the shift paths together.
if {$mode eq "func"} {
  # functional mode: the chains are closed and the SRAMs are enabled
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every flop loads its scan input and the SRAMs are disabled
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
foreach macro {fakeram7_256x34 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port groups
set l2_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag* l2_rsp_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_data*}]
set top_inputs [get_ports {rst_mem_n scan_en scan_in* req_valid req_data* rsp_credit
  pwc_req_credit pwc_rsp_valid pwc_rsp_data* sd_valid sd_data* sd_resume}]
set top_outputs [get_ports {scan_out* req_credit rsp_valid rsp_data* pwc_req_valid
  pwc_req_data* sd_done}]

# Drivers and loads at the top's port registers and L2 pin buffers. The
# slice's timing model leaves the driver to the top, because
# write_timing_model would count it into every arc of the model.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $top_outputs
set_load 5 $l2_outputs

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# top-facing ports: the top's wire and its register or queue
set_input_delay {*}$outside -max 700 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 700 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan enable settles over several shift cycles before a capture, so in the
# flow's own mode, where it reaches every flop at the functional clock, it
# takes no outside delay. This keeps repair off its fan-out tree.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# L2 port: the top's pin buffer, its wire and clock skew take the rest
set_input_delay {*}$outside -max 450 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 450 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# The flow keeps 80 ps in hand on the paths through the merge decision,
# because revision A1 rebuilds the decision's block term from spare gates in
# metal and cannot resize anything (review row 49). Sign-off's modes time
# these paths at the full period.
if {$mode eq "flow"} {
  set decision_outputs [get_pins -of_objects [get_cells u_merge/u_decision/*] -filter "direction == output"]
  set_max_delay 920 -through $decision_outputs
}
