set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/dge/cts/tree.odb"}]
set window 30.0
set failures 0
set items 0

proc verdict {check ok message} {
  global failures items
  incr items
  if {$ok} {
    puts "ok    $check: $message"
  } else {
    puts "FAIL  $check: $message"
    incr failures
  }
}

proc finish {} {
  global failures items database
  if {$failures} {
    puts "clock_report: FAIL, $failures of $items items on $database"
    exit 1
  }
  puts "clock_report: PASS, $items items on $database"
  exit 0
}

proc ps {value} {
  return [format %.1f $value]
}

# INPUTS
set spef {}
foreach corner {ss ff} {
  set key SPEF_[string toupper $corner]
  if {[info exists ::env($key)]} {
    dict set spef $corner $::env($key)
  }
}
set inputs [list $database {*}[dict values $spef]]
if {[dict size $spef] == 1} {
  verdict inputs 0 "SPEF_SS and SPEF_FF must be given together, got [dict keys $spef] only"
  finish
}
foreach file $inputs {
  if {![file readable $file]} {
    verdict inputs 0 "$file cannot be read"
    finish
  }
}

# DESIGN AND CONSTRAINTS
# The SDC is read with the tree marked as built, so the clocks are propagated and the port
# delays refer to the mean register arrival.
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 2
}
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/dge_func.sdc
}
set ::clock_tree_built 1
set stage_database $database
source flow/setup.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Clock wires are estimated on M5, as in the clock tree stage, where the tree is routed.
if {[dict size $spef]} {
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
  set parasitics "SPEF"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CLOCK PINS
# Macros are found by their LEF class, and their clock pins by the Liberty clock attribute.
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set macro_pins {}
foreach master [dict keys $macro_masters] {
  set clock_ports {}
  foreach port [get_lib_pins -quiet */$master/*] {
    if {[get_property $port is_clock]} {
      lappend clock_ports [get_name $port]
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clock_ports} {
        lappend macro_pins $pin
      }
    }
  }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}

# ARRIVAL SEARCH
# The path queries below read stored arrivals and start no search. An arrival query at the
# deepest clock pin makes the timer search up to that level only, which covers every clock
# pin and skips most of the data paths.
set clock_pins [concat $register_pins $macro_pins]
get_property [lindex $clock_pins 0] arrival_max_rise
set deepest [lindex $clock_pins 0]
set deepest_level -1
foreach pin $clock_pins {
  foreach vertex [$pin vertices] {
    if {$vertex ne "NULL" && [$vertex level] > $deepest_level} {
      set deepest $pin
      set deepest_level [$vertex level]
    }
  }
}
get_property $deepest arrival_max_rise

# ARRIVALS
# The latest rising arrival at SS and the earliest at FF, as setup and hold see them.
set corners {ss max ff min}
proc clock_arrivals {pin} {
  global corners
  set result {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach {corner min_max} $corners {
      set paths [$vertex path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [split [$path tag]]
        if {[lindex $tag 1] ne $corner || [string first "(clock prop)" [$path tag]] < 0} continue
        set clock [lindex $tag 3]
        set arrival [expr {[$path arrival] * 1e12}]
        if {[dict exists $result $corner $clock]} {
          set other [dict get $result $corner $clock]
          set arrival [expr {$min_max eq "max" ? max($arrival, $other) : min($arrival, $other)}]
        }
        dict set result $corner $clock $arrival
      }
      $paths finish
    }
  }
  return $result
}

set clocks {clk_core dma_clk cfg_clk}
set missing {}
set arrivals {}
set pin_clock {}
set instance_pin {}
set members {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set found [clock_arrivals $pin]
    set complete [expr {[dict size $found] == 2}]
    dict for {corner by_clock} $found {
      set complete [expr {$complete && [dict size $by_clock] == 1}]
    }
    if {!$complete} {
      lappend missing "$name ([expr {[dict size $found] ? [dict get $found] : {no arrival}}])"
      continue
    }
    set clock [lindex [dict keys [dict get $found ss]] 0]
    dict set pin_clock $name $clock
    if {$kind eq "register"} {
      dict set instance_pin [string range $name 0 [expr {[string last / $name] - 1}]] $name
    }
    foreach corner {ss ff} {
      dict set arrivals $corner $name [dict get $found $corner $clock]
    }
    dict lappend members "$kind $clock" $name
  }
}
verdict propagated [expr {[llength $register_pins] && [llength $macro_pins] && [llength $missing] == 0}] \
  "[llength $register_pins] register and [llength $macro_pins] macro clock pins, [llength $missing]\
 without one propagated arrival per corner [lrange $missing 0 4]"

# INSERTION DELAY AND SKEW
puts [format "%-9s %-7s %9s %9s %9s %9s %9s" clock corner registers min mean max skew]
set mean {}
foreach clock $clocks {
  if {![dict exists $members "register $clock"]} {
    verdict registers/$clock 0 "no register clock pin with a propagated $clock arrival"
    continue
  }
  set names [dict get $members "register $clock"]
  foreach corner {ss ff} {
    set values [lsort -real [lmap name $names {dict get $arrivals $corner $name}]]
    dict set mean $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-7s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
      [lindex $values 0] [dict get $mean $clock $corner] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# MACRO CLOCK PINS
# The macros are aimed early, for the read path and the inputs' hold, so no macro clock pin
# may arrive after the mean of its clock's registers.
foreach clock $clocks {
  if {![dict exists $members "macro $clock"] || ![dict exists $mean $clock]} continue
  foreach name [dict get $members "macro $clock"] {
    set early 1
    set offsets {}
    foreach corner {ss ff} {
      set offset [expr {[dict get $arrivals $corner $name] - [dict get $mean $clock $corner]}]
      set early [expr {$early && $offset <= 0.0}]
      lappend offsets "$corner [ps $offset]"
    }
    verdict macro_early/$clock $early "$name on $clock, [join $offsets {, }] ps from the register mean"
  }
}

# PORT REGISTERS
# Registers that a port reaches directly, through logic only, grouped by the port's die edge.
# Clock, reset and scan ports are left out, since they have no budget against the mean.
set die [$block getDieArea]
set port_edge {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict set port_edge [string map {\\ {}} [$bterm getName]] $nearest
}

set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(clk_core|dma_clk|cfg_clk|rst_.*|scan_.*)$} [regsub {\[.*} $name {}]]} continue
  dict lappend data_ports [dict get $port_edge $name] $port
}

set port_registers {}
dict for {edge ports} $data_ports {
  set reached {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set name [get_full_name $pin]
    lappend reached [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    set name [get_full_name $pin]
    lappend reached [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  foreach instance [lsort -unique $reached] {
    if {![dict exists $instance_pin $instance]} continue
    set name [dict get $instance_pin $instance]
    dict set port_registers [dict get $pin_clock $name] $edge $name 1
  }
  set buses [lsort -unique [lmap port $ports {regsub {\[.*} [get_full_name $port] {}}]]
  puts "ports on the $edge edge: [llength $ports] ([join $buses {, }])"
}

# The window binds clk_core and dma_clk. The register port's budgets are 2.5 ns on a 5 ns
# cfg_clk period, so its spread is only reported.
foreach clock $clocks {
  if {![dict exists $mean $clock]} continue
  if {![dict exists $port_registers $clock]} {
    if {$clock ne "cfg_clk"} {
      verdict port_registers/$clock 0 "no register on a port path found"
    }
    continue
  }
  foreach corner {ss ff} {
    set count 0
    set worst 0.0
    set worst_name ""
    set parts {}
    dict for {edge names} [dict get $port_registers $clock] {
      set offsets {}
      foreach name [dict keys $names] {
        set offset [expr {[dict get $arrivals $corner $name] - [dict get $mean $clock $corner]}]
        lappend offsets $offset
        if {abs($offset) >= $worst} {
          set worst [expr {abs($offset)}]
          set worst_name $name
        }
      }
      set offsets [lsort -real $offsets]
      incr count [llength $offsets]
      lappend parts "$edge [llength $offsets] from [ps [lindex $offsets 0]] to [ps [lindex $offsets end]]"
    }
    set message "$count registers, [join $parts {, }] ps from the mean [ps [dict get $mean $clock $corner]] ps,\
 worst $worst_name"
    if {$clock eq "cfg_clk"} {
      puts "info  port_registers/$clock/$corner: $message"
    } else {
      verdict port_registers/$clock/$corner [expr {$worst <= $window}] "$message (window $window ps)"
    }
  }
}

puts "parasitics: $parasitics"
finish
