{
  "top": "kariba_chip",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "SCLK",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kariba_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/adc_source.sv",
      "tb/kariba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=code",
      "+test=resets",
      "+test=spi",
      "+test=cs_n",
      "+test=pps_epoch,pps_reset",
      "+test=collisions",
      "+test=slot_edges",
      "+test=lms_limits",
      "+test=lms_slope",
      "+test=limits,epoch_rules"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kariba_model.py",
  "macros": [
    "corr_lane",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kariba_chip/config.mk",
    "sdc": [
      "constraints/kariba_chip.sdc"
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
