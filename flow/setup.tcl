set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# LIBRARIES
# The clock gates' output arcs carry a when condition that OpenSTA reads as disabled once SE is
# held at 1, which leaves the gated registers untimed in shift mode. Sign-off times them, so the
# flow reads run-time copies of the sequential libraries without that condition.
proc seq_library {vt tag} {
  set source $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set folder [file normalize [file dirname $::env(BUILD)]]/liberty
  set copy $folder/[file tail $source]
  if {![file exists $copy]} {
    file mkdir $folder
    set in [open $source]
    set text [read $in]
    close $in
    set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    set partial $copy.[pid]
    set out [open $partial w]
    puts -nonewline $out $text
    close $out
    file rename -force $partial $copy
  }
  return $copy
}

# The macro has only a typical view, so the same Liberty stands in at every corner
# and the constraints derate it. CORNERS loads fewer, one for a timing view.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner [seq_library $vt $tag]
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# DESIGN
if {[info exists stage_database]} {
  read_db $stage_database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(NETLIST)
  link_design dge
}

# CONSTRAINTS
read_sdc $::env(SDC)

# PARASITICS
source $platform/setRC.tcl

# ROUTED PARASITICS
# The technology LEF gives the cuts no resistance, so they take the platform's RC settings
# (V9 as V8) before extraction, as sign-off's extraction does. ASAP7 has one rule set, so
# every corner reads the same SPEF.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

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
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
        lappend register_pins $pin
      }
    }
    foreach {kind pins} [list registers $register_pins macros $macro_pins] {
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

# SHIFT MODE HOLD
# Shift mode differs from functional mode for hold only in scan_en, which switches, and in the
# scan ports, which get a minimum budget of 0 at the chain clock's mean arrival instead of no
# hold check. scan_en has that budget against each domain's clock, and the functional
# constraints already cut hold between the domains. These are laid over the functional
# constraints for a hold repair, and reading the functional constraints again restores them.
proc shift_hold_constraints {} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_enable
  set_input_delay {*}[at_mean_arrival dma_clk] -min 0 -add_delay $scan_enable
  set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay $scan_enable
  set scan_inputs [get_ports {scan_in[*]}]
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}[at_mean_arrival dma_clk] -min 0 [get_ports {scan_in[8]}]
  set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[9]}]
  unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_output_delay {*}[at_mean_arrival dma_clk] -min 0 [get_ports {scan_out[8]}]
  set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[9]}]
}

# TIMING SUMMARY
# Worst slack and total negative slack per clock at one corner, for the stage logs.
proc report_clocks {corner delay} {
  foreach clock {clk_core dma_clk cfg_clk} {
    set worst [get_property [find_timing_paths -path_group $clock -corner $corner -path_delay $delay] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    utl::report "$corner $delay $clock worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps"
  }
}
