source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base trim 8bank}} {
  utl::error FLW 5 "REVISION must be base, trim or 8bank, not $revision"
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# OUTLINE
# The core is the die inset by one margin on every edge, and the notch keeps its size,
# so the free area is 0.44 W^2 - 3 m W + 4 m^2 minus the macros with H = W / 2.
# Trial synthesis of the flat netlist with four filter banks gave 6,781.1 um2 of standard
# cells with 11,203 flops, and the scan swap adds 0.0729 um2 a flop (DFFHQNx1 to SDFHx1).
set cell_area [expr {6781.1 + 11203 * 0.0729}]
# The eight-bank level is sized from its own synthesis: 7,618.1 um2 with 12,622 flops.
if {$revision eq "8bank"} {
  set cell_area [expr {7618.1 + 12622 * 0.0729}]
}
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeregfile_128x64]]
set macro_area [expr {$macro_count * 8.36 * 33.6}]
set target_utilization 0.50
set margin 1.08
set core_target [expr {$cell_area / $target_utilization + $macro_area}]
set width [expr {(3 * $margin + sqrt(9 * $margin ** 2 - 1.76 * (4 * $margin ** 2 - $core_target))) / 0.88}]
set height [snap [expr {$width / 2}] 0.54]
set width [expr {2 * $height}]
set notch_x [snap [expr {0.7 * $width}] 0.054]
set notch_y [snap [expr {0.6 * $height}] 0.27]
utl::report "Outline [format %.3f $width] x [format %.3f $height] um, notch corner at ([format %.3f $notch_x], [format %.3f $notch_y])"
if {$revision eq "8bank"} {
  set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
  utl::report "Outline of the eight-bank level: [format %.1f $cell_area] um2 of cells and [format %.1f $macro_area] um2 of macros in a core of [format %.1f $core_area] um2,\
 [format %.2f [expr {100 * $cell_area / ($core_area - $macro_area)}]]% of the free area, bounding box [format %.1f [expr {$width * $height}]] um2"
}

# TRIMMED EAST EDGE
# The DMA engine takes a strip along the whole east edge below the notch. It removes a tenth
# of the base's free area (core less macros), and the strip is rounded up to whole sites so
# that never less is removed. The north edge and the notch's inner corner stay.
set east_edge $width
if {$revision eq "trim"} {
  set base_core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
  set free_area [expr {$base_core - $macro_area}]
  set strip_height [expr {$notch_y - 2 * $margin}]
  set strip [expr {ceil(0.1 * $free_area / $strip_height / 0.054 - 1e-6) * 0.054}]
  set east_edge [expr {$width - $strip}]
  if {$east_edge <= $notch_x} {
    utl::error FLW 6 "Strip of [format %.3f $strip] um reaches the notch"
  }
  set trimmed_free [expr {$free_area - $strip * $strip_height}]
  utl::report "Base free area [format %.1f $free_area] um2 (core [format %.1f $base_core] um2 less [format %.1f $macro_area] um2 of macros)"
  utl::report "Strip [format %.3f $strip] um wide over [format %.3f $strip_height] um of core height, removing [format %.1f [expr {$strip * $strip_height}]] um2 ([format %.2f [expr {100 * $strip * $strip_height / $free_area}]]%)"
  utl::report "Trimmed outline: east edge at x = [format %.3f $east_edge] um, bounding box [format %.3f $east_edge] x [format %.3f $height] um ([format %.1f [expr {$east_edge * $height}]] um2), notch left [format %.3f [expr {$east_edge - $notch_x}]] x [format %.3f [expr {$height - $notch_y}]] um"
  utl::report "Trimmed free area [format %.1f $trimmed_free] um2, utilization of the outline's cell area [format %.1f [expr {100 * $cell_area / $free_area}]]% in the base, [format %.1f [expr {100 * $cell_area / $trimmed_free}]]% trimmed"
}

set die [list 0 0 $east_edge 0 $east_edge $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set right [expr {$east_edge - $margin}]
set top [expr {$height - $margin}]
set core [list $margin $margin $right $margin $right [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $top $margin $top]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, so every tied pin
# (the macros' write masks among them) gets a cell of its own next to it. The trimmed
# revision's netlist has one tie cell a pin already, and a second repair would replace
# every one of them under a new name, so it is left out there.
if {$revision ne "trim"} {
  foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name]} continue
    set name
  }]] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$master/$port] 0]
  }
}

# MACROS
# Facing pairs along the south edge: the west macro of a pair is mirrored so that
# both pin edges (M4, on the macro's left side) face one channel.
set channel 8.0
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]
set banks [lsort -dictionary [lsearch -all -inline $macros *filter*]]
set buffers [lsort -dictionary [lsearch -all -inline -not $macros *filter*]]
set macro_width 8.36
set macro_height 33.6
# The trimmed revision moves the type buffers to the east end of the row, 36 um inside the new
# edge, so that their write channels lie beside the record queue in the south-east and their
# read side next to the DMA pins (run record trim-floorplan). The eight-bank level puts them
# there too, and leaves a spine one channel wide between its second and third bank pairs for
# the update loop's verdict and F1 and F2 registers. The outer channels' hit bits then reach
# it over 41 um at the height of the data pins, against about 70 um to a verdict over the row.
set x $core_left
foreach {west east} [concat $banks $buffers] {
  if {$revision in {trim 8bank} && $west eq [lindex $buffers 0]} {
    set x [snap [expr {$east_edge - 36.0 - 4 * $macro_width - 2 * $channel}] 0.054]
  }
  if {$revision eq "8bank" && $west eq [lindex $banks 4]} {
    set x [expr {$x + $channel}]
  }
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name $east -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $macro_width}]
}
if {$x > $east_edge - 35.0} {
  utl::error FLW 1 "Macro row ends at x = $x um, east of the limit [expr {$east_edge - 35.0}] um"
}
set macro_top [expr {$core_bottom + $macro_height}]

