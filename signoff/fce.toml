# ------------------------------------------------------------------------------
# fce.toml
# Sign-off configuration of the fce block
# ------------------------------------------------------------------------------

include = "signoff/fce.limits.toml"
design  = "design.json"

# clk_cfg is divided from clk_core's source with rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The build folder of the run being judged (make sets it from BUILD)
[vars]
build = "build/fce"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fce_shift.sdc"]

# ---------------------------------------------------------------- macros
# The layout is built on run-time copies of the SRAM LEFs that give every
# input a gate area, so that antenna repair protects the nets into them.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_fe_n"]
modes  = ["func"]
reason = "each reset pin is released through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_fe_n"]
modes  = ["shift"]
reason = "in scan shift the synchronizers are bypassed, so each reset pin drives the synchronous reset of its registers directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_buffer.wr_gray_q[*]_reg"]
reason = "Gray-coded write pointer of each crossing buffer, sampled by two flops on clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.u_buffer.entry_q[*]_reg"]
reason = "crossing buffer words, read three to five cycles after they are written, at the occupancy that the preload sets after each reset, while clk_fe runs without interruption (Interface Specification, section 2.1)"

# ---------------------------------------------------------------- timing
# Board driver and load for every pin that the limits leave open: clocks,
# resets and scan pins, and the functional pins in scan shift
[[timing.port]]
name     = "*"
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0", "u_*.u_macro/addr1", "u_*.u_macro/wmask0"]
reason = "the SRAM views give these pins a 0.04 ns transition limit that no cell of the kit reaches, so they are held to the SDC's 0.5 ns"

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["sq_cmd_data[35]", "sq_cmd_data[36]", "sq_cmd_data[37]", "sq_cmd_data[38]",
          "sq_cmd_data[39]", "sq_cmd_data[40]", "sq_cmd_data[41]", "sq_cmd_data[42]",
          "sq_cmd_data[43]", "sq_cmd_data[44]", "sq_cmd_data[45]", "sq_cmd_data[46]",
          "sq_cmd_data[47]", "sq_cmd_data[48]", "sq_cmd_data[49]", "sq_cmd_data[50]",
          "sq_cmd_data[51]", "sq_cmd_data[52]", "sq_cmd_data[53]", "sq_cmd_data[54]",
          "sq_cmd_data[55]", "sq_cmd_data[56]", "sq_cmd_data[57]", "sq_cmd_data[58]",
          "sq_cmd_data[59]", "sq_cmd_data[60]", "sq_cmd_data[61]", "sq_cmd_data[62]",
          "sq_cmd_data[63]"]
reason = "command bits 63 to 35 are ignored (Interface Specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "addresses are word aligned and address bits 1:0 are ignored (Interface Specification, section 2.5)"

# ---------------------------------------------------------------- scan
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, open while the launching clock is low"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted after synthesis"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "fce_regs"
text   = ["default: begin"]
reason = "state_q is reset to IDLE and only ever loaded with one of the six named states, so codes 6 and 7 cannot be reached"

[[coverage.exclude]]
module = "fce_sram_512x32"
text   = ["always_ff @(posedge rdata0_clk) begin"]
reason = "every record buffer ties p0_write high, so port 0 never reads and its read data flop is never clocked"
