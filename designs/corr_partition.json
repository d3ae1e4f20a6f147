{
  "top": "corr_partition",
  "files": [
    "rtl/accumulator_bank.sv",
    "rtl/ca_generator.sv",
    "rtl/carrier_nco.sv",
    "rtl/channel.sv",
    "rtl/channel_config.sv",
    "rtl/code_nco.sv",
    "rtl/config_port.sv",
    "rtl/corr_partition.sv",
    "rtl/dump_writer.sv",
    "rtl/memory_arbiter.sv",
    "rtl/sample_fanout.sv",
    "rtl/tap_line.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/mem_256x48.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "corr_partition_tb",
    "files": [
      "tb/corr_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=dumps",
      "+test=dumps +seed=2",
      "+test=arbiter",
      "+test=withdraw",
      "+test=reset",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/corr_partition_func.sdc",
      "flow/corr_partition_shift.sdc"
    ]
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "goal": null
}
