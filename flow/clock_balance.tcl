# CLOCK BALANCING
# The tree builder balances gated branches against free ones only coarsely, so after the tree
# each group of clock pins on one net that arrives early is given one more buffer in front,
# round after round, until it is within a tolerance of the target. Arrivals are the latest
# at the slow corner. Macro clock gates are aimed a fixed amount ahead of the registers: the
# filter banks' clocks and the type buffers' read clocks by the macro lead. The type buffers'
# write clocks take their write data from the record queue's head at the end of a long path,
# so each is aimed from the registers that launch into its write pins instead: the write lead
# ahead of the latest of them, and never later than the write lead ahead of the mean of all
# registers, which the own clock check asks of every macro clock. The head registers that
# select a record arrive late in the queue's tree and the 2,048 entry registers early, so the
# mean of the launching registers left the write clocks 38 ps ahead of the head (run
# base-chain). Aimed at a common target 20 ps ahead, they had arrived 28 ps ahead of the head
# registers in the base and 90 ps ahead in the trimmed revision (run record release). The
# write pins' hold at FF had 31 to 42 ps to spare in the base and 16 to 35 in the trimmed
# revision, and a clock lifted by some amount at SS moves by about half as much at FF.

namespace eval clock_balance {}

proc clock_balance::is_write_clock {pin} {
  return [expr {[string match *type_buffer* [get_full_name $pin]] && [get_name $pin] eq "wclk"}]
}

