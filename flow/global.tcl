set stage_database $::env(BUILD)/floorplan/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/global

# ROUTING MODEL
# Signals stay on M2 to M7 because M8 and M9 belong to the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The first two patterns are the platform's, kept out for pin access. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# PORT BUFFERS
# The trimmed revision's netlist has them from the base.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base trim 8bank}} {
  utl::error FLW 7 "REVISION must be base, trim or 8bank, not $revision"
}
if {$revision ne "trim"} {
  buffer_ports
}

# GLOBAL PLACEMENT
# Global routing of this placement overflows nowhere (27% of the tracks used), so the
# placer's slow routability mode is left off. Each timing reweight rebuffers the whole
# netlist (about seven minutes here), and one at 30% overflow placed as well as two.
# The trimmed revision places the same cells on nine tenths of the free area, so its target
# density is raised by the same factor.
set density [expr {$revision eq "trim" ? 0.62 / 0.9 : 0.62}]
global_placement -timing_driven -density $density -timing_driven_net_reweight_overflow 30
estimate_parasitics -placement
report_worst_slack -max

# SCAN STITCH
# The base saves its stitched netlist here, before clock tree and repair, as the trimmed
# revision's start. The trimmed revision keeps the base's chains and their order, and takes
# a copy of its chain file for the own checks.
if {$revision ne "trim"} {
  source [file dirname [info script]]/scan_insert.tcl
  scan_stitch $::env(BUILD)/global/scan_chains.txt
  write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(BUILD)/global/dge_scan.v
} else {
  file copy -force $::env(BASE_BUILD)/global/scan_chains.txt $::env(BUILD)/global/scan_chains.txt
}

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# LEGALIZATION
# A legal placement lets the floorplan check and the early sign-off run on this database.
detailed_placement
check_placement -verbose

write_db $::env(BUILD)/global/dge.odb

