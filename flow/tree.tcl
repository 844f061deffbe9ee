set stage_database $::env(BUILD)/place/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/tree

# ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# The platform estimates clock wire at about 51 ohm/um, while the tree is routed on M5
# at about 19, so the tree builder is given M5 to avoid oversized trunks.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TREE FIGURES
# Clock arrival at every register and macro clock pin, latest at SS and earliest at FF.
proc report_tree {label} {
  set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  foreach clock {clk_core dma_clk cfg_clk} {
    set macro_pins {}
    foreach inst $macros {
      foreach pin [get_pins -of_objects $inst -filter "name == rclk || name == wclk"] {
        set dma_side [expr {[string match *type_buffer* [get_full_name $pin]] && [get_name $pin] eq "rclk"}]
        if {($clock eq "dma_clk") == $dma_side && $clock ne "cfg_clk"} {
          lappend macro_pins $pin
        }
      }
    }
    foreach {kind pins} [list registers [all_registers -clock $clock -clock_pins] macros $macro_pins] {
      if {[llength $pins] == 0} continue
      set late {}
      set early {}
      foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
      set late [lsort -real $late]
      set early [lsort -real $early]
      set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      utl::report [format "%s %s %s: %d pins, SS late min %.1f mean %.1f max %.1f skew %.1f ps, FF early min %.1f max %.1f ps" \
        $label $clock $kind [llength $late] [lindex $late 0] $mean [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end]]
    }
  }
}

# CLOCK GATE SIZE
# The RTL instantiates the smallest ICG. Behind it a macro clock pin (25 fF) arrived 190 ps
# late at SS, so every gate is upsized before the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  }
}

# CLOCK TREE
# Clock gates stay ordinary sinks of the register tree (no insertion delay), so the builder
# does not split them onto a macro tree, and the gated branches are balanced by level.
# Non-default rules are left off because timing repair after the tree can stop with
# ODB-0445 when they are applied.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -no_insertion_delay \
  -apply_ndr none \
  -repair_clock_nets

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_tree tree

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree legal
report_clocks ss max
report_clocks ff min
write_db $::env(BUILD)/tree/dge.odb
