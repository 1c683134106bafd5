# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis to sky130_fd_sc_hd at the slow corner
# ------------------------------------------------------------------------------

yosys -import

set out_dir   $::env(STAGE_DIR)
set cell_lib  $::env(LIB_SLOW)

# Clock and delay cells are kept for the trees and hold repair. and2_0 has
# an NPC tab 0.16 um from its edge, which breaks npc.2. a222oi_1 reaches the
# 0.475 ns slew target at ss with only 3 to 6 fF of load, so placement's
# repair would hang chains of small repeaters about 22 um apart on its long
# nets.
set dont_use  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
               sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
               sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__and2_0
               sky130_fd_sc_hd__a222oi_1}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ==============================================================================
# Read
# ==============================================================================

# Kit cells and macros that the RTL instantiates stay black boxes.
read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

read_slang --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# ==============================================================================
# Coarse synthesis
# ==============================================================================

yosys proc
flatten
opt_expr
opt_clean

# Equal registers in different lanes sit far apart on the die, so merging
# them would pull one flop across the block. Keep every register until
# mapping is done, then release only those that drive nothing.
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}

synth -flatten -top $::env(TOP) -noabc -run coarse:check

# ==============================================================================
# Flops
# ==============================================================================

# Plain D flops only: enables and synchronous resets become logic, so every
# flop has a scan twin. The kit has no falling-edge flop without a reset, so
# those map to dfrtn with RESET_B tied high (scan twin sdfrtn).
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01
dfflegalize -cell {$_DFF_NN0_} 01 {t:$_DFF_N_}
yosys rename -wire -suffix _reg {t:$_DFF_*}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -fast

# ==============================================================================
# Logic
# ==============================================================================

abc -D 13333 -liberty $cell_lib {*}$dont_use_args
opt_clean

# Registers that drive nothing go now
setattr -unset keep t:sky130_fd_sc_hd__df*
opt_clean -purge

# ==============================================================================
# Netlist
# ==============================================================================

hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

tee -o $out_dir/synth_stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
