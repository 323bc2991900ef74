# A1 netlist of a block for the metal change, by ORFS's synthesis steps
# Environment: ECO_DESIGN, ECO_RTL (files), ECO_LIBS (Liberty of the synthesis
# corner, in the flow's order, macros included), ECO_BLACKBOXES,
# ECO_DONT_USE, ECO_HIERARCHICAL (0 or 1), ECO_KEEP_SIZE, ECO_NETLIST (written)
# and FLOW_HOME

yosys -import

# The A1 registers must carry the names that the same steps gave the A0
# registers, so the order, the hierarchy rule and the renaming are ORFS's.
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(ECO_LIBS)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(ECO_LIBS)

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(ECO_DESIGN)]
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $module
}
foreach module $::env(ECO_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(ECO_RTL)
setattr -unset init
hierarchy -check -top $::env(ECO_DESIGN)

# default parameters that the front end writes on a black box
foreach module $::env(ECO_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
opt_clean -purge

# hierarchy kept above a size, as in the flow
proc convert_liberty_areas {} {
  cellmatch -derive_luts =A:liberty_cell
  set found_area ""
  foreach cell [tee -q -s result.string select -list-mod =*/a:lut=4'b0111 %m] {
    if {[rtlil::has_attr -mod $cell area]} {
      set area [rtlil::get_attr -string -mod $cell area]
      if {$found_area eq "" || $area < $found_area} {
        set found_area $area
      }
    }
  }
  foreach box [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
    set area [rtlil::get_attr -mod -string $box area]
    rtlil::set_attr -mod -uint $box gate_cost_equivalent [expr {int($area / $found_area)}]
  }
}

set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(ECO_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(ECO_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(ECO_DESIGN) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

set liberty {}
foreach file $::env(ECO_LIBS) {
  lappend liberty -liberty $file
}
set dont_use {}
foreach cell $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero
set constraints [file rootname $::env(ECO_NETLIST)].constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D 1000
splitnets
opt_clean -purge

# one module, named as the placed netlist names its instances
scratchpad -set flatten.separator /
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $::env(ECO_DESIGN)
opt_clean -purge
check -assert -mapped
write_verilog -noattr -nohex -nodec $::env(ECO_NETLIST)
