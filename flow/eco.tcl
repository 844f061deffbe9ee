set stage_database $::env(BUILD)/route/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/eco

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ROUTED PARASITICS
# The port budgets count from the mean arrival on these parasitics, so the constraints are
# read again, and then the SPEF, whose reduced models the new loads would otherwise miss.
extract_routed $::env(BUILD)/eco/route.spef
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/eco/route.spef
}
utl::report "routed timing:"
report_clocks ss max
report_clocks tt max
report_clocks ff min
shift_hold_constraints
utl::report "routed shift mode hold:"
report_clocks ss min
report_clocks ff min
read_sdc $::env(SDC)
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Only new and resized cells may move, so every other instance is locked around the
# legalization.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# Slew is repaired to a fifth below the limit, as at global route: repaired to a tenth below,
# two pins of the trimmed revision came out of the reroute at 321.1 and 320.1 ps against 320
# (run record release). The finish stage reads the slew again on the rerouted block.
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_design -slew_margin 20 -cap_margin 10
# The block is routed again after the repair, which left setup at -11.5 ps and hold at -4.3 ps
# in the first closure run after a repair with margins of 3 and 2 ps, so the margins now keep
# that much in reserve. Hold buffers may not take a path's setup slack below the setup margin.
repair_timing -setup -setup_margin 12 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -setup_margin 12
shift_hold_constraints
repair_timing -hold -hold_margin 8 -setup_margin 12
read_sdc $::env(SDC)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
utl::report "repaired timing before the reroute:"
report_clocks ss max
report_clocks ff min

# Setup slack of every endpoint within 50 ps at SS, as repaired, to be held against the
# rerouted block's below.
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 50] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set repaired_slacks [endpoint_slacks]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::report "ECO: $added instances added, $changed resized or moved, $removed removed"
# The incremental global route can stop with GRT-0228 (an edge usage of 65535, seen at the
# global-route stage in run release); the block is then routed globally anew, on new guides.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  utl::report "ECO: incremental global route failed ($message); full global route instead"
  global_route -allow_congestion
}

# REROUTE
# The detailed router, given a routed block, routes every net again on top of the old wires
# and stopped at 861,117 violations (run record first-pass); with only the touched nets' wires
# removed it reached 914,930 violations at 30% of its first pass (run record release). So every
# signal wire is removed, and the block is routed again on the guides of the incremental global
# route, which changed only for the touched nets. Guides made anew by a full global route moved
# the repaired paths by up to 32 ps (run record closure). With nothing changed, the routed block
# stands.
set edited [expr {$added + $changed + $removed > 0}]
if {$edited} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::report "ECO: wires of $cleared nets removed"
}

# FILLER CELLS
filler_placement [concat {*}[lmap vt {L R SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
check_placement -verbose
global_connect

# DETAILED ROUTE
# On the guides kept from the incremental global route; filler cells have no signal pins.
if {$edited} {
  detailed_route \
    -output_drc $::env(BUILD)/eco/drc.rpt \
    -output_maze $::env(BUILD)/eco/maze.log \
    -droute_end_iter 64 \
    -verbose 1
}

write_db $::env(BUILD)/eco/dge.odb

# REROUTED TIMING
# The reroute moves each path by its own amount, so the repair's margin cannot cover every
# endpoint: in run release-1.1b one ingress-to-merge endpoint came out 0.7 ps short. The
# rerouted block is extracted here, and each endpoint still short at SS is mended by
# threshold-voltage swaps, which keep every footprint and pin, so that no wire changes. The
# database above was written before the extraction, which would drop the router's patches, and
# the finish stage applies the swaps to it.
extract_routed $::env(BUILD)/eco/reroute.spef
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/eco/reroute.spef
}
utl::report "rerouted timing:"
report_clocks ss max
report_clocks ff min
set rerouted_slacks [endpoint_slacks]
set moves {}
dict for {endpoint slack} $repaired_slacks {
  if {[dict exists $rerouted_slacks $endpoint]} {
    lappend moves [list [expr {[dict get $rerouted_slacks $endpoint] - $slack}] $endpoint $slack]
  }
}
set moves [lsort -real -index 0 $moves]
set report [open $::env(BUILD)/eco/reroute_moves.txt w]
foreach move $moves {
  lassign $move change endpoint slack
  puts $report [format "%8.1f %8.1f %s" $slack $change $endpoint]
}
close $report
if {[llength $moves]} {
  utl::report [format "ECO: %d endpoints within 50 ps, setup moved by %.1f to %+.1f ps in the reroute" \
    [llength $moves] [lindex $moves 0 0] [lindex $moves end 0]]
}
# A report_checks leaves earlier path lists stale, so the endpoints are listed first.
set short {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 20 \
                -endpoint_path_count 1 -slack_max 0] {
  lappend short [get_property $path endpoint] [get_property $path slack]
}
foreach {pin slack} $short {
  set endpoint [get_full_name $pin]
  set before [expr {[dict exists $repaired_slacks $endpoint] ? [format %.1f [dict get $repaired_slacks $endpoint]] : "over 50"}]
  utl::report [format "ECO: short after the reroute: %s, %.1f ps, repaired %s ps" $endpoint $slack $before]
  report_checks -path_delay max -corner ss -to $pin -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
}

# THRESHOLD-VOLTAGE SWAPS
# On each short path the cell with the largest stage delay that has a faster flavour (RVT to
# LVT, LVT to SLVT) is swapped, round by round, until the path passes or has no such cell. The
# paths are read before any swap of a round, since a swap leaves them stale. A swap that takes
# a hold path through the cell below 0 ps at FF is undone.
set db [ord::get_db]
set swaps [dict create]
set refused {}
for {set round 0} {$round < 50} {incr round} {
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set best ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master]} {
          set faster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
        } else {
          set faster [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
        }
        set delay [expr {$arrival - $previous}]
        if {$faster ne $master && [$db findMaster $faster] ne "NULL"
            && [lsearch -exact $refused [$inst getName]] < 0
            && ![regexp {^(clkbuf|clkload|delaybuf|clock_balance)} [$inst getName]]
            && ($best eq "" || $delay > [lindex $best 1])} {
          set best [list $inst $delay $faster]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] [lreplace $best 1 1]
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {name choice} $chosen {
    lassign $choice inst faster
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $faster]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold [find_timing_paths -path_delay min -corner ff -through $outputs]
    if {[llength $hold] && [get_property $hold slack] < 0} {
      $inst swapMaster [$db findMaster $master]
      lappend refused $name
      utl::report "ECO: swap of $name to $faster undone, hold [format %.1f [get_property $hold slack]] ps"
      continue
    }
    dict set swaps $name $faster
  }
}
set list [open $::env(BUILD)/eco/vt_swaps.txt w]
dict for {name master} $swaps {
  puts $list [list $name $master]
}
close $list
utl::report "ECO: [dict size $swaps] threshold-voltage swaps after the reroute"
utl::report "swapped timing:"
report_clocks ss max
report_clocks ff min
shift_hold_constraints
report_clocks ff min
read_sdc $::env(SDC)
