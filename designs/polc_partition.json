{
  "top": "polc_partition",
  "files": ["rtl/common/*.v", "rtl/partition/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "polc_tb",
    "files": ["rtl/top/*.v", "tb/polc_tb_pkg.sv", "tb/polc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=vectors", "+test=resets", "+test=rules", "+test=replies", "+test=xcheck"]
  },
  "spec": "doc/interface.rst",
  "model": "model/polc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/partition/settings.tcl", "sdc": ["constraints/polc_partition.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
