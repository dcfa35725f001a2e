{
  "top": "ramus_fru",
  "files": [
    "rtl/ramus_weights_pkg.sv",
    "rtl/ramus_sram_256x64.sv",
    "rtl/ramus_row_buffer.sv",
    "rtl/ramus_clock_gate.sv",
    "rtl/ramus_reset_sync.sv",
    "rtl/ramus_axi_regs.sv",
    "rtl/ramus_ingest.sv",
    "rtl/ramus_sequencer.sv",
    "rtl/ramus_window.sv",
    "rtl/ramus_orient.sv",
    "rtl/ramus_interp.sv",
    "rtl/ramus_packer.sv",
    "rtl/ramus_fru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axi_aclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ramus_fru_tb",
    "files": ["tb/ramus_model_pkg.sv", "tb/ramus_fru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=model",
      "+test=workload +seed=1",
      "+test=r1 +seed=2",
      "+test=r2 +seed=3",
      "+test=r4 +seed=4",
      "+test=r5 +seed=5",
      "+test=r6 +seed=6",
      "+test=r8 +seed=7",
      "+test=m1 +seed=8",
      "+test=resets +seed=9",
      "+test=registers +seed=10",
      "+test=commit +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ramus_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ramus_fru.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
