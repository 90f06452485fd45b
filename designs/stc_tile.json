{
  "top": "stc_tile",
  "files": [
    "rtl/stc_clock_gate.sv",
    "rtl/stc_pe_intersect.sv",
    "rtl/stc_pe_pack.sv",
    "rtl/stc_pe_multiply.sv",
    "rtl/stc_pe_align.sv",
    "rtl/stc_pe_reduce.sv",
    "rtl/stc_pe_accumulate.sv",
    "rtl/stc_pe.sv",
    "rtl/stc_step_fifo.sv",
    "rtl/stc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "stc_top_tb",
    "files": [
      "rtl/stc_sync.sv",
      "rtl/stc_sram_256x256.sv",
      "rtl/stc_sram_256x64.sv",
      "rtl/stc_sram_256x128.sv",
      "rtl/stc_ahb_regs.sv",
      "rtl/stc_pruner.sv",
      "rtl/stc_act_bank.sv",
      "rtl/stc_wgt_bank.sv",
      "rtl/stc_act_feeder.sv",
      "rtl/stc_wgt_feeder.sv",
      "rtl/stc_fp32_convert.sv",
      "rtl/stc_drain.sv",
      "rtl/stc_sequencer.sv",
      "rtl/stc_top.sv",
      "tb/stc_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_r0_c0",
    "plusargs": ["+test=workload", "+test=matched", "+test=short"]
  },
  "spec": "doc/plan.rst",
  "model": "model/stc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/stc_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
