{
  "top": "caerleon_cms",
  "files": [
    "rtl/cms_pkg.sv",
    "rtl/cms_chan_sched.sv",
    "rtl/cms_clock_gate.sv",
    "rtl/cms_config.sv",
    "rtl/cms_rdbuf.sv",
    "rtl/cms_req_port.sv",
    "rtl/cms_req_xbar.sv",
    "rtl/cms_reset_pipe.sv",
    "rtl/cms_ret_xbar.sv",
    "rtl/cms_rsp_port.sv",
    "rtl/cms_sched_banks.sv",
    "rtl/cms_sched_oldest.sv",
    "rtl/cms_slot_checker.sv",
    "rtl/cms_sram_64x256.sv",
    "rtl/cms_wrbuf.sv",
    "rtl/caerleon_cms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "caerleon_cms_tb",
    "files": [
      "model/cms_ref_pkg.sv",
      "tb/cms_dimm_model.sv",
      "tb/caerleon_cms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random2 +seed=2",
      "+test=hazard",
      "+test=collide",
      "+test=cascade",
      "+test=outstanding",
      "+test=backpressure",
      "+test=refresh",
      "+test=config",
      "+test=errors",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cms_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/caerleon_cms/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}