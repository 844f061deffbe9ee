set stage_database $::env(BUILD)/place/dge.odb
source [file dirname [info script]]/setup.tcl
file mkdir $::env(BUILD)/tree
set eight_bank [string match dge_8bank* $::env(LEVEL)]

# ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# The platform estimates clock wire at about 51 ohm/um, while the tree is routed on M5
# at about 19, so the tree builder is given M5 to avoid oversized trunks.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATE SIZE
# The RTL instantiates the smallest ICG. Behind it a macro clock pin (25 fF) arrived 190 ps
# late at SS, so every gate is upsized before the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  }
}

# MACRO CLOCK GATES OFF THE TREE
# With insertion delay on, the builder balances each clock gate's branch against the rest,
# which takes the skew after the tree from 219 to 91 ps, but it would also balance the macros'
# gates with the registers, and the balancing then has to lift every register by the macro
# lead. So the clk_core gates of the macro clocks are taken off before the tree and hung on the
# built tree below (run record clock-tree, tree-c: 734 balancing buffers against 1,810, and
# 32 ps of skew against 47.5). The type buffers' read clocks stay on the dma_clk tree: its
# trunk crosses the die from the west pin, and no net of it switches early enough near the
# macros (the gates hung on the clock port's net arrived 25 ps after the registers' mean).
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    if {[string match *type_buffer* [$inst getName]] && $pin eq "rclk"} continue
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 20 "[$inst getName]/$pin is driven by [$gate getName], which is no clock gate"
      }
      lappend macro_gates $gate
      [$gate findITerm CLK] disconnect
    }
  }
}
utl::report "Macro clock gates taken off the tree: [llength $macro_gates]"

# CLOCK GATE CLUSTERS
# The tree builder clusters the clock gates in groups of up to four over as much as 67 um and
# lets one leaf buffer and its delay buffers serve each group, whatever the latencies behind the
# gates. At the eight-bank level that left the registers 106 ps apart after the tree (run
# 8bank-full), with identical record queue branches 50 ps apart. Groups of at most 20 um let
# each gate's branch be balanced near its own sinks.
if {$eight_bank} {
  set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 20
}