# PINS NORTH
# Stage links interleaved by byte, with every link's valid, type and ready in the middle.
set north_pins {}
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    foreach stage {0 1 2 3} {
      lappend north_pins stage${stage}_valid stage${stage}_type\[0\] stage${stage}_type\[1\] stage${stage}_ready
    }
  }
  foreach stage {0 1 2 3} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend north_pins stage${stage}_field\[$bit\]
    }
  }
}
set north_span [expr {$notch_x - 4.0}]
set north_tracks [expr {int($north_span / [llength $north_pins] / 0.048)}]
if {$north_tracks < 2} {
  utl::error FLW 2 "North edge too short for [llength $north_pins] stage pins"
}
set north_pitch [expr {$north_tracks * 0.048}]
set x [snap [expr {($notch_x - [llength $north_pins] * $north_pitch) / 2}] 0.048]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $height] -pin_size {0.024 0.6} \
    -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# PINS WEST
# clk_core enters at mid-height. The time base and register port sit above the clocks
# and resets, and scan below them, clear of the macro row.
set west_pitch 0.288
set west_upper {}
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend west_upper time_base\[$bit\] }
lappend west_upper reg_req reg_write
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend west_upper reg_addr\[$bit\] }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend west_upper reg_wdata\[$bit\] }
lappend west_upper reg_ack
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend west_upper reg_rdata\[$bit\] }
set west_middle {rst_cfg_n cfg_clk rst_dma_n dma_clk rst_core_n clk_core}
set west_lower {scan_en}
for {set chain 0} {$chain < 10} {incr chain} { lappend west_lower scan_in\[$chain\] scan_out\[$chain\] }

set y [expr {[snap [expr {$height / 2}] 0.048] + ([llength $west_middle] - 1) * 4 * $west_pitch}]
foreach pin $west_middle {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.6 0.024} \
    -force_to_die_boundary
  set y [expr {$y - 4 * $west_pitch}]
}
set y [expr {$y - 4 * $west_pitch}]
foreach pin $west_lower {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.6 0.024} \
    -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
if {$y < $macro_top + 2.0} {
  utl::error FLW 3 "West scan pins reach down to the macro row"
}
set y [expr {[snap [expr {$height / 2}] 0.048] + [llength $west_middle] * 4 * $west_pitch}]
foreach pin [lreverse $west_upper] {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.6 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}
if {$y > $height - 2.0} {
  utl::error FLW 4 "West register pins run past the north-west corner"
}

# PINS EAST
# DMA link in a fixed order from south to north, centred under the notch. The trimmed
# revision keeps every y and moves the pins to its own east edge.
set east_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins dma_tx_data\[$bit\] }
lappend east_pins dma_tx_last dma_tx_type\[0\] dma_tx_type\[1\] dma_tx_valid dma_tx_ready
set east_pitch 0.384
set y [snap [expr {($notch_y - [llength $east_pins] * $east_pitch) / 2}] 0.048]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M4 -location [list $east_edge $y] -pin_size {0.6 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}

# ROWS AND TAPS
# Rows are cut one micron around every macro, which is the macro keep-out. The channel
# rows between a pair keep a tap at each end, and back-to-back macros abut, so no row
# is left without a tap.
set keepout 1.0
tapcell -distance 30 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 1

# PACKER BAND
# The crossbar lands between the ingress rows under the north pins and the filter
# control over the banks. A partial blockage there lowers the global placer's density
# to leave tracks. The detailed placer would take it as a hard blockage, so placement
# removes it after global placement.
set band_bottom [expr {$macro_top + 12.0}]
set band_top [expr {$height - 14.0}]
create_blockage -region [list $core_left $band_bottom [expr {$notch_x - $margin}] $band_top] -max_density 85

# POWER
source [file dirname [info script]]/pdn.tcl

# SCAN SWAP
# The trimmed revision's netlist holds the base's scan flops and chains already.
if {$revision ne "trim"} {
  source [file dirname [info script]]/scan_insert.tcl
  scan_swap
}

# TRIMMED UTILIZATION
# Cells and taps of the frozen netlist over the trimmed core less macros
if {$revision eq "trim"} {
  set standard_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      set standard_area [expr {$standard_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  utl::report "Trimmed start: [format %.1f $standard_area] um2 of cells and taps, [format %.1f [expr {100 * $standard_area / $trimmed_free}]]% of the free area"
}

file mkdir $::env(BUILD)/floorplan
write_db $::env(BUILD)/floorplan/dge.odb
report_design_area
