{
  "top": "lme_slice",
  "files": [
    "rtl/lme_pkg.sv",
    "rtl/lme_slice_pkg.sv",
    "rtl/lme_clock_gate.sv",
    "rtl/lme_sram_256x128.sv",
    "rtl/lme_sram_256x32.sv",
    "rtl/lme_sram_256x64.sv",
    "rtl/lme_sram_128x64.sv",
    "rtl/lme_slice_cfg.sv",
    "rtl/lme_ingress.sv",
    "rtl/lme_lane.sv",
    "rtl/lme_bucket_cache.sv",
    "rtl/lme_insert.sv",
    "rtl/lme_overflow.sv",
    "rtl/lme_miss.sv",
    "rtl/lme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lme_tb",
    "files": [
      "rtl/lme_sync.sv",
      "rtl/lme_reset_sync.sv",
      "rtl/lme_req_port.sv",
      "rtl/lme_slice_hash.sv",
      "rtl/lme_req_xbar.sv",
      "rtl/lme_rsp_xbar.sv",
      "rtl/lme_ahb_regs.sv",
      "rtl/lme_cfg_cdc.sv",
      "rtl/lme_axi_master.sv",
      "rtl/lme_top.sv",
      "tb/lme_tb_pkg.sv",
      "tb/lme_ref_model.sv",
      "tb/lme_axi_dram.sv",
      "tb/lme_ahb_master.sv",
      "tb/lme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random_keys",
      "+test=mixed",
      "+test=r1_races",
      "+test=held_bresp",
      "+test=mem_errors",
      "+test=resets",
      "+test=drain_reset",
      "+test=bulk_writes",
      "+test=latency",
      "+test=registers",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lme_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/lme_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}