set stage_database $::env(BUILD)/tree/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/cts
set eight_bank [string match dge_8bank* $::env(LEVEL)]

# ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_wire_rc -clock -layer M5

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# BALANCING
# Registers are aimed at the 90th percentile of their clock's arrivals, and macro clock gates
# 40 ps ahead of that, which the macros' 50 ps hold and the banks' read path want. The type
# buffers' write clocks lead their latest launching register by 15 ps only, since their write
# data missed setup by 14.5 ps with a lead of 40 (run record first-pass). The lead keeps them
# ahead of the register mean, as the own clock check asks, when the last buffer of the
# balancing overshoots the aim (it stops within 8 ps below it). The 99th percentile gave less
# skew but more hold buffers, since the latency rose with it.
# dma_clk is aimed at its latest register instead: its tree leaves one branch about 40 ps late,
# which put the fetch pointers of a type buffer 39.7 ps after the mean against the port
# registers' 30 ps window (run base-aim), and its 253 registers need few buffers to follow.
# In the trimmed revision the routed clock wires take about 20 ps of the write clocks' lead
# back: aimed 15 ps ahead on placement parasitics, they arrived 3.5 to 7.5 ps after the
# register mean at SS on the routed database of run release-1.1 (3.9 and 3.7 ps after it in
# run trim-t2b), where the base's arrived 13.5 to 14.2 ps ahead. The trimmed revision aims them
# 35 ps ahead, so that about the base's routed lead remains; their write data then have about
# as much time as in the base. Both eight-bank levels aim them 35 ps ahead too, since their
# routed clock wires took 16 ps of a 15 ps lead back (run 8bank-full).
set write_lead [expr {$::env(LEVEL) eq "dge" ? 15 : 35}]
source [file dirname [info script]]/clock_balance.tcl

# At the eight-bank level whole clock gate branches that arrive early are first delayed at the
# gate, where one buffer moves a branch of up to 594 registers, ahead of the leaf balancing.
set targets [dict create]
if {$eight_bank} {
  dict set targets clk_core [clock_balance_gates clk_core 0.9 40 $write_lead 8 20 8]
}
foreach {clock quantile} {clk_core 0.9 dma_clk 1.0 cfg_clk 0.9} {
  clock_balance $clock $quantile 40 $write_lead 8 16 [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : ""}]
}

# LEGALIZATION
# The hold buffers go without padding. With a site on each side of them too, legalization of
# the trimmed revision failed on 61 record queue flops (DPL-0036), where the queue, the DMA
# logic and their hold buffers share the narrower east region.
set_placement_padding -global -left 1 -right 1
set_placement_padding -left 0 -right 0 -masters [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {get_name $cell}]]
detailed_placement
check_placement -verbose

# CLOCK CELLS FIXED
# Legalizing thousands of hold buffers moved tree buffers and put 20 ps of skew back, so
# every driver of a clock net stays where it is from here on.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# The port budgets count from the mean register arrival, so the constraints are read again.
read_sdc $::env(SDC)
estimate_parasitics -placement
report_tree balanced
report_clocks ss max
report_clocks ff min
write_db $::env(BUILD)/cts/balanced.odb

# INPUT DELAY CELLS
# An input's hold is timed from a minimum budget of 0 at its clock's mean register arrival
# against the capturing register's late arrival, with no common path between the two, which
# leaves about 40 ps to find at FF for every input (run record clock-tree: 1,502 endpoints, and
# the hold repair gave each of them buffers of its own). One delay cell in front of the port
# buffer serves every register behind the port. It is the smallest hold cell whose FF delay
# covers the port's worst miss and a margin, the largest where none does, and none where its SS
# delay would take more than half the port's setup slack. A second round puts a second cell where
# one was not enough (on run release's balanced database, 1,093 inputs took a cell, 1,047 of them
# the largest, and the worst input still missed by 41 ps). The hold repair then mends the rest.
proc input_delay_cells {margin round} {
  # FF and SS delays of each cell, driving one port buffer (run record clock-tree).
  set cells {
    HB1xp67_ASAP7_75t_R 13 26
    HB2xp67_ASAP7_75t_R 20 40
    HB3xp67_ASAP7_75t_R 28 56
    HB4xp67_ASAP7_75t_R 36 73
  }
  set block [ord::get_db_block]
  set inserted 0
  set sizes [dict create]
  foreach port [all_inputs -no_clocks] {
    set hold_paths [find_timing_paths -from $port -path_delay min -corner ff]
    if {[llength $hold_paths] == 0} continue
    set need [expr {$margin - [get_property [lindex $hold_paths 0] slack]}]
    if {$need <= 0} continue
    set setup_paths [find_timing_paths -from $port -path_delay max -corner ss]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
    set chosen ""
    foreach {cell fast slow} $cells {
      if {$slow > $setup / 2} break
      set chosen $cell
      if {$fast >= $need} break
    }
    if {$chosen eq ""} continue
    set name [get_full_name $port]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 30 "Input $name has no net of its own name"
    }
    insert_buffer -buffer_cell $chosen -net [get_nets $name] -buffer_name input_delay_${round}_$inserted \
      -net_name input_delay_${round}_${inserted}_net
    dict incr sizes $chosen
    incr inserted
  }
  utl::report "Input delay cells, round $round: $inserted ([join [lmap {cell count} $sizes {list $cell $count}] {, }])"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
input_delay_cells 5 1
estimate_parasitics -placement
input_delay_cells 5 2
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
report_clocks ss max
report_clocks ff min

# TIMING REPAIR
# Setup and hold are repaired over every corner, hold in both modes. The hold margin covers
# the gap between the placement estimate and the routed extraction. Hold buffers may not take
# a path's setup slack below 20 ps: a hold buffer on an input that also feeds a clock gate's
# enable left that enable 12 ps short at global route (run trim-t2).
# The hold buffers (HB*xp67) are freed for hold repair only. With BUFx2 alone, 8,700 endpoints
# took 10,377 buffers and stopped at the buffer limit.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -setup_margin 20
shift_hold_constraints
repair_timing -hold -hold_margin 5 -setup_margin 20
read_sdc $::env(SDC)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -setup_margin 20
shift_hold_constraints
repair_timing -hold -hold_margin 5 -setup_margin 20
read_sdc $::env(SDC)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_tree repaired
report_clocks ss max
report_clocks ff min
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -digits 1
shift_hold_constraints
utl::report "shift mode hold:"
report_clocks ss min
report_clocks ff min
read_sdc $::env(SDC)
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SUPPLY CHECK
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/cts/dge.odb
