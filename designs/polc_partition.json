{
  "top": "polc_partition",
  "files": ["rtl/common/polc_clock_gate.v", "rtl/common/polc_sram_256x128.v", "rtl/common/polc_sram_64x28.v", "rtl/partition/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "polc_tb",
    "files": ["rtl/common/polc_regfile_32x46.v", "rtl/common/polc_reset_sync.v", "rtl/common/polc_sram_128x64.v", "rtl/common/polc_sram_256x256.v",
              "rtl/common/polc_sram_64x256.v", "rtl/common/polc_sync.v", "rtl/top/*.v", "tb/polc_tb_pkg.sv", "tb/polc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=rules",
      "+test=rules +seed=2 +gaps=3 +withdraw=20",
      "+test=replies",
      "+test=vectors +case=basic",
      "+test=vectors +case=saturation",
      "+test=vectors +case=config +ready=random:50",
      "+test=vectors +case=covariance +ready=random:50",
      "+test=vectors +case=rewrite +gaps=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/polc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/partition/settings.tcl", "sdc": ["constraints/polc_partition.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