# RESET SYNCHRONIZER STAGES
# The placer puts each reset synchronizer's first stage at the west edge beside its reset pin.
# At the eight-bank level the DMA reset's second stage sits 127 um east with the DMA logic, so
# the tree builder hung the first stage on a leaf buffer 134 um away, 38 ps after every other
# dma_clk register, and the balancing lifted the other 252 to it (run 8bank-tree). There each
# first stage goes beside its second stage. The pin's path is bounded by its maximum delay alone.
if {$eight_bank} {
  foreach {first second} {
    core_reset_sync.capture_reg core_reset_n_synced_reg
    dma_reset_sync.capture_reg  dma_reset_n_synced_reg
    cfg_reset_sync.capture_reg  cfg_reset_n_synced_reg
  } {
    if {[$block findInst $first] eq "NULL" || [$block findInst $second] eq "NULL"} {
      utl::error FLW 22 "Reset synchronizer $first or $second is missing"
    }
    set first [$block findInst $first]
    set box [[$block findInst $second] getBBox]
    set distance [expr {abs([[$first getBBox] xMin] - [$box xMin]) + abs([[$first getBBox] yMin] - [$box yMin])}]
    if {$distance <= 20 * [$block getDbUnitsPerMicron]} continue
    $first setLocation [$box xMax] [$box yMin]
    $first setOrient [[$block findInst $second] getOrient]
    utl::report [format "Reset synchronizer: [$first getName] moved %.1f um to $second" \
      [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# CLOCK TREE
# Non-default rules are left off because timing repair after the tree can stop with ODB-0445
# when they are applied.
# The eight-bank level builds its tree without dummy loads, which the builder adds to even out
# the leaf loads (813 inverters and buffers in run release-2.0, switching with the clock and
# driving nothing), and with BUFx12f above the leaves in place of BUFx24. The balancing after
# the tree evens out the arrivals.
if {$eight_bank} {
  set tree_options {-root_buf BUFx12f_ASAP7_75t_L -dont_use_dummy_load}
} else {
  set tree_options {-root_buf BUFx24_ASAP7_75t_L}
}
clock_tree_synthesis {*}$tree_options \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# MACRO CLOCK GATES ON THE TREE
# Each macro gate goes back on a trunk net of its own clock's tree (one that drives only tree
# buffers, not behind another gate) whose driver switches nearest to 170 ps before the
# registers' 90th percentile at SS, never after it, and near the gate. The balancing at the
# next stage then lifts the macro clocks to their exact leads with a buffer or two.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc trunk_nets {root} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {!([string match "clknet_*_$root" $name] || [string match "clknet_*_${root}_regs" $name]
          || [string match "delaynet_*_$root" $name])} continue
    set driver ""
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        set trunk 0
      }
    }
    if {$trunk && $driver ne ""} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend nets [list $net [$driver getInst] $arrival]
      }
    }
  }
  return $nets
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set trunks [trunk_nets clk_core]
if {[llength $trunks] == 0} {
  utl::error FLW 21 "The clk_core tree has no trunk net"
}
set arrivals [lsort -real [lmap pin [all_registers -clock clk_core -clock_pins] {get_property $pin arrival_max_rise}]]
set aim [expr {[lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]] - 170.0}]
foreach gate $macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_cost 1e30
  foreach trunk $trunks {
    lassign $trunk net driver arrival
    lassign [$driver getLocation] driver_x driver_y
    # A net that switches after the aim costs a penalty, and each micron away costs 2 ps.
    set late [expr {$arrival > $aim ? 1000.0 : 0.0}]
    set cost [expr {$late + abs($aim - $arrival) + 2.0 * (abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / $units}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  [$gate findITerm CLK] connect $best
  utl::report [format "Macro clock gate %s on %s, arriving %.1f ps for an aim of %.1f ps" \
    [$gate getName] [$best getName] $best_arrival $aim]
}

# LEAF OUTLIERS
# The builder's sink clusters can take in a register from far away. In run release-2.0 the H2
# gate's leaf buffer at x = 162.7 um drove a register of bank 0 at x = 77.0 um, which gave that
# register the block's worst clock slew (59.4 ps at TT), and the F1 and F2 gates' leaves did the
# same over 55 and 74 um. At the eight-bank level a register more than 25 um from its leaf buffer
# moves to the nearest leaf buffer of the same tree below the same clock gate, where that one
# is at least 10 um nearer. All leaves of one tree are at the same depth.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {![regexp {^(BUF|INV|CKINV|ICG|fakeregfile)} $master]}]
}

# A tree is named by the clock gate above it, or by the net where the walk up through buffers
# ends.
proc tree_of {net} {
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

if {$eight_bank} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} {
        incr sinks
      }
    }
    if {$sinks == 0} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend leaves [tree_of $net] [list $net $x $y]
  }
  set moved 0
  dict for {tree members} $leaves {
    foreach member $members {
      lassign $member net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} continue
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= 25 * $units} continue
        set best ""
        set best_distance $distance
        foreach other $members {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance > $distance - 10 * $units} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::report [format "Leaf outlier: %s moved from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $units}] \
          [$best getName] [expr {double($best_distance) / $units}]]
      }
    }
  }
  set remaining 0
  dict for {tree members} $leaves {
    foreach member $members {
      lassign $member net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 25 * $units} {
          incr remaining
          utl::report [format "Leaf outlier left: %s, %.1f um from its leaf buffer on %s" \
            [[$iterm getInst] getName] [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] [$net getName]]
        }
      }
    }
  }
  utl::report "Leaf outliers moved: $moved, left: $remaining"
}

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
