set_units -time ps -capacitance fF

# CLOCKS
# The tester shifts every chain at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name dma_clk -period 10000 [get_ports dma_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macro has a typical view only. Its delays and its setup and hold checks are scaled by the
# kit's own corner ratios (specification, Macro timing). Sign-off reads one corner a session and
# gets that corner's window, and a session that holds several corners gets the window over all.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set macro_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
  set macro_corner $::env(CORNERS)
} else {
  set macro_corner all
}
# Setup and hold checks are scaled by -late and -early -cell_check. Over all corners the hold
# check takes the fast corner's factor, since at the slow corner the paths to the macro are
# about 1.8 times slower and the fast corner binds.
switch -- [string tolower $macro_corner] {
  slow - ss     { set macro_window {0.90 1.514 1.514 1.514} }
  fast - ff     { set macro_window {0.71 1.10 1.10 1.10} }
  typical - tt  { set macro_window {0.90 1.10 1.10 1.10} }
  all           { set macro_window {0.71 1.514 1.514 1.10} }
  default       { error "no macro derates for corner $macro_corner" }
}
lassign $macro_window macro_early macro_late macro_setup macro_hold
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay $macro_early $macro_cells
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -late -cell_check $macro_setup $macro_cells
set_timing_derate -early -cell_check $macro_hold $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: STAGE LINKS
# Every port has the tester's budget of 4 ns against the clock of its logic.
set core_outside [at_mean_arrival clk_core]
set stage_inputs [get_ports {stage*_valid stage*_type[*] stage*_field[*]}]
set_input_delay {*}$core_outside -max 4000 $stage_inputs
set_input_delay {*}$core_outside -min 0 $stage_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports stage*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports stage*_ready]

# CLK_CORE: TIME BASE
set_input_delay {*}$core_outside -max 4000 [get_ports {time_base[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {time_base[*]}]

# CLK_CORE: SCAN CHAINS 0 TO 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# DMA_CLK: DMA LINK
set dma_outside [at_mean_arrival dma_clk]
set_input_delay {*}$dma_outside -max 4000 [get_ports dma_tx_ready]
set_input_delay {*}$dma_outside -min 0 [get_ports dma_tx_ready]
set dma_outputs [get_ports {dma_tx_valid dma_tx_type[*] dma_tx_last dma_tx_data[*]}]
set_output_delay {*}$dma_outside -max 4000 $dma_outputs
set_output_delay {*}$dma_outside -min 0 $dma_outputs

# DMA_CLK: SCAN CHAIN 8
set_input_delay {*}$dma_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$dma_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$dma_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$dma_outside -min 0 [get_ports {scan_out[8]}]

# CFG_CLK: REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# CFG_CLK: SCAN CHAIN 9
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[9]}]

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of all three domains, so it has the tester's
# budget against each domain's clock. The tester drives the three clocks from one time base in
# this mode, so each copy times every register at the shift period, and the crossing bounds
# below start at registers and leave scan_en out.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$dma_outside -max 4000 -add_delay $scan_enable
set_input_delay {*}$dma_outside -min 0 -add_delay $scan_enable
set_input_delay {*}$cfg_outside -max 4000 -add_delay $scan_enable
set_input_delay {*}$cfg_outside -min 0 -add_delay $scan_enable

# RESET PINS
# The chip asserts each reset pin asynchronously into its own synchronizer, so the pins are
# bounded to one core period and have no hold check.
set reset_pins [get_ports {rst_core_n rst_dma_n rst_cfg_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# CROSSINGS
# The three clocks are asynchronous, and every path between two of them ends at a synchronizer
# first stage or starts at data held stable behind a synchronized handshake (Gray pointers, the
# buffer handshake, the register command and read data). Each direction that has paths is bounded
# to one core period, which keeps the skew between pointer bits and the handshake's two-cycle
# margin. The bounds start at all registers of a clock, not at register names, which synthesis
# may change. Hold has no meaning between the domains.

# Write pointers and the buffer's up flag, core to DMA.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks dma_clk]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks dma_clk]

# Read pointers and the buffer's acknowledge, DMA to core.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock dma_clk] -to [get_clocks clk_core]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks clk_core]

# Register acknowledge and read data, core to cfg.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks cfg_clk]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Register request and command, cfg to core.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk_core]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]

# The type buffers' records cross inside their macros, which the timer does not trace.
