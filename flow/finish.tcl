set stage_database $::env(BUILD)/route/dge.odb
source [file dirname [info script]]/setup.tcl

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $::env(BUILD)/final.v

# TIMING AT THE ROUTED DATABASE
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
report_clocks ss max
report_clocks ff min
