# Detailed router's DRC on the spliced wires of the touched nets, with every net as a regular net
# Environment: ECO_DIR (touched.txt in, check_drc.rpt and check_items.txt out), ECO_DEF, ECO_LEFS and ECO_THREADS

set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# box of the touched nets' cells
# The box is that of the cells that each touched net joins, widened by 3 um,
# because a wire's own box is out of reach from Tcl.
set file [open $::env(ECO_DIR)/touched.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
set xs {}
set ys {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell_box [[$iterm getInst] getBBox]
    lappend xs [$cell_box xMin] [$cell_box xMax]
    lappend ys [$cell_box yMin] [$cell_box yMax]
  }
}
if {[llength $xs] == 0} {
  error "eco: no touched net joins a cell"
}
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $box -output_file $::env(ECO_DIR)/check_drc.rpt

# Markers between untouched nets are A0's and stay out of the count.
set file [open $::env(ECO_DIR)/check_drc.rpt]
set lines [split [read $file] "\n"]
close $file
set dbu [$block getDbUnitsPerMicron]
set count 0
set others 0
set items [open $::env(ECO_DIR)/check_items.txt w]
foreach {type sources bbox} [lsearch -all -inline -regexp $lines {^(violation type|\s*srcs|\s*bbox)}] {
  set names [lmap source [lrange [string trim $sources] 1 end] {regsub {^net:} $source {}}]
  if {[llength [lmap name $names {expr {$name in $touched ? $name : [continue]}}]] > 0} {
    puts "eco: check [string range $type 16 end]: [join $names { and }], [string trim $bbox]"
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $bbox -> x0 y0 x1 y1 layer]} {
      error "eco: no box in $bbox"
    }
    puts $items [join [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]]
    incr count
  } else {
    incr others
  }
}
close $items
puts "eco: check in ([join $box { }]) dbu: $count DRC items on touched nets, $others between other nets"
