{
  "top": "l2c",
  "files": ["build/eco/rtl/l2c_pkg.sv", "build/eco/rtl/bank/l2c_bank_pkg.sv", "build/eco/rtl/lib/*.sv",
            "build/eco/rtl/bank/*.sv", "build/eco/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l2c_tb",
    "files": ["tb/cells/*.sv", "tb/l2c_tb_model.sv", "tb/l2c_tb_control.sv", "tb/l2c_tb_core.sv",
              "tb/l2c_tb_axi_memory.sv", "tb/l2c_tb_apb_master.sv", "tb/l2c_tb.sv", "tb/l2c_tb_eco.sv"],
    "inc": [],
    "defines": ["WALKER_LIMIT"],
    "seconds": 40,
    "plusargs": ["+test=workload +walker_limit", "+test=latency +walker_limit", "+test=shared +walker_limit",
                 "+test=walker +walker_limit", "+test=ecc +walker_limit", "+test=reset +walker_limit",
                 "+test=backpressure +walker_limit", "+test=config +walker_limit", "+test=compack +walker_limit",
                 "+test=hits +walker_limit", "+test=blocking +walker_limit", "+test=models +walker_limit"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64", "l2c_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/l2c.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
