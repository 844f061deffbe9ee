set stage_database $::env(BUILD)/cts/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/grt

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(BUILD)/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clocks ss max
report_clocks ff min

# TIMING REPAIR
# Global-route parasitics replace the placement estimate, so setup and hold are repaired
# again and the changed nets rerouted incrementally.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD)/grt/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_clocks ss max
report_clocks ff min
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/grt/dge.odb
