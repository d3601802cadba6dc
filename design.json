{
  "top": "tme",
  "files": [
    "rtl/tme_sync.v",
    "rtl/tme_clock_gate.v",
    "rtl/tme_sram_256x256.v",
    "rtl/tme_sram_64x28.v",
    "rtl/tme_match.v",
    "rtl/tme_bank.v",
    "rtl/tme_list_mgr.v",
    "rtl/tme_search.v",
    "rtl/tme_hazard.v",
    "rtl/tme_issue.v",
    "rtl/tme_ingress.v",
    "rtl/tme_mpt.v",
    "rtl/tme_cfg.v",
    "rtl/tme_egress.v",
    "rtl/tme.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "model/tme_model.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=races",
      "+test=one_comm",
      "+test=random",
      "+test=random +seed=2",
      "+test=backpressure+egress_order+stall_latency",
      "+test=backpressure +seed=2",
      "+test=full_bins",
      "+test=handles+cancel_stream",
      "+test=config+cancel_fair",
      "+test=seq_wrap+urgent_order+merge_forward+move_context+move_traffic",
      "+test=reset +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tme_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tme_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
