# tlb_unit timing constraints (ps, fF)

# mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tlb_unit.sdc: unknown mode $mode"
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

# page-walk cache SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port groups
set crossbar_inputs [get_ports {xbar_req*_valid xbar_req*_data* xbar_rsp*_credit}]
set crossbar_outputs [get_ports {xbar_req*_credit xbar_rsp*_valid xbar_rsp*_data*}]
set l2_inputs [get_ports {l2_req*_credit l2_rsp*_valid l2_rsp*_tag* l2_rsp*_data*}]
set l2_outputs [get_ports {l2_req*_valid l2_req*_data*}]
set shootdown_inputs [get_ports {sd_req_valid sd_req_data*}]
set shootdown_outputs [get_ports {sd_req_ready sd_ack}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# drivers and loads at the link partners
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $crossbar_outputs
set_load 5 $l2_outputs
set_load 10 $shootdown_outputs
set_load 10 $scan_outputs

# port budgets, counted from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# crossbar ports, from the far side of the die
set_input_delay {*}$outside -max 500 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 500 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# The reset comes from the chip's reset controller, as far away as a crossbar
# source, so it takes the crossbar budget.
set_input_delay {*}$outside -max 500 [get_ports rst_mem_n]
set_input_delay {*}$outside -min 0 [get_ports rst_mem_n]

# L2 ports, abutting; they pass through a pin buffer to the slice's own port register
set_input_delay {*}$outside -max 350 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 350 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# shootdown port
set_input_delay {*}$outside -max 450 $shootdown_inputs
set_input_delay {*}$outside -min 0 $shootdown_inputs
set_output_delay {*}$outside -max 450 $shootdown_outputs
set_output_delay {*}$outside -min 0 $shootdown_outputs

# scan ports, from the chip's test controller
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The scan ports change only during shift, at a tenth of the clk_mem rate, and
# the chain ends cross the die (slice 0's chains end on the east edge). Outside
# shift mode their paths are therefore given the shift period of ten cycles.
if {$mode ne "shift"} {
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold 9 -from [get_ports scan_in*]
  set_multicycle_path -setup 10 -to $scan_outputs
  set_multicycle_path -hold 9 -to $scan_outputs
}

# In the flow's own mode scan_en is free, and it reaches every scan flop from
# the east edge. It switches only between shift and capture, so it is given
# the shift period too rather than being buffered for 1 GHz.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Revision A1 patches the configuration read of register 0x02 with spare
# gates, about 90 ps beside the path and 180 ps at the limit of spare reach.
# The flow keeps 150 ps in hand on every path from the decoder's command
# register, whose address decode gives the read select, and on every path
# into bit 0 of the reply slots. Sign-off's modes keep the full period.
if {$mode eq "flow"} {
  set command [get_cells -quiet {u_config.command_address* u_config.command_valid* u_config.command_write*}]
  # data pins only, since scan enable keeps its ten-cycle path
  set reply_bit0 {}
  foreach cell [get_cells -quiet {gen_port*.u_port.u_slot.gen_entry*.word*}] {
    if {[regexp {\.word\[0\]} [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq "D"} {
          lappend reply_bit0 $pin
        }
      }
    }
  }
  if {[llength $command] != 10 || [llength $reply_bit0] != 16} {
    error "tlb_unit.sdc: A1 reserve found [llength $command] command registers and [llength $reply_bit0] reply slot data pins, expected 10 and 16"
  }
  set_max_delay 850 -from $command
  set_max_delay 850 -to $reply_bit0
}
