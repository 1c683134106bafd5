{
  "top": "fce",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_clock_mux.sv",
    "rtl/fce_sram_256x32.sv",
    "rtl/fce_sram_512x32.sv",
    "rtl/fce_fe_capture.sv",
    "rtl/fce_cdc_fifo.sv",
    "rtl/fce_expgen.sv",
    "rtl/fce_compare.sv",
    "rtl/fce_popcount.sv",
    "rtl/fce_fail_count.sv",
    "rtl/fce_compress.sv",
    "rtl/fce_lane.sv",
    "rtl/fce_burst_seq.sv",
    "rtl/fce_table_sched.sv",
    "rtl/fce_drain.sv",
    "rtl/fce_summary.sv",
    "rtl/fce_regs.sv",
    "rtl/fce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_cfg",  "period_ns": 26.666, "target_ns": 26.666},
    {"port": "clk_fe",   "period_ns": 13.333, "target_ns": 13.333},
    {"port": "scan_clk", "period_ns": null,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_fe_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fce_tb",
    "files": ["tb/fce_tb_pkg.sv", "tb/fce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_core_axi",
      "+test=reset_cfg",
      "+test=reset_fe",
      "+test=errors",
      "+test=record_full",
      "+test=thresholds",
      "+test=axi",
      "+test=phase",
      "+test=slip",
      "+test=wrap_gaps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fce_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/fce_func.sdc"]},
  "goal": {"figure": "bench_compare_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
