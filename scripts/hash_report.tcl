set stage_database $::env(BUILD)/final.odb
source [file dirname [info script]]/../flow/setup.tcl
if {"ss" ni $::corners || "tt" ni $::corners} {
  utl::error FLW 70 "Hash report: needs the ss and tt corners, not $::corners"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets from a set of nets forward through logic to the next registers, clock gates and macro
# pins, which are returned as endpoints. Scan inputs are not followed, so a chain hop does not
# pull the next flop in.
proc fanout_cone {start_nets} {
  set cone [dict create]
  set endpoints [dict create]
  set pending $start_nets
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] ni {SI SE}} {
          dict set endpoints [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $cone $endpoints]
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# F0 FIELD REGISTERS
# Synthesis names a register after its output net, and the hash's H2 registers drive nets
# named after the filter's ports (filter.hash_record, filter.banks[0].slice.digest_*), so
# they are found by structure as the registers behind the H1 registers. Those whose outputs
# reach a bank slice hold the F0 fields, and the rest are the record delay.
set h1_registers {}
foreach inst [$block getInsts] {
  if {[string match hash.h1_*_reg [$inst getName]]} {
    lappend h1_registers $inst
  }
}
if {[llength $h1_registers] == 0} {
  utl::error FLW 71 "Hash report: no H1 register found"
}
set f0_registers {}
set record_registers {}
dict for {name inst} [lindex [fanout_cone [output_nets $h1_registers]] 1] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set loads [dict keys [lindex [fanout_cone [output_nets [list $inst]]] 1]]
  if {[llength [lsearch -all -glob $loads filter.banks*.slice.*]] > 0} {
    lappend f0_registers $inst
  } else {
    lappend record_registers $inst
  }
}
if {[llength $f0_registers] == 0} {
  utl::error FLW 72 "Hash report: no register behind the H1 registers reaches a bank slice"
}
puts "HASH REPORT: registers behind the H1 registers"
puts [format "%-36s %6d" "F0 fields (into the bank slices)" [llength $f0_registers]]
puts [format "%-36s %6d" "no bank slice load (record delay)" [llength $record_registers]]

# PLACES
proc x_spread {label insts} {
  set xs [lsort -real [lmap inst $insts {
    expr {[lindex [$inst getLocation] 0] / double($::units)}
  }]]
  set last [expr {[llength $xs] - 1}]
  puts [format "%-36s %6d cells, x %6.1f %6.1f %6.1f um" $label [llength $xs] \
    [lindex $xs [expr {int(0.1 * $last)}]] [lindex $xs [expr {int(0.5 * $last)}]] \
    [lindex $xs [expr {int(0.9 * $last)}]]]
}
puts "HASH REPORT: places, x of the cells at 10%, 50% and 90%"
x_spread "H1 registers" $h1_registers
x_spread "F0 field registers" $f0_registers
x_spread "no bank slice load" $record_registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  puts [format "%-52s x %6.1f to %6.1f um" [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
}

# TIMING AT SS
set f0_cells [lmap inst $f0_registers {get_cells [$inst getName]}]
puts "HASH REPORT: setup at ss, the hash's registers into the filter"
report_checks -path_delay max -corner ss -from [get_cells hash.*_reg] -to [get_cells filter.*] \
  -format end -group_path_count 3
puts "HASH REPORT: setup at ss, the F0 field registers into each bank slice"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^filter\.banks\\\[([0-9]+)\\\]\.slice\.table_macro\.macro$} $name -> bank]} continue
  set path [find_timing_paths -path_delay max -corner ss -from $f0_cells \
              -to [get_cells -regexp "filter\\.banks\\\[$bank\\\]\\.slice\\..*"]]
  if {$path eq ""} {
    utl::error FLW 73 "Hash report: no path from the F0 field registers into bank $bank"
  }
  puts [format "bank %d %8.1f ps  %s from %s" $bank [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match filter.banks*.slice.* [$inst getName]]
      && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
puts "HASH REPORT: setup at ss, the F0 field registers into the bank slices' clock gates"
report_checks -path_delay max -corner ss -from $f0_cells -to $gate_enables -format end \
  -group_path_count 3
report_checks -path_delay max -corner ss -from $f0_cells -fields {fanout cap slew} -digits 1

# ROUTED WIRE
# Every net from the F0 field registers to the next registers and macro pins. The distribution
# nets are the registers' own nets and the repeater trees behind them, before any logic.
set cone [lindex [fanout_cone [output_nets $f0_registers]] 0]
set distribution [dict create]
set pending [output_nets $f0_registers]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  dict set distribution [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pending {*}[output_nets [list $inst]]
    }
  }
}
close [file tempfile wire_file .csv]
suppress_message GRT 240
report_wire_length -net [lmap name [dict keys $cone] {get_nets $name}] -detailed_route \
  -file $wire_file
set wire_table [open $wire_file]
gets $wire_table
set lengths [dict create]
while {[gets $wire_table line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] tool name length
  dict set lengths $name $length
}
close $wire_table
file delete $wire_file
set cone_length 0.0
set distribution_length 0.0
set unrouted {}
foreach name [dict keys $cone] {
  if {![dict exists $lengths $name] || [dict get $lengths $name] == 0} {
    lappend unrouted $name
    continue
  }
  set cone_length [expr {$cone_length + [dict get $lengths $name]}]
  if {[dict exists $distribution $name]} {
    set distribution_length [expr {$distribution_length + [dict get $lengths $name]}]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 74 "Hash report: [llength $unrouted] nets of the F0 fields have no routed wire,\
    such as [lindex $unrouted 0]"
}
puts "HASH REPORT: routed wire of the F0 fields"
puts [format "%-36s %6d nets %9.1f um" "to the next registers" [dict size $cone] $cone_length]
puts [format "%-36s %6d nets %9.1f um" "of them, the distribution" [dict size $distribution] \
  $distribution_length]

# SWITCHING POWER AT TT
# No activity is set, so the tool's default input activity is propagated. The switching power
# of a cell is that of the net it drives.
report_power -corner tt
set scene [sta::find_scene tt]
set design [sta::design_power $scene]
puts "HASH REPORT: switching power at tt"
foreach {label nets} [list "to the next registers" [dict keys $cone] \
                        "of them, the distribution" [dict keys $distribution]] {
  set drivers [dict create]
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set switching 0.0
  foreach name [dict keys $drivers] {
    set switching [expr {$switching + [lindex [sta::instance_power [get_cells $name] $scene] 1]}]
  }
  puts [format "%-36s %7.3f mW of %.3f mW switching (%.2f%%) and %.3f mW in all" $label \
    [expr {$switching * 1e3}] [expr {[lindex $design 1] * 1e3}] \
    [expr {100.0 * $switching / [lindex $design 1]}] [expr {[lindex $design 3] * 1e3}]]
}
