set stage_database $::env(BUILD)/eco/dge.odb
source [file dirname [info script]]/setup.tcl

# THRESHOLD-VOLTAGE SWAPS
# Chosen by the ECO stage on the rerouted block's extraction and by the power recovery after
# it. A flavour swap keeps the footprint and pins, so the routing stands.
set db [ord::get_db]
set block [ord::get_db_block]
set list [open $::env(BUILD)/recover/vt_swaps.txt]
set swapped 0
foreach line [split [read $list] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    utl::error FLW 1 "threshold-voltage swap not applicable: $line"
  }
  $inst swapMaster [$db findMaster $master]
  incr swapped
}
close $list
utl::report "threshold-voltage swaps applied: $swapped"

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
# Fillers, decaps and taps have no Liberty cell, so they are removed by master name.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD)/final.v

# TIMING AT THE ROUTED DATABASE
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_routed $::env(BUILD)/final.spef
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
report_clocks ss max
report_clocks tt max
report_clocks ff min
report_clocks tt min
report_clocks ss min
shift_hold_constraints
utl::report "shift mode hold:"
report_clocks ss min
report_clocks tt min
report_clocks ff min
read_sdc $::env(SDC)
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
