{
  "top": "l2c_bank",
  "files": ["build/eco/rtl/l2c_pkg.sv", "build/eco/rtl/bank/l2c_bank_pkg.sv", "build/eco/rtl/lib/l2c_clock_gate.sv",
            "build/eco/rtl/lib/l2c_secded_*.sv", "build/eco/rtl/lib/l2c_sram_*.sv", "build/eco/rtl/bank/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2c_tb",
    "files": ["build/eco/rtl/lib/l2c_regfile_64x64.sv", "build/eco/rtl/lib/l2c_reset_sync.sv",
              "build/eco/rtl/lib/l2c_sync.sv", "build/eco/rtl/top/*.sv", "tb/cells/*.sv", "tb/l2c_tb_model.sv",
              "tb/l2c_tb_control.sv", "tb/l2c_tb_core.sv", "tb/l2c_tb_axi_memory.sv", "tb/l2c_tb_apb_master.sv",
              "tb/l2c_tb.sv", "tb/l2c_tb_eco.sv"],
    "instance": "dut.u_bank0",
    "inc": [],
    "defines": ["WALKER_LIMIT"],
    "seconds": 40,
    "plusargs": ["+test=workload +walker_limit", "+test=latency +walker_limit", "+test=shared +walker_limit",
                 "+test=walker +walker_limit", "+test=ecc +walker_limit", "+test=reset +walker_limit",
                 "+test=backpressure +walker_limit", "+test=config +walker_limit", "+test=compack +walker_limit",
                 "+test=hits +walker_limit", "+test=blocking +walker_limit", "+test=models +walker_limit"]
  },
  "spec": "doc/partition.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/l2c_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
