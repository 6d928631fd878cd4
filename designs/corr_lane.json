{
  "top": "corr_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kariba_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/spi_host.sv",
      "tb/adc_source.sv",
      "tb/kariba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core.gen_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=code",
      "+test=resets",
      "+test=spi",
      "+test=cs_n",
      "+test=pps_epoch",
      "+test=collisions",
      "+test=slot_edges",
      "+test=lms_limits",
      "+test=limits,epoch_rules"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kariba_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_lane/config.mk",
    "sdc": [
      "constraints/corr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
