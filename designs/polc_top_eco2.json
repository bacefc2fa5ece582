{
  "top": "polc_top",
  "files": ["build/eco2/source/rtl/common/*.v", "build/eco2/source/rtl/partition/*.v", "build/eco2/source/rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_link", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "polc_tb",
    "files": ["build/eco2/source/tb/polc_tb_pkg.sv", "build/eco2/source/tb/polc_tb.sv"],
    "inc": ["build/eco2/source/tb"],
    "data": ["build/eco2/source/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=rules",
      "+test=rules +seed=2 +gaps=3 +withdraw=20",
      "+test=replies",
      "+test=vectors +cases=basic,saturation +case_dir=build/eco2/source/tests/cases",
      "+test=vectors +case=config +ready=random:50 +case_dir=build/eco2/source/tests/cases",
      "+test=vectors +case=covariance +ready=random:50 +case_dir=build/eco2/source/tests/cases",
      "+test=vectors +case=rewrite +gaps=2 +case_dir=build/eco2/source/tests/cases",
      "+test=health",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/source/model/polc_model.py",
  "macros": ["polc_partition", "fakeram_256x128", "fakeram7_64x28", "fakeram7_256x256", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/polc_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
