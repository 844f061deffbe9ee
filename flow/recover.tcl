set stage_database $::env(BUILD)/eco/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/recover
set db [ord::get_db]
set block [ord::get_db_block]

# ECO SWAPS
set swaps [dict create]
set list [open $::env(BUILD)/eco/vt_swaps.txt]
foreach line [split [read $list] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    utl::error FLW 90 "threshold-voltage swap not applicable: $line"
  }
  $inst swapMaster [$db findMaster $master]
  dict set swaps $name $master
}
close $list

# REROUTED PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/eco/reroute.spef
}
utl::report "before recovery:"
report_clocks ss max
report_clocks ff min
report_power -corner tt

# POWER RECOVERY
# A cell of a lower threshold voltage than it needs is moved one flavour up (SLVT to LVT, LVT to
# RVT), which keeps its footprint and pins, so the routing stands. On the eight-bank level's
# placement, every logic cell moved to RVT cut the logic cells' internal power at TT by 15%
# (OpenSTA's default activity). Each round takes
# every cell whose worst setup slack at SS, on its inputs and outputs, exceeds the round's
# threshold, and then undoes the swaps on each path that fell below the guard band, until no
# path is short. The thresholds fall from 120 ps to the guard band plus 20 ps. Swaps on a path
# that misses hold at FF are undone, as is the swap of a driver whose net breaks a slew or
# capacitance limit. A cell whose swap was undone is not tried again. Clock network cells keep
# their flavour.
set guard 25.0

# Worst setup slack on any pin of each instance, from one pass over the pins.
proc instance_slacks {} {
  set slacks [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if {$slack eq ""} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc slower {master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return [regsub {_SL$} $master {_L}]
  }
  if {[string match *_ASAP7_75t_L $master]} {
    return [regsub {_L$} $master {_R}]
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_balance|gate_balance)} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[slower $master] ne "" && [$db findMaster [slower $master]] ne "NULL"} {
    lappend candidates $inst
  }
}
utl::report "Power recovery: [llength $candidates] candidate cells, guard band $guard ps"

set recovered [dict create]
set refused [dict create]
set slew_faults [sta::max_slew_violation_count]
set capacitance_faults [sta::max_capacitance_violation_count]
foreach threshold [list 120 90 70 55 [expr {$guard + 20}]] {
  for {set pass 0} {$pass < 4} {incr pass} {
    set round [dict create]
    set slacks [instance_slacks]
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      set up [slower $master]
      set name [$inst getName]
      if {$up ne "" && [$db findMaster $up] ne "NULL" && ![dict exists $refused $name]
          && [dict exists $slacks $name] && [dict get $slacks $name] > $threshold} {
        dict set round [$inst getName] $master
        $inst swapMaster [$db findMaster $up]
      }
    }
    if {[dict size $round] == 0} break

    # SHORT PATHS
    set undone 0
    for {set repair 0} {$repair < 20} {incr repair} {
      set fixed 0
      foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $guard] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $round $name]} {
            [$block findInst $name] swapMaster [$db findMaster [dict get $round $name]]
            dict unset round $name
            dict set refused $name 1
            incr fixed
          }
        }
      }
      incr undone $fixed
      if {$fixed == 0} break
    }

    # HOLD, SLEW AND CAPACITANCE
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $round $name]} {
          [$block findInst $name] swapMaster [$db findMaster [dict get $round $name]]
          dict unset round $name
          dict set refused $name 1
          incr undone
        }
      }
    }
    if {[sta::max_slew_violation_count] > $slew_faults
        || [sta::max_capacitance_violation_count] > $capacitance_faults} {
      with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
      foreach line [split $violators \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set name [get_full_name [get_cells -of_objects $driver]]
          if {[dict exists $round $name]} {
            [$block findInst $name] swapMaster [$db findMaster [dict get $round $name]]
            dict unset round $name
            dict set refused $name 1
            incr undone
          }
        }
      }
      if {[sta::max_slew_violation_count] > $slew_faults
          || [sta::max_capacitance_violation_count] > $capacitance_faults} {
        dict for {name master} $round {
          [$block findInst $name] swapMaster [$db findMaster $master]
        }
        utl::report "Power recovery above $threshold ps, pass $pass: [dict size $round] swaps undone, since a slew or capacitance fault remained"
        break
      }
    }
    dict for {name master} $round {
      if {![dict exists $recovered $name]} {
        dict set recovered $name $master
      }
    }
    utl::report [format "Power recovery above %.0f ps, pass %d: %d swaps kept, %d undone" \
      $threshold $pass [dict size $round] $undone]
  }
}
utl::report "Power recovery: [dict size $recovered] cells moved to a higher threshold voltage"

dict for {name master} $recovered {
  dict set swaps $name [[[$block findInst $name] getMaster] getName]
}
set list [open $::env(BUILD)/recover/vt_swaps.txt w]
dict for {name master} $swaps {
  puts $list [list $name $master]
}
close $list

utl::report "after recovery:"
report_clocks ss max
report_clocks ff min
shift_hold_constraints
report_clocks ss min
report_clocks ff min
read_sdc $::env(SDC)
report_check_types -max_slew -max_capacitance -violators
report_power -corner tt
