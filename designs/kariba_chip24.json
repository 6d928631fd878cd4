{
  "top": "kariba_chip24",
  "files": [
    "build/kariba_chip24/src/rtl/common/*.sv",
    "build/kariba_chip24/src/rtl/lane/*.sv",
    "build/kariba_chip24/src/rtl/top/*.sv"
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
      "build/kariba_chip24/src/tb/spi_host.sv",
      "build/kariba_chip24/src/tb/adc_source.sv",
      "build/kariba_chip24/src/tb/kariba_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/kariba_chip24/src/tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=code +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=resets +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=spi +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=cs_n +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=pps_epoch,pps_reset +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=collisions +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=slot_edges +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=lms_limits +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=lms_slope +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=limits,epoch_rules +vectors=build/kariba_chip24/src/tb/vectors",
      "+test=lms_coincident +vectors=build/kariba_chip24/src/tb/vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/kariba_chip24/src/model/kariba_model.py",
  "macros": [
    "corr_lane",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kariba_chip24/config.mk",
    "sdc": [
      "constraints/kariba_chip24.sdc"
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
