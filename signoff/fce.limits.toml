# ------------------------------------------------------------------------------
# fce.limits.toml
# Sign-off limits of the fce block
# ------------------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 74000                  # twice the planned 37,000: a ceiling, not a size

[limits]
ir_drop_pct = 3                # per rail, with 10 mW per SRAM

[timing]
max_delay_ns = 13.333          # crossing and asynchronous-input bounds: one clk_core period at most

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# ---------------------------------------------------------------- ports
# North, read data from the front end, timed from the clk_fe pin
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [1.0, 5.3]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# South, test sequencer
[[timing.port]]
name = "sq_*"
modes = ["func"]
input_ns = [1.333, 6.0]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# East, result DMA
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [1.333, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# West, AXI4-Lite on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [2.667, 13.0]
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan inputs in shift; only the minimum is specified, the maximum is held no lower than it
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ---------------------------------------------------------------- power and layers
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# ---------------------------------------------------------------- goals
# Workload run prints FIGURE compare_bytes_per_cycle
[[goal]]
figure = "bench_compare_bytes_per_cycle"
min = 32.0

# Outline at RTL freeze: 638,022 um2 of scan-inserted cells and 1,519,579 um2
# of macros at 46% starting utilization give a 4,690,437 um2 core; at 1.6:1
# with the pin margin the die is 2,766.90 x 1,729.92 um (4,786,516 um2)
[[goal]]
figure = "die_area_um2"
min = 4770000
max = 4800000