# Latest SS arrival of the registers that launch into a macro's write pins.
proc clock_balance::launch_latest {macro_pin} {
  set inst [get_cells -of_objects $macro_pin]
  set data_pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[string match w* [get_name $pin]] && [get_name $pin] ne "wclk"} {
      lappend data_pins $pin
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 40 "No register launches into the write pins of [get_full_name $inst]"
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

proc clock_balance::register_mean {clock} {
  set arrivals [lmap pin [clock_balance::register_pins $clock] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_balance::macro_pins {clock} {
  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $inst -filter "name == rclk || name == wclk"] {
      set dma_side [expr {[string match *type_buffer* [get_full_name $pin]] && [get_name $pin] eq "rclk"}]
      if {$clock ne "cfg_clk" && ($clock eq "dma_clk") == $dma_side} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The macros are sequential in Liberty, so their clock pins are taken out of the registers.
proc clock_balance::register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_balance::location {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}]]
}

# Groups of load pins, keyed by net and kind, each with the arrival it is judged by and the
# arrival it is aimed at.
proc clock_balance::groups {clock target macro_lead write_lead} {
  set groups [dict create]
  foreach pin [clock_balance::register_pins $clock] {
    set key "[get_full_name [get_nets -of_objects $pin]] register $target"
    dict lappend groups $key [list $pin [get_property $pin arrival_max_rise]]
  }
  set register_mean [clock_balance::register_mean $clock]
  foreach pin [clock_balance::macro_pins $clock] {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    if {[clock_balance::is_write_clock $pin]} {
      set aim [expr {min([clock_balance::launch_latest $pin], $register_mean) - $write_lead}]
      set key "[get_full_name [get_nets -of_objects $gate_clock]] write $aim"
    } else {
      set key "[get_full_name [get_nets -of_objects $gate_clock]] macro [expr {$target - $macro_lead}]"
    }
    dict lappend groups $key [list $gate_clock [get_property $pin arrival_max_rise]]
  }
  return $groups
}

# The target is a quantile of the register arrivals, or later where a macro would otherwise
# not lie ahead of the registers.
proc clock_balance::target {clock quantile macro_lead write_lead} {
  set arrivals {}
  foreach pin [clock_balance::register_pins $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
  foreach pin [clock_balance::macro_pins $clock] {
    if {[clock_balance::is_write_clock $pin]} continue
    set target [expr {max($target, [get_property $pin arrival_max_rise] + $macro_lead)}]
  }
  return $target
}

# Pins more than 30 um apart get buffers of their own: one buffer for a leaf net that joined a
# reset synchronizer at the west edge with registers 100 um east drove 143 ps of clock slew at
# TT and left its group 40 ps late (run base-aim). A group is halved across its longer side
# until each part spans at most 30 um.
proc clock_balance::clusters {pins} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    lappend points [list $pin $x $y]
  }
  set result {}
  set queue [list $points]
  while {[llength $queue]} {
    set queue [lassign $queue part]
    set xs [lsort -integer [lmap point $part {lindex $point 1}]]
    set ys [lsort -integer [lmap point $part {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $part] < 2 || max($width, $height) <= 30 * $units} {
      lappend result [lmap point $part {lindex $point 0}]
      continue
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set part [lsort -integer -index $index $part]
    set half [expr {[llength $part] / 2}]
    lappend queue [lrange $part 0 $half-1] [lrange $part $half end]
  }
  return $result
}

# A group of more than 16 clock pins gets a stronger buffer, which keeps the clock slew limit.
proc clock_balance::round {clock target macro_lead write_lead tolerance tag} {
  set inserted 0
  dict for {key members} [clock_balance::groups $clock $target $macro_lead $write_lead] {
    lassign [lrange $key end-1 end] kind aim
    set pins {}
    set total 0.0
    foreach member $members {
      lappend pins [lindex $member 0]
      set total [expr {$total + [lindex $member 1]}]
    }
    set mean [expr {$total / [llength $members]}]
    if {$mean >= $aim - $tolerance} continue
    if {$kind ne "register"} {
      set pins [lsort -unique $pins]
    }
    foreach cluster [clock_balance::clusters $pins] {
      set cell [expr {[llength $cluster] > 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
      set name clock_balance_${tag}_$inserted
      insert_buffer -buffer_cell $cell -load_pins $cluster -location [clock_balance::location $cluster] \
        -buffer_name $name -net_name ${name}_net
      [[sta::sta_to_db_pin [lindex $cluster 0]] getNet] setSigType CLOCK
      incr inserted
    }
  }
  return $inserted
}

proc clock_balance {clock quantile macro_lead write_lead tolerance rounds {target ""}} {
  estimate_parasitics -placement
  if {$target eq ""} {
    set target [clock_balance::target $clock $quantile $macro_lead $write_lead]
  }
  utl::report [format "Clock balance %s: target %.1f ps, macros %.1f ps ahead, write clocks %.1f ps ahead of their launching registers" \
    $clock $target $macro_lead $write_lead]
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted [clock_balance::round $clock $target $macro_lead $write_lead $tolerance ${clock}_$round]
    utl::report "Clock balance $clock round $round: $inserted buffers"
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}

# GATE BALANCING
# A branch is the registers whose nearest clock gate above is that gate. A branch whose mean
# arrives more than the tolerance before the target gets a buffer in front of its gate, round
# after round, as long as its latest register stays within the overshoot after the target. One
# BUFx4f in front of a gate adds about 15 ps at SS. The target is returned, and the leaf
# balancing keeps it, since the quantile of the shifted arrivals lies later.
proc clock_balance::branch_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc clock_balance_gates {clock quantile macro_lead write_lead tolerance overshoot rounds} {
  estimate_parasitics -placement
  set target [clock_balance::target $clock $quantile $macro_lead $write_lead]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set branches [dict create]
    foreach pin [clock_balance::register_pins $clock] {
      set gate [clock_balance::branch_gate [sta::sta_to_db_pin $pin]]
      if {$gate ne ""} {
        dict lappend branches [$gate getName] [get_property $pin arrival_max_rise]
      }
    }
    set inserted 0
    dict for {name arrivals} $branches {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$mean >= $target - $tolerance || $latest + 15.0 > $target + $overshoot} continue
      lassign [[$block findInst $name] getLocation] x y
      set buffer gate_balance_${clock}_${round}_$inserted
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      [[[$block findInst $name] findITerm CLK] getNet] setSigType CLOCK
      incr inserted
    }
    utl::report [format "Gate balance %s round %d: %d buffers, target %.1f ps" $clock $round $inserted $target]
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
  return $target
}
