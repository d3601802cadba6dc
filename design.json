{
  "top": "tme",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0416, "target_ns": 1.0416}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "tme_tb", "files": ["tb/tme_tb.sv"], "inc": [], "data": [], "seconds": 30, "plusargs": ["+test=workload"]},
  "spec": null,
  "model": null,
  "macros": ["fakeram7_256x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tme_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
