set stage_database $::env(BUILD)/grt/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/route

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# FILLER CELLS
# Filler and decap cells go in before detailed routing, so the router sees their rails.
# Each threshold voltage has its own implant, so every row gets fillers of its own flavour.
filler_placement [concat {*}[lmap vt {L R SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
check_placement -verbose
global_connect

# GLOBAL ROUTE
# The guides are remade on the filled placement; the cells did not move.
global_route -congestion_report_file $::env(BUILD)/route/congestion.rpt

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BUILD)/route/drc.rpt \
  -output_maze $::env(BUILD)/route/maze.log \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(BUILD)/route/dge.odb
