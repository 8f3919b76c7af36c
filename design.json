{
  "top": "pme_engine",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_add.sv",
    "rtl/fp_exp.sv",
    "rtl/fp_recip.sv",
    "rtl/fx_to_fp.sv",
    "rtl/pme_input.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_accumulator.sv",
    "rtl/pme_box_walk.sv",
    "rtl/pme_box_loop.sv",
    "rtl/pme_out_buffer.sv",
    "rtl/pme_sequencer.sv",
    "rtl/pme_reg_file.sv",
    "rtl/pme_reg_port.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/pme_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pme_engine_tb",
    "files": ["tb/pme_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=7 +reg_phase_ns=7.83",
      "+test=registers +reg_phase_ns=6.91",
      "+test=core_reset",
      "+test=port_reset +reg_phase_ns=5.17",
      "+test=errors",
      "+test=box_mid_sweep",
      "+test=edges +reg_phase_ns=8.29",
      "+test=rounding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_share_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
