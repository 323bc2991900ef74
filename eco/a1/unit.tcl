# Revision A1, top: the sticky bounce flag at 0x02, on spare cells of A0's routed top
# Environment: ECO_ODB (A0), ECO_A1_NETLIST, ECO_DIR (work), ECO_RESULTS, ECO_SDC
# (one or more files), ECO_SLICE_LEF, ECO_SLICE_LIB_SLOW, ECO_SLICE_LIB_FAST,
# ECO_SPARE_LIMIT, ECO_SPARE_FLOPS, ECO_THREADS, ECO_ESTIMATE (1 to stop after
# the timing on placement estimates), PLATFORM_DIR and FLOW_HOME

source flow/lib/spares.tcl
source eco/a1/metal.tcl
source eco/a1/unit_plan.tcl
set_thread_count $::env(ECO_THREADS)
set change bounce

# libraries at SS and FF, the slice's views among them
define_corners slow fast
set pwc_library $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
set slow_libraries [eco_cell_libraries SS]
foreach file [concat $slow_libraries $pwc_library $::env(ECO_SLICE_LIB_SLOW)] {
  read_liberty -corner slow $file
}
foreach file [concat [eco_cell_libraries FF] $pwc_library $::env(ECO_SLICE_LIB_FAST)] {
  read_liberty -corner fast $file
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
write_verilog $eco_dir/a0.v

# changed cones from the A1 netlist, mapped onto the spare types
# The slices and the cache SRAMs have no Liberty function here, so the cone
# search takes their pins as cut points, as it does the slice's SRAMs.
eco_run python3 eco/a1/cone.py patch --a0 $eco_dir/a0.v --a1 $::env(ECO_A1_NETLIST) \
  --liberty {*}$slow_libraries --out $eco_dir --ignore {port:scan_out*}
set ::env(ECO_PATCH) $eco_dir/patch.v
set ::env(ECO_MAPPED) $eco_dir/mapped.v
set ::env(ECO_LIBS) $slow_libraries
set ::env(ECO_SPARE_CELLS) [lmap {kind master pins} $::spare_gates {set master}]
eco_run yosys -q -l $eco_dir/map.log -c eco/a1/map.tcl
eco_run python3 eco/a1/cone.py gates --liberty {*}$slow_libraries \
  --mapped $eco_dir/mapped.v --plan $eco_dir/patch.json --out-tcl $eco_dir/patch.tcl --fold-inverters
source $eco_dir/patch.tcl

# Patch inputs read the pin registers' own nets and never a port's net, so
# that no response pin carries a wire to a spare. The port nets hold the
# 500 ps output budget at the north edge.
set patch_inputs [lmap entry $patch_inputs {
  lassign $entry port net equivalents
  if {[string match NEW:* $net]} {
    set entry
  } else {
    set inside [lmap name $equivalents {
      expr {[llength [[eco_find_net $name] getBTerms]] == 0 ? $name : [continue]}
    }]
    if {[llength $inside] == 0} {
      error "eco: patch input $port has no net but a port's: $equivalents"
    }
    if {[llength $inside] < [llength $equivalents]} {
      puts "eco: patch input $port reads [lindex $inside 0] in place of the port net $net"
    }
    list $port [lindex $inside 0] $inside
  }
}]
set flop_count [llength [lsearch -all -index 2 $patch_outputs register]]
puts "eco: $change needs [llength $patch_gates] spare gates and $flop_count spare flops"
if {[llength $patch_gates] > $::env(ECO_SPARE_LIMIT)} {
  error "eco: $change needs [llength $patch_gates] spare gates, over the limit of $::env(ECO_SPARE_LIMIT)"
}
if {$flop_count != $::env(ECO_SPARE_FLOPS)} {
  error "eco: $change needs $flop_count spare flops, where the plan gives it $::env(ECO_SPARE_FLOPS)"
}

# constraints in the functional mode, with the clocks of the built tree
source flow/lib/wire_rc.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach file $::env(ECO_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

# A0's connections, to tell at the end which nets the edit changed
proc eco_connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set connections_before [dict create]
foreach net [$block getNets] {
  dict set connections_before [$net getName] [eco_connections $net]
}
set spare_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      dict set spare_nets [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
}

# spares and the netlist edit
eco_assign_spares $change

# Spare assignment by a search on a delay model, from the unpatched top's
# timing. The flag ORs the eight ports' compares, so the ports' register nets
# may trade places in the tree.
estimate_parasitics -placement
eco_run python3 eco/a1/spare_plan.py nets --plan $eco_dir/patch.json --out $eco_dir/plan_nets.txt
eco_plan_dump $eco_dir/plan_in.json $eco_dir/plan_nets.txt
write_def $eco_dir/a0.def
set lefs [concat [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef] \
  [lmap flavour {R L SL} {set file $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef}] \
  [list $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef $::env(ECO_SLICE_LEF)]]
eco_run python3 eco/a1/spare_plan.py place --data $eco_dir/plan_in.json --plan $eco_dir/patch.json \
  --liberty {*}$slow_libraries --out-tcl $eco_dir/plan.tcl --symmetric {xbar_rsp(\d+)_data\[(\d+)\]} \
  --def $eco_dir/a0.def --tech-lef [lindex $lefs 0] --cell-lef {*}[lrange $lefs 1 3]
eco_plan_apply $eco_dir/plan.tcl

dict for {register flop} $::eco_flops {
  set fault [eco_flop_clock_fault $flop]
  if {$fault ne ""} {
    error "eco: [$flop getName] for $register: $fault"
  }
  puts "eco: clock of [$flop getName] from clk_mem through tree buffers, no clock gate"
}
eco_input_nets
eco_connect_patch $change
if {[llength [$block getInsts]] != $instances_before} {
  error "eco: the instance count changed from $instances_before to [llength [$block getInsts]]"
}
puts "eco: $instances_before instances before and after the edit"
estimate_parasitics -placement

# worst slack through the patch at a corner, and where
proc patch_worst {kind corner} {
  set worst ""
  set worst_pin ""
  set pins {}
  dict for {name spare} $::eco_spares {
    lappend pins [get_pins [$spare getName]/Y]
  }
  dict for {register flop} $::eco_flops {
    lappend pins [get_pins [$flop getName]/D]
  }
  foreach pin $pins {
    set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no timed path through the patch at $corner"
  }
  return [list $worst $worst_pin]
}

# A spare gate puts its pin back on the net that it had in A0.
proc eco_restore {spare} {
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || ![dict exists $::spare_nets [$spare getName] $pin]} {
      continue
    }
    set net [dict get $::spare_nets [$spare getName] $pin]
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  $spare setDoNotTouch $held
}

# A gate of the patch moves from one spare to another of its type.
proc eco_move {name spare} {
  set old [dict get $::eco_spares $name]
  set nets {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  eco_restore $old
  foreach {pin net} $nets {
    eco_connect [$spare findITerm $pin] $net
  }
  dict set ::eco_spares $name $spare
}

# Exchange of spares for timing
# A gate on the worst path at SS moves to the free spare of its type nearest
# the midpoint of the cells before and after it on that path, and stays there
# only if the worst setup slack through the patch gains while hold at FF stays
# met. Each trial times the whole top again (about 40 s), so the trials are
# bounded.
lassign [patch_worst max slow] worst worst_pin
puts [format "eco: placement estimate, worst setup slack through the patch %.1f ps (at %s) before the exchange" $worst $worst_pin]
set spare_names [dict create]
dict for {name spare} $::eco_spares {
  dict set spare_names [$spare getName] $name
}
set tried [dict create]
for {set trial 0} {$trial < 16 && $worst < 0} {} {
  set path [find_timing_paths -through [get_pins $worst_pin] -path_delay max -corner slow]
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    set cell [expr {$iterm eq "NULL" || $iterm eq "" ? "" : [$iterm getInst]}]
    if {$cell ne [lindex $cells end]} {
      lappend cells $cell
    }
  }
  set gained 0
  for {set index 1} {$index < [llength $cells] - 1} {incr index} {
    set spare [lindex $cells $index]
    if {$spare eq "" || ![dict exists $spare_names [$spare getName]]} {
      continue
    }
    set name [dict get $spare_names [$spare getName]]
    set neighbours [lmap cell [list [lindex $cells [expr {$index - 1}]] [lindex $cells [expr {$index + 1}]]] {
      expr {$cell eq "" ? [continue] : [eco_center $cell]}
    }]
    set target [eco_mean $neighbours]
    if {$target eq "" || [dict exists $tried "$name $target"]} {
      continue
    }
    dict set tried "$name $target" 1
    set used [dict create]
    dict for {other taken} $::eco_spares {
      dict set used [$taken getName] 1
    }
    set candidate [eco_nearest [eco_free_spares [[$spare getMaster] getName]] $target $used]
    if {[eco_distance [eco_center $candidate] $target] >= [eco_distance [eco_center $spare] $target]} {
      continue
    }
    incr trial
    eco_move $name $candidate
    estimate_parasitics -placement
    lassign [patch_worst max slow] slack slack_pin
    lassign [patch_worst min fast] hold hold_pin
    if {$slack > $worst && $hold >= 0} {
      puts [format "eco: %s from %s to %s, worst setup slack %.1f ps" $name [$spare getName] [$candidate getName] $slack]
      dict unset spare_names [$spare getName]
      dict set spare_names [$candidate getName] $name
      set worst $slack
      set worst_pin $slack_pin
      set gained 1
      break
    }
    puts [format "eco: %s on %s would give %.1f ps of setup and %.1f ps of hold, so it stays on %s" \
      $name [$candidate getName] $slack $hold [$spare getName]]
    eco_move $name $spare
    estimate_parasitics -placement
  }
  if {!$gained} {
    break
  }
}
puts [format "eco: placement estimate, worst setup slack through the patch %.1f ps after the exchange" $worst]

# Nets whose pins are as in A0 again are no longer touched.
set touched {}
foreach net [lsort -unique $::eco_touched] {
  if {![dict exists $connections_before [$net getName]]
      || [dict get $connections_before [$net getName]] ne [eco_connections $net]} {
    lappend touched $net
  }
}
set ::eco_touched $touched
puts "eco: [llength $::eco_touched] nets touched: [lmap net $::eco_touched {$net getName}]"
eco_report_spares $change
eco_patch_timing "placement estimate" {slow fast}
set misses {}
foreach {kind corner} {max slow max fast min slow min fast} {
  lassign [patch_worst $kind $corner] slack slack_pin
  if {$slack < 0} {
    lappend misses [format "%s at %s by %.1f ps (at %s)" [dict get {max setup min hold} $kind] $corner [expr {-$slack}] $slack_pin]
  }
}
foreach miss $misses {
  puts "eco: placement estimate, the patch misses $miss"
}

# A rehearsal on an unrouted database stops here, with the edit written and
# compared. Either way the timing sessions of each corner and mode judge the
# patched paths, the routed stage's on extracted parasitics.
if {$::env(ECO_ESTIMATE)} {
  write_verilog $eco_dir/a1_patched.v
  set flop_names {}
  dict for {register flop} $::eco_flops {
    lappend flop_names $register=[$flop getName]
  }
  eco_run python3 eco/a1/cone.py compare --a0 $eco_dir/a1_patched.v --a1 $::env(ECO_A1_NETLIST) \
    --liberty {*}$slow_libraries --out $eco_dir --ignore {port:scan_out*} --rename {*}$flop_names
  write_db $::env(ECO_RESULTS)/estimate.odb
  exit
}

# Touched nets routed again
# As in the slice, the touched nets are routed in a session of their own, on
# a DEF in which every other net near them is held as a special net. Each
# keeps its VIA12s and the part of its A0 wire that still serves its pins.
set prints [eco_wire_prints]
set touched_names [lmap net $::eco_touched {$net getName}]
set file [open $eco_dir/touched.txt w]
puts $file [join $touched_names "\n"]
close $file
write_def $eco_dir/patched.def
eco_run python3 eco/a1/cone.py held --a0 $eco_dir/patched.def --touched $eco_dir/touched.txt \
  --tech-lef [lindex $lefs 0] --cell-lef {*}[lrange $lefs 1 end] --kept $eco_dir/kept.json \
  --out-def $eco_dir/held.def
set ::env(ECO_LEFS) $lefs

# route, splice and check, in up to three rounds
# Each item that the check finds on a touched net, every net regular, gets a
# routing blockage of its box grown by 50 nm in the held session.
set blockages {}
set ::env(ECO_DEF) $eco_dir/check.def
for {set round 1} {1} {incr round} {
  set file [open $eco_dir/blockages.txt w]
  puts -nonewline $file [join $blockages "\n"]
  close $file
  eco_run openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit eco/a1/unit_route_held.tcl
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
# other files. ORFS's utility scripts read REPORTS_DIR when they are sourced.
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
