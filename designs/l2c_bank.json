{
  "top": "l2c_bank",
  "files": ["rtl/l2c_pkg.sv", "rtl/bank/l2c_bank_pkg.sv", "rtl/lib/l2c_clock_gate.sv", "rtl/lib/l2c_secded_*.sv",
            "rtl/lib/l2c_sram_*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2c_tb",
    "files": ["rtl/lib/l2c_regfile_64x64.sv", "rtl/lib/l2c_reset_sync.sv", "rtl/lib/l2c_sync.sv", "rtl/top/*.sv",
              "tb/cells/*.sv",
              "tb/l2c_tb_model.sv", "tb/l2c_tb_control.sv", "tb/l2c_tb_core.sv", "tb/l2c_tb_axi_memory.sv",
              "tb/l2c_tb_apb_master.sv", "tb/l2c_tb.sv"],
    "instance": "dut.u_bank0",
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=shared", "+test=walker", "+test=ecc", "+test=reset", "+test=backpressure", "+test=config", "+test=compack", "+test=hits", "+test=blocking", "+test=models"]
  },
  "spec": "doc/partition.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/l2c_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
