set stage_database $::env(DATABASE)
source [file dirname [info script]]/../flow/setup.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# BRANCH OF EACH REGISTER
# A register's branch is the first clock gate above it, or the root where none is.
proc branch_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set branches [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} continue
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] ok x y
  set gate [branch_gate $db_pin]
  set key [expr {$gate eq "" ? "root" : [$gate getName]}]
  dict lappend branches $key [list [get_property $pin arrival_max_rise] [expr {double($x) / $units}]]
}

# REPORT
puts "CLOCK BRANCHES: clk_core registers by clock gate, SS late arrivals in ps, sorted by mean"
set rows {}
dict for {key members} $branches {
  set arrivals [lmap member $members {lindex $member 0}]
  set xs [lmap member $members {lindex $member 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gate_arrival ""
  set driver ""
  if {$key ne "root"} {
    set gate_arrival [format %.1f [get_property [get_pins $key/CLK] arrival_max_rise]]
    set clock_net [[[[ord::get_db_block] findInst $key] findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
  }
  lappend rows [list $mean $key [llength $members] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $gate_arrival $driver]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row mean key count low high west east gate_arrival driver
  puts [format "%-56s %5d  mean %6.1f  %6.1f to %6.1f  x %5.1f to %5.1f um  gate %6s from %s" \
    [string map {\\ {}} $key] $count $mean $low $high $west $east $gate_arrival $driver]
}
