{
  "top": "l2c",
  "files": ["rtl/l2c_pkg.sv", "rtl/bank/l2c_bank_pkg.sv", "rtl/lib/*.sv", "rtl/bank/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l2c_tb",
    "files": ["tb/cells/*.sv", "tb/l2c_tb_model.sv", "tb/l2c_tb_control.sv", "tb/l2c_tb_core.sv", "tb/l2c_tb_axi_memory.sv",
              "tb/l2c_tb_apb_master.sv", "tb/l2c_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=shared", "+test=walker", "+test=ecc", "+test=reset", "+test=backpressure", "+test=config", "+test=compack", "+test=hits", "+test=blocking", "+test=models"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64", "l2c_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/l2c.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
