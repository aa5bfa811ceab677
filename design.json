{
  "top": "sf_slice",
  "files": [
    "rtl/sf_hash_pkg.sv",
    "rtl/sf_pkg.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_fifo.sv",
    "rtl/sf_hash.sv",
    "rtl/sf_front.sv",
    "rtl/sf_evict.sv",
    "rtl/sf_walk.sv",
    "rtl/sf_move.sv",
    "rtl/sf_arbiter.sv",
    "rtl/sf_image_queue.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_way_writes.sv",
    "rtl/sf_apb_completer.sv",
    "rtl/sf_core_regs.sv",
    "rtl/sf_apb_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "sf_slice_tb",
    "files": ["tb/sf_slice_tb_pkg.sv", "tb/sf_slice_tb_model.sv", "tb/sf_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=full_walks +pclk_period_ns=2.5",
      "+test=cases +cases=basic,keys,inject,same_line +pclk_period_ns=2.5",
      "+test=random +seed=1 +next_seed=2",
      "+test=ordering +pclk_period_ns=2.5",
      "+test=ordering +seed=2 +pclk_period_ns=2.5",
      "+test=errors +pclk_period_ns=2.5",
      "+test=apb +power_up=together +verilator+rand+reset+2",
      "+test=apb +period_ns=7.3 +pclk_phase_ns=1.17",
      "+test=backpressure",
      "+test=bandwidth",
      "+test=resets +power_up=staged +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sf_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sf_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
