# ------------------------------------------------------------------------------
# fce_shift.sdc
# Scan shift mode constraints of fce
# ------------------------------------------------------------------------------

# ================================================================ clocks
create_clock -name scan_clk -period 40.000 -waveform {0 20.000} [get_ports scan_clk]

set_clock_uncertainty -setup 0.400 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ================================================================ mode
# scan_clk at every root mux (u_clk_*_mux.u_cell), and each reset
# synchronizer passes its pin straight to its domain.
set_case_analysis 1 [get_ports scan_mode]

# Scan flops shift and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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

# ---------------------------------------------------------------- scan_clk, chain inputs
set scan_inputs [get_ports scan_in*]
set scan_clock  [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max 4.000 $scan_inputs
set_input_delay  {*}$scan_clock -min 4.000 $scan_inputs

# ================================================================ unclocked ports
# The reset pins are asserted at any time. In this mode they also pass the
# synchronizers' bypass to the synchronous reset of every register. Each path
# is bounded to 13.333 ns and has no hold check.
set reset_pins [get_ports {rst_core_n rst_cfg_n rst_fe_n}]
set_max_delay  13.333 -ignore_clock_latency -from $reset_pins
set_false_path -hold                        -from $reset_pins

# The functional pins have no budget on scan_clk, but the scan flops keep the
# checks on their data pins while they shift. These paths are bounded like
# the reset pins rather than left untimed.
set data_inputs  [get_ports {fe_* sq_cmd_data* sq_cmd_valid dma_rec_ready
                             axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                             axi_araddr* axi_arvalid axi_rready}]
set data_outputs [get_ports {sq_cmd_ready sq_flag_valid* sq_flag_die* sq_flag_codeword*
                             dma_rec_data* dma_rec_valid dma_rec_last
                             axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                             axi_rresp* axi_rvalid}]
set_max_delay  13.333 -ignore_clock_latency -from $data_inputs
set_false_path -hold                        -from $data_inputs
set_max_delay  13.333 -ignore_clock_latency -to   $data_outputs

# The chain outputs have no budget on scan_clk either. The last register of
# each chain is bounded to its pin in the same way.
set scan_outputs [get_ports scan_out*]
set_max_delay  13.333 -ignore_clock_latency -to   $scan_outputs
