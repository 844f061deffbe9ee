set stage_database $::env(BUILD)/route/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/eco

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clocks ss max
report_clocks ff min

# TIMING REPAIR
# Only new and resized cells may move, so every other instance is locked around the
# legalization. The wires of every net on a new, resized or moved cell are removed, so the
# router connects them again.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3

# SCAN INPUT HOLD
# Functional mode leaves the scan inputs without a hold check, which shift mode has, so they
# get shift mode's minimum budget (0 at the chain clock's mean arrival) for one more repair.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival dma_clk] -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[9]}]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
utl::report "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, $touched nets to reroute"

# The incremental global route reads the detailed wires as full tracks and reports
# congestion (GRT-0116) where the full route had none, so the detailed router is left to
# resolve it.
global_route -end_incremental -allow_congestion

# FILLER CELLS
filler_placement [concat {*}[lmap vt {L R SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BUILD)/eco/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(BUILD)/eco/dge.odb
