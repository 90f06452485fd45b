{
  "top": "stc_top",
  "files": [
    "rtl/stc_sync.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_sram_256x256.sv",
    "rtl/stc_sram_256x64.sv",
    "rtl/stc_sram_256x128.sv",
    "rtl/stc_pe_intersect.sv",
    "rtl/stc_pe_pack.sv",
    "rtl/stc_pe_multiply.sv",
    "rtl/stc_pe_align.sv",
    "rtl/stc_pe_reduce.sv",
    "rtl/stc_pe_accumulate.sv",
    "rtl/stc_pe.sv",
    "rtl/stc_step_fifo.sv",
    "rtl/stc_tile.sv",
    "rtl/stc_ahb_regs.sv",
    "rtl/stc_pruner.sv",
    "rtl/stc_act_bank.sv",
    "rtl/stc_wgt_bank.sv",
    "rtl/stc_act_feeder.sv",
    "rtl/stc_wgt_feeder.sv",
    "rtl/stc_fp32_convert.sv",
    "rtl/stc_drain.sv",
    "rtl/stc_sequencer.sv",
    "rtl/stc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "fclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "frst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stc_top_tb",
    "files": ["tb/stc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=matched",
      "+test=lanes",
      "+test=special",
      "+test=short",
      "+test=backpressure",
      "+test=refused",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram_256x128", "stc_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/stc_top.func.sdc"]},
  "goal": {"figure": "bench_sustained_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
