# ------------------------------------------------------------------------------
# fce_func.sdc
# Functional mode constraints of fce
# ------------------------------------------------------------------------------

# ================================================================ clocks
# clk_cfg is divided from clk_core's source outside the block with rising
# edges aligned, so paths between the two are timed as ordinary paths.
# clk_fe shares only the reference and has no fixed phase to either.
create_clock -name clk_core -period 13.333 -waveform {0 6.6665} [get_ports clk_core]
create_clock -name clk_cfg  -period 26.666 -waveform {0 13.333} [get_ports clk_cfg]
create_clock -name clk_fe   -period 13.333 -waveform {0 6.6665} [get_ports clk_fe]

set_clock_uncertainty -setup 0.400 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ================================================================ mode
# Functional clocks at the root muxes (u_clk_*_mux.u_cell), and each reset
# synchronizer drives its domain from its second stage rather than the pin.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops and clock gates follow their functional inputs
set_case_analysis 0 [get_ports scan_en]

# ================================================================ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which is used at every corner, so their
# own delays carry twice the margin of the cells.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ================================================================ electrical
# The SRAM address and mask pins declare 0.04 ns, which no cell of the kit
# reaches. They are held instead to 0.5 ns, the limit that the SRAM views
# give their other inputs, and so is every other net.
set_max_transition 0.500 [current_design]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.020 [all_outputs]

# ================================================================ ports
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_fe, read data (north)
# The front end forwards clk_fe with the data, so these count from the clk_fe
# pin and not from the registers' clock arrival.
set fe_inputs [get_ports fe_*]
set_input_delay  -clock clk_fe -max 5.300 $fe_inputs
set_input_delay  -clock clk_fe -min 1.000 $fe_inputs

# ---------------------------------------------------------------- clk_core, test sequencer (south)
set core_clock [at_mean_arrival clk_core]
set sq_inputs  [get_ports {sq_cmd_data* sq_cmd_valid}]
set sq_outputs [get_ports {sq_cmd_ready sq_flag_valid* sq_flag_die* sq_flag_codeword*}]
set_input_delay  {*}$core_clock -max 6.000 $sq_inputs
set_input_delay  {*}$core_clock -min 1.333 $sq_inputs
set_output_delay {*}$core_clock -max 6.700 $sq_outputs
set_output_delay {*}$core_clock -min 0.000 $sq_outputs

# ---------------------------------------------------------------- clk_core, result DMA (east)
set dma_inputs  [get_ports dma_rec_ready]
set dma_outputs [get_ports {dma_rec_data* dma_rec_valid dma_rec_last}]
set_input_delay  {*}$core_clock -max 5.300 $dma_inputs
set_input_delay  {*}$core_clock -min 1.333 $dma_inputs
set_output_delay {*}$core_clock -max 5.300 $dma_outputs
set_output_delay {*}$core_clock -min 0.000 $dma_outputs

# ---------------------------------------------------------------- clk_cfg, AXI4-Lite (west)
set cfg_clock   [at_mean_arrival clk_cfg]
set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                            axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                            axi_rresp* axi_rvalid}]
set_input_delay  {*}$cfg_clock -max 13.000 $axi_inputs
set_input_delay  {*}$cfg_clock -min  2.667 $axi_inputs
set_output_delay {*}$cfg_clock -max 13.000 $axi_outputs
set_output_delay {*}$cfg_clock -min  0.000 $axi_outputs

# ================================================================ unclocked ports
# The reset pins are asserted at any time and reach only the first stage of
# their synchronizers here. Each path is bounded to one clk_core period and
# has no hold check.
set reset_pins [get_ports {rst_core_n rst_cfg_n rst_fe_n}]
set_max_delay  13.333 -ignore_clock_latency -from $reset_pins
set_false_path -hold                        -from $reset_pins

# scan_en holds every scan flop on its functional input, so scan_in captures
# nothing in this mode. It is bounded like the reset pins. scan_out is held
# low by scan_mode and has no path here.
set scan_inputs [get_ports scan_in*]
set_max_delay  13.333 -ignore_clock_latency -from $scan_inputs
set_false_path -hold                        -from $scan_inputs

# ================================================================ crossings, clk_fe to clk_core
# Write pointers of the crossing buffers, Gray coded. Every bit is bounded to
# half a clk_fe period, so the bits of one pointer value reach the
# synchronizer within half a source cycle of each other and a sample never
# mixes two pointer steps. The phase is unknown, so there is no hold check.
set write_pointers [get_cells u_lane*.u_buffer.wr_gray_q*]
set pointer_syncs  [get_cells u_lane*.u_buffer.u_wr_sync.stage1*]
set_max_delay   6.667 -ignore_clock_latency -from $write_pointers -to $pointer_syncs
set_false_path -hold                        -from $write_pointers -to $pointer_syncs

# A buffer word is read about four cycles after it was written (the preload),
# and never less than two while the occupancy stays in range. Bounded to one
# clk_core period, with no hold check.
set buffer_words [get_cells u_lane*.u_buffer.entry_q*]
set_max_delay  13.333 -ignore_clock_latency -from $buffer_words -to [get_clocks clk_core]
set_false_path -hold                        -from $buffer_words -to [get_clocks clk_core]
