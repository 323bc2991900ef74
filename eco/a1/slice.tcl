# Revision A1, slice: allocate on a no-fill match, on spare cells of A0's routed slice
# Environment: ECO_ODB (A0), ECO_A1_NETLIST, ECO_DIR (work), ECO_RESULTS, ECO_SDC,
# ECO_SPARE_LIMIT, ECO_THREADS, PLATFORM_DIR and FLOW_HOME

source flow/lib/spares.tcl
source eco/a1/metal.tcl
set_thread_count $::env(ECO_THREADS)
set change no_fill

# libraries at SS and FF
define_corners slow fast
set macro_libraries [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]
set slow_libraries [eco_cell_libraries SS]
foreach file [concat $slow_libraries $macro_libraries] {
  read_liberty -corner slow $file
}
foreach file [concat [eco_cell_libraries FF] $macro_libraries] {
  read_liberty -corner fast $file
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
write_verilog $eco_dir/a0.v

# changed cones from the A1 netlist, mapped onto the spare types
eco_run python3 eco/a1/cone.py patch --a0 $eco_dir/a0.v --a1 $::env(ECO_A1_NETLIST) \
  --liberty {*}$slow_libraries --out $eco_dir --ignore {port:scan_out*}
set ::env(ECO_PATCH) $eco_dir/patch.v
set ::env(ECO_MAPPED) $eco_dir/mapped.v
set ::env(ECO_LIBS) $slow_libraries
set ::env(ECO_SPARE_CELLS) [lmap {kind master pins} $::spare_gates {set master}]
eco_run yosys -q -l $eco_dir/map.log -c eco/a1/map.tcl
eco_run python3 eco/a1/cone.py gates --liberty {*}$slow_libraries \
  --mapped $eco_dir/mapped.v --plan $eco_dir/patch.json --out-tcl $eco_dir/patch.tcl
source $eco_dir/patch.tcl
if {[llength $patch_gates] > $::env(ECO_SPARE_LIMIT)} {
  error "eco: $change needs [llength $patch_gates] spare gates, over the limit of $::env(ECO_SPARE_LIMIT)"
}

# constraints in the functional mode, with the clocks of the built tree
source flow/lib/wire_rc.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# spares and the netlist edit
eco_assign_spares $change
eco_input_nets
eco_connect_patch $change
eco_report_spares $change
if {[llength [$block getInsts]] != $instances_before} {
  error "eco: the instance count changed from $instances_before to [llength [$block getInsts]]"
}
estimate_parasitics -placement
eco_patch_timing "placement estimate" {slow fast}

# Touched nets routed again
# Read from the database, the detailed router visits every tile: on two
# threads its first pass covered a fifth of the slice in 22 minutes. The
# touched nets are routed instead in a session of their own, on a DEF in
# which every other net near them is held as a special net, and their wires
# then come back into this database.
# A touched net keeps the VIA12s and the part of its A0 wire that still
# serve its pins, and the router sees those pieces as pins on M2 and above,
# so that nothing on M1 moves.
set prints [eco_wire_prints]
set touched_names [lmap net $::eco_touched {$net getName}]
set file [open $eco_dir/touched.txt w]
puts $file [join $touched_names "\n"]
close $file
write_def $eco_dir/patched.def
set lefs [concat [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef] \
  [lmap flavour {R L SL} {set file $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef}] \
  [list $::env(PLATFORM_DIR)/lef/fakeram7_256x34.lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]]
eco_run python3 eco/a1/cone.py held --a0 $eco_dir/patched.def --touched $eco_dir/touched.txt \
  --tech-lef [lindex $lefs 0] --cell-lef {*}[lrange $lefs 1 end] --kept $eco_dir/kept.json \
  --out-def $eco_dir/held.def
set ::env(ECO_LEFS) $lefs

# route, splice and check, in up to three rounds
# The held route skips corner spacing against special nets, so the spliced
# wires are checked with every net regular. Each item found on a touched net
# gets a routing blockage of its box grown by 50 nm in the held session, and the
# touched nets are routed again from the same kept pieces.
set blockages {}
set ::env(ECO_DEF) $eco_dir/check.def
for {set round 1} {1} {incr round} {
  set file [open $eco_dir/blockages.txt w]
  puts -nonewline $file [join $blockages "\n"]
  close $file
  eco_run openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit eco/a1/route_held.tcl
  eco_run python3 eco/a1/cone.py splice --a1 $eco_dir/held_routed.def --touched $eco_dir/touched.txt \
    --kept $eco_dir/kept.json --out-tcl $eco_dir/wires.tcl
  source $eco_dir/wires.tcl
  foreach net $::eco_touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "eco: touched net [$net getName] has no wire after the route"
    }
  }

  write_def $eco_dir/check.def
  file delete $eco_dir/check_items.txt
  eco_run openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit eco/a1/check_route.tcl
  set file [open $eco_dir/check_items.txt]
  set items [split [string trim [read $file]] "\n"]
  close $file
  file delete $eco_dir/check.def
  if {[llength $items] == 0} {
    puts "eco: route round $round leaves no DRC item on a touched net"
    break
  }
  if {$round == 3} {
    error "eco: [llength $items] DRC items on touched nets remain after $round rounds"
  }
  foreach item $items {
    lassign $item layer x0 y0 x1 y1
    lappend blockages [list $layer [expr {$x0 - 50}] [expr {$y0 - 50}] [expr {$x1 + 50}] [expr {$y1 + 50}]]
  }
  puts "eco: route round $round leaves [llength $items] DRC items on touched nets, [llength $blockages] blockages for the next"
}

