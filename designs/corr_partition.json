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
    "top": "corr_top_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/corr_top.sv",
      "rtl/delay_step.sv",
      "rtl/delay_update.sv",
      "rtl/divide_fraction.sv",
      "rtl/epoch_path.sv",
      "rtl/estimator.sv",
      "rtl/estimator_control.sv",
      "rtl/estimator_epoch.sv",
      "rtl/estimator_state.sv",
      "rtl/gram_normalize.sv",
      "rtl/gram_pass.sv",
      "rtl/multiply_fraction.sv",
      "rtl/multiply_pipe.sv",
      "rtl/register_block.sv",
      "rtl/reset_control.sv",
      "rtl/result_stream.sv",
      "rtl/sample_fifo.sv",
      "rtl/shape_table.sv",
      "rtl/skid_buffer.sv",
      "rtl/solve_2x2.sv",
      "rtl/tracker.sv",
      "rtl/ihp/mem_256x64.sv",
      "rtl/ihp/sync_cell.sv",
      "tb/corr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=axi",
      "+test=fifo",
      "+test=backpressure",
      "+test=enables",
      "+test=estimator",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sample",
      "+test=reset_all +seed=3"
    ],
    "instance": "dut.u_partition_0"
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
