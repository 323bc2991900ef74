# Metal-only change on a routed block: steps shared by the revision scripts
# Environment: ECO_DIR (work folder) and PLATFORM_DIR

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# the flow's cell libraries of a corner, in its order
proc eco_cell_libraries {corner} {
  set files {}
  foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

proc eco_run {args} {
  puts "eco: $args"
  exec {*}$args >@ stdout 2>@ stderr
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the pins of a net, its driver left out when asked
proc eco_net_center {net {loads_only 0}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$loads_only && [$iterm isOutputSignal]} {
      continue
    }
    lappend points [eco_center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return [eco_mean $points]
}

proc eco_mean {points} {
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The netlist writer drops the escapes that the database keeps on brackets
# inside names, though not on the bit of a port bus.
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  regsub {\\\[(\d+)\\\]$} $escaped {[\1]} port_bit
  foreach candidate [list $name $escaped $port_bit] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name in the database"
}

# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing. A gate's output must also carry A0's stub
# (flow/lib/spare_stubs.tcl), a one-pin net with a VIA12, because a metal
# change can't add a VIA12 on a bare pin.
proc eco_free_spares {master_name} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set is_free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI}
          && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set is_free 0
      }
      if {[$iterm isOutputSignal] && ![string match SDF* $master_name]
          && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [$net getWire] eq "NULL")} {
        set is_free 0
      }
    }
    if {$is_free} {
      lappend free $inst
    }
  }
  return $free
}

proc eco_nearest {candidates point taken} {
  set best ""
  foreach inst $candidates {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare left near $point"
  }
  return $best
}

# Spare cells for the mapped patch: each gate goes to the nearest free spare
# of its type, seen from the pins that it connects, in a few passes. A new
# register's flop sits nearest the inputs of its data cone.
proc eco_assign_spares {change} {
  global patch_inputs patch_gates patch_outputs
  set points [dict create]
  foreach entry $patch_inputs {
    lassign $entry port net
    if {![string match NEW:* $net]} {
      dict set points "input $port" [eco_net_center [eco_find_net $net]]
    }
  }
  foreach entry $patch_outputs {
    lassign $entry port source kind target
    if {$kind eq "net"} {
      dict set points $source [eco_net_center [eco_find_net $target] 1]
    }
  }

  set taken [dict create]
  set ::eco_flops [dict create]
  foreach entry $patch_outputs {
    lassign $entry port source kind target
    if {$kind ne "register"} {
      continue
    }
    set known {}
    dict for {key point} $points {
      if {$point ne ""} {
        lappend known $point
      }
    }
    set flop [eco_nearest [eco_free_spares $::spare_flop] [eco_mean $known] $taken]
    dict set taken [$flop getName] 1
    dict set ::eco_flops $target $flop
    dict set points $source [eco_center $flop]
    foreach input $patch_inputs {
      if {[lindex $input 1] eq "NEW:$target.QN"} {
        dict set points "input [lindex $input 0]" [eco_center $flop]
      }
    }
    puts "eco: register $target on [$flop getName]"
  }

  set free [dict create]
  set ::eco_spares [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set used $taken
    foreach gate $patch_gates {
      lassign $gate name master pins
      set known {}
      foreach {pin source} $pins {
        if {[dict exists $points $source] && [dict get $points $source] ne ""} {
          lappend known [dict get $points $source]
        }
      }
      if {![dict exists $free $master]} {
        dict set free $master [eco_free_spares $master]
      }
      set spare [eco_nearest [dict get $free $master] [eco_mean $known] $used]
      dict set used [$spare getName] 1
      dict set ::eco_spares $name $spare
      foreach {pin source} $pins {
        if {[string match net* $source] && $pin eq "Y"} {
          dict set points $source [eco_center $spare]
        }
      }
    }
  }
}