# stub nets left without a pin
foreach net $::eco_touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      error "eco: [$net getName] has no pin but keeps a wire"
    }
    set touched_names [lsearch -all -inline -not -exact $touched_names [$net getName]]
    set ::eco_touched [lsearch -all -inline -not -exact $::eco_touched $net]
    puts "eco: [$net getName] removed, its stub now on another net"
    odb::dbNet_destroy $net
  }
}

# The router must leave every untouched net as it was.
set changed {}
dict for {name print} [eco_wire_prints] {
  if {$name ni $touched_names && [dict exists $prints $name] && [dict get $prints $name] ne $print} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] untouched nets have another wire: [lrange $changed 0 9]"
}
puts "eco: [llength $touched_names] touched nets routed again, every other wire kept"

# Metal fill, where the block has any, is taken out of the boxes of the
# touched nets and laid again there alone.
set fills [$block getFills]
if {[llength $fills] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set boxes {}
  foreach net $::eco_touched {
    set points [lmap iterm [$net getITerms] {eco_center [$iterm getInst]}]
    if {[llength $points] == 0} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set removed 0
  foreach fill $fills {
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  foreach box $boxes {
    density_fill -rules $::env(FILL_CONFIG) -area [lmap value $box {expr {double($value) / $dbu}}]
  }
  puts "eco: $removed fill shapes taken out and filled again in [llength $boxes] boxes"
} else {
  puts "eco: the block has no metal fill"
}

# the patched netlist against the A1 netlist, registers matched by name
write_verilog $eco_dir/a1_patched.v
set flop_names {}
dict for {register flop} $::eco_flops {
  lappend flop_names $register=[$flop getName]
}
eco_run python3 eco/a1/cone.py compare --a0 $eco_dir/a1_patched.v --a1 $::env(ECO_A1_NETLIST) \
  --liberty {*}$slow_libraries --out $eco_dir --ignore {port:scan_out*} --rename {*}$flop_names

# database, layout and netlist, as the flow's final report writes them
# The database takes its name last, so that make never sees it without the
# other files. ORFS's helpers read REPORTS_DIR when they are sourced.
set ::env(REPORTS_DIR) $eco_dir
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
write_db $eco_dir/final.odb
deleteRoutingObstructions
write_def $::env(ECO_RESULTS)/final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_RESULTS)/final.v

# written layout checked again, fill and all
set ::env(ECO_DEF) $::env(ECO_RESULTS)/final.def
file delete $eco_dir/check_items.txt
eco_run openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit eco/a1/check_route.tcl
if {[file size $eco_dir/check_items.txt] > 0} {
  error "eco: the written layout has DRC items on touched nets"
}
file rename -force $eco_dir/final.odb $::env(ECO_RESULTS)/final.odb
