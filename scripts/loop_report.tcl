# Filter loop report on a final database and its routed SPEF, at SS: the worst paths from the
# banks' read data (the update loop's long arm), into the filter's registers, to the banks'
# write pins, from the hash's registers into the filter, and the block's worst paths.
set stage_database $::env(BUILD)/final.odb
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/final.spef
}

proc section {title args} {
  puts "LOOP REPORT: $title"
  report_checks -path_delay max -corner ss {*}$args -format end -group_path_count 3
  report_checks -path_delay max -corner ss {*}$args -fields {fanout cap slew} -digits 1
}

set read_data [get_pins -hierarchical filter.banks*macro/rdata_out*]
set write_pins [get_pins -hierarchical filter.banks*macro/w*]
set filter_registers [get_pins -hierarchical filter.*_reg/D]
set hash_registers [get_cells hash.*_reg]
foreach {name objects} [list "bank read data" $read_data "bank write pins" $write_pins \
    "filter registers" $filter_registers "hash registers" $hash_registers] {
  if {[llength $objects] == 0} {
    utl::error FLW 60 "Loop report: no $name found"
  }
}
section "from the banks' read data" -through $read_data
section "to the banks' write pins" -to $write_pins
section "to the filter's registers" -to $filter_registers
section "from the hash's registers into the filter" -from $hash_registers -to [get_cells filter.*]
section "the block's worst paths"