# Of the A0 nets with the input's value, the one nearest the gates that read it
proc eco_input_nets {} {
  global patch_inputs patch_gates
  set ::eco_input_nets [dict create]
  foreach entry $patch_inputs {
    lassign $entry port net equivalents
    if {[string match NEW:* $net]} {
      set register [regsub {^NEW:(.*)\.QN$} $net {\1}]
      set flop [dict get $::eco_flops $register]
      dict set ::eco_input_nets $port [[$flop findITerm QN] getNet]
      continue
    }
    set readers {}
    foreach gate $patch_gates {
      lassign $gate name master pins
      foreach {pin source} $pins {
        if {$source eq "input $port"} {
          lappend readers [eco_center [dict get $::eco_spares $name]]
        }
      }
    }
    set point [eco_mean $readers]
    set best ""
    foreach name $equivalents {
      set candidate [eco_find_net $name]
      set distance [expr {$point eq "" ? 0 : [eco_distance [eco_net_center $candidate] $point]}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    dict set ::eco_input_nets $port $best
  }
}

# Spares are dont_touch, which the database enforces on every edit, so the
# flag is lifted for the edit and set again.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched $old
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::eco_touched $net
}

# The netlist edit: spare inputs leave the tie nets, the patch nets are made,
# and the loads of each changed A0 net move to the patch output. A patch may
# read the old value of the net that it replaces, so the spares' own pins stay
# on that net.
proc eco_connect_patch {change} {
  global patch_gates patch_outputs
  set block [ord::get_db_block]
  set ::eco_touched {}
  set nets [dict create]
  dict for {port net} $::eco_input_nets {
    dict set nets "input $port" $net
  }
  set spare_names {}
  dict for {name spare} $::eco_spares {
    lappend spare_names [$spare getName]
  }
  foreach gate $patch_gates {
    lassign $gate name master pins
    set spare [dict get $::eco_spares $name]
    foreach {pin source} $pins {
      if {![dict exists $nets $source]} {
        set net_name "a1_${change}_[string map {{net } {} _ {}} $source]"
        dict set nets $source [odb::dbNet_create $block $net_name]
      }
      eco_connect [$spare findITerm $pin] [dict get $nets $source]
    }
  }
  foreach entry $patch_outputs {
    lassign $entry port source kind target
    set net [dict get $nets $source]
    if {$kind eq "register"} {
      set flop [dict get $::eco_flops $target]
      lappend ::eco_touched [[$flop findITerm QN] getNet]
      eco_connect [$flop findITerm D] $net
      puts "eco: [$flop getName] D from [$net getName], QN [[[$flop findITerm QN] getNet] getName]"
      continue
    }
    set old [eco_find_net $target]
    set moved 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $spare_names} {
        eco_connect $iterm $net
        incr moved
      }
    }
    foreach bterm [$old getBTerms] {
      $bterm disconnect
      $bterm connect $net
      incr moved
    }
    puts "eco: $moved loads of [$old getName] to [$net getName]"
  }
  set ::eco_touched [lsort -unique $::eco_touched]
  puts "eco: [llength $::eco_touched] nets touched: [lmap net $::eco_touched {$net getName}]"
}

# spare gates in use, and the distance to the farthest cell that each one meets
proc eco_report_spares {change} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kinds [dict create]
  dict for {name spare} $::eco_spares {
    dict incr kinds [[$spare getMaster] getName]
  }
  puts "eco: $change uses [dict size $::eco_spares] spare gates and [dict size $::eco_flops] spare flops"
  dict for {master count} $kinds {
    puts "eco:   $count $master"
  }
  dict for {name spare} $::eco_spares {
    set farthest 0
    set farthest_name ""
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $spare} {
          continue
        }
        set distance [eco_distance [eco_center $spare] [eco_center $inst]]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_name [$inst getName]
        }
      }
    }
    lassign [eco_center $spare] x y
    puts [format "eco:   %s on %s (%s) at (%.2f, %.2f) um, farthest cell %.2f um away (%s)" \
      $name [$spare getName] [[$spare getMaster] getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [expr {double($farthest) / $dbu}] $farthest_name]
  }
}

# Setup and hold through the patch at each corner named, or at the only one
proc eco_patch_timing {label {corners {""}}} {
  set pins {}
  dict for {name spare} $::eco_spares {
    lappend pins [get_pins [$spare getName]/Y]
  }
  dict for {register flop} $::eco_flops {
    lappend pins [get_pins [$flop getName]/D] [get_pins [$flop getName]/QN]
  }
  foreach corner $corners {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach kind {max min} {
      set worst ""
      foreach pin $pins {
        set path [find_timing_paths -through $pin -path_delay $kind {*}$corner_option]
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
      puts [format "eco: %s, %s: worst slack through the patch %.1f ps (at %s)" \
        [string trimright "$label $corner"] [dict get {max setup min hold} $kind] $worst $worst_pin]
      report_checks -through [get_pins $worst_pin] -path_delay $kind {*}$corner_option \
        -fields {slew cap fanout} -digits 1
    }
  }
}

# wire of every net, to find which the router changed
proc eco_wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set prints [$net getName] none
    } else {
      dict set prints [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $prints
}
