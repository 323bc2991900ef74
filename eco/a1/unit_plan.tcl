# Spare assignment of the top's change by eco/a1/spare_plan.py: the data that
# it reads, written from the unpatched database with its timing, and its answer

proc eco_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc eco_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc eco_point {inst} {
  lassign [eco_center $inst] x y
  return "\[[eco_um $x], [eco_um $y]\]"
}

proc eco_pin_property {iterm property} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set value [get_property $pin $property]
  return [expr {$value eq "" ? 0 : $value}]
}

# The clock of a spare flop must come from clk_mem through tree buffers
# alone, or it would miss bounces and clears while a gate above it is off.
# The answer is empty for such a flop, and the reason otherwise.
proc eco_flop_clock_fault {flop} {
  set net [[$flop findITerm CLK] getNet]
  set stages {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $stages] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return "clocked through $master [$driver getName], not from clk_mem through buffers"
    }
    lappend stages [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk_mem] < 0} {
    return "its clock does not reach clk_mem"
  }
  return ""
}

proc eco_plan_dump {path nets_file} {
  global patch_inputs patch_gates patch_outputs
  set block [ord::get_db_block]
  set lines {}

  # candidate A0 nets, the response ports' own nets left out
  set file [open $nets_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set entries {}
  foreach name $names {
    if {[catch {eco_find_net $name} net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lappend pins [eco_point [$iterm getInst]]
    }
    if {$driver eq ""} {
      continue
    }
    lassign [eco_center [$driver getInst]] x y
    set timing {}
    foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
      lappend timing [format {"%s": %.2f} [regsub {_max} $property {}] [eco_pin_property $driver $property]]
    }
    lappend entries [format {%s: {"x": %s, "y": %s, "master": %s, "pin": %s, %s, "pins": [%s]}} \
      [eco_json_string $name] [eco_um $x] [eco_um $y] [eco_json_string [[[$driver getInst] getMaster] getName]] \
      [eco_json_string [[$driver getMTerm] getName]] [join $timing ", "] [join $pins ", "]]
  }
  lappend lines "\"nets\": {[join $entries ",\n "]}"

  # patch inputs with the nets that may carry each
  set entries {}
  foreach entry $patch_inputs {
    lassign $entry port net equivalents
    set new [string match NEW:* $net]
    lappend entries [format {%s: {"new": %s, "nets": [%s]}} [eco_json_string $port] [expr {$new ? "true" : "false"}] \
      [join [lmap name $equivalents {eco_json_string $name}] ", "]]
  }
  lappend lines "\"inputs\": {[join $entries ", "]}"

  set entries {}
  foreach gate $patch_gates {
    lassign $gate name master pins
    set connections [lmap {pin source} $pins {format {%s: %s} [eco_json_string $pin] [eco_json_string $source]}]
    lappend entries [format {{"name": %s, "master": %s, "pins": {%s}}} [eco_json_string $name] \
      [eco_json_string $master] [join $connections ", "]]
  }
  lappend lines "\"gates\": \[[join $entries ",\n "]\]"

  # loads of each changed A0 net, with their required times
  set entries {}
  foreach entry $patch_outputs {
    lassign $entry port source kind target
    if {$kind eq "register"} {
      lappend entries [format {{"source": %s, "kind": "register"}} [eco_json_string $source]]
      continue
    }
    set loads {}
    foreach iterm [[eco_find_net $target] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_center [$iterm getInst]] x y
      set required {}
      foreach edge {rise fall} {
        set arrival [eco_pin_property $iterm arrival_max_$edge]
        set slack [eco_pin_property $iterm slack_max_$edge]
        lappend required [format {"required_%s": %.2f} $edge [expr {$arrival + $slack}]]
      }
      lappend loads [format {{"name": %s, "master": %s, "pin": %s, "x": %s, "y": %s, %s}} \
        [eco_json_string [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        [eco_json_string [[[$iterm getInst] getMaster] getName]] [eco_json_string [[$iterm getMTerm] getName]] \
        [eco_um $x] [eco_um $y] [join $required ", "]]
    }
    lappend entries [format {{"source": %s, "kind": "net", "loads": [%s]}} [eco_json_string $source] [join $loads ", "]]
  }
  lappend lines "\"outputs\": \[[join $entries ", "]\]"

  # free spares of the patch's types, and free flops on the clock's own tree
  set entries {}
  foreach master [lsort -unique [lmap gate $patch_gates {lindex $gate 1}]] {
    set spares [lmap inst [eco_free_spares $master] {
      lassign [eco_center $inst] x y
      format {{"name": %s, "x": %s, "y": %s}} [eco_json_string [$inst getName]] [eco_um $x] [eco_um $y]
    }]
    lappend entries "[eco_json_string $master]: \[[join $spares ", "]\]"
  }
  lappend lines "\"spares\": {[join $entries ",\n "]}"
  set flops {}
  foreach inst [eco_free_spares $::spare_flop] {
    if {[eco_flop_clock_fault $inst] ne ""} {
      continue
    }
    set clock [$inst findITerm CLK]
    lassign [eco_center $inst] x y
    lappend flops [format {{"name": %s, "x": %s, "y": %s, "clock": %.2f}} \
      [eco_json_string [$inst getName]] [eco_um $x] [eco_um $y] [eco_pin_property $clock arrival_max_rise]]
  }
  lappend lines "\"flops\": \[[join $flops ",\n "]\]"
  lappend lines "\"flop_master\": [eco_json_string $::spare_flop]"

  set current [lmap {name spare} $::eco_spares {format {%s: %s} [eco_json_string $name] [eco_json_string [$spare getName]]}]
  dict for {register flop} $::eco_flops {
    lappend current [format {"flop": %s} [eco_json_string [$flop getName]]]
  }
  lappend lines "\"current\": {[join $current ", "]}"

  # the flow's signal wire estimate, in kohm and fF per um
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $file] -> resistance capacitance
  close $file
  lappend lines [format {"wire": {"resistance": %s, "capacitance": %s}} $resistance $capacitance]
  lappend lines [format {"period": %.2f} [get_property [get_clocks clk_mem] period]]

  set file [open $path w]
  puts $file "{[join $lines ",\n"]}"
  close $file
}

# The plan's spares, flop and input nets replace the first assignment.
proc eco_plan_apply {path} {
  global patch_inputs
  source $path
  set block [ord::get_db_block]
  dict for {name spare} $plan_spares {
    dict set ::eco_spares $name [$block findInst $spare]
  }
  dict for {register flop} $::eco_flops {
    dict set ::eco_flops $register [$block findInst $plan_flop]
    puts "eco: register $register on $plan_flop by the plan"
  }
  set chosen [dict create]
  foreach {port net options} $plan_inputs {
    dict set chosen $port [list $net $options]
  }
  set patch_inputs [lmap entry $patch_inputs {
    lassign $entry port net equivalents
    if {[dict exists $chosen $port]} {
      lassign [dict get $chosen $port] net options
      if {$net ne [lindex $entry 1]} {
        puts "eco: patch input $port reads $net by the plan"
      }
      list $port $net [list $net]
    } else {
      set entry
    }
  }]
}
