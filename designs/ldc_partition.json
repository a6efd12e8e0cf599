{
  "top": "ldc_partition",
  "files": [
    "rtl/ldc_first_pick.v",
    "rtl/ldc_priority_pick.v",
    "rtl/ldc_clock_gate.v",
    "rtl/ldc_sram_64x256.v",
    "rtl/ldc_write_buffer.v",
    "rtl/ldc_bank_scheduler.v",
    "rtl/ldc_bch_encoder.v",
    "rtl/ldc_bch_locator.v",
    "rtl/ldc_bch_decoder.v",
    "rtl/ldc_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "shale_ldc_tb",
    "files": [
      "rtl/ldc_reset_sync.v",
      "rtl/ldc_round_robin.v",
      "rtl/ldc_event_counter.v",
      "rtl/ldc_clock_reset.v",
      "rtl/ldc_regs.v",
      "rtl/ldc_scrubber.v",
      "rtl/ldc_ingress_queue.v",
      "rtl/ldc_request_router.v",
      "rtl/ldc_return_merge.v",
      "rtl/shale_ldc.v",
      "tb/ldc_tb_common.sv",
      "tb/ldc_ref_model.sv",
      "tb/ldc_mram_model.sv",
      "tb/shale_ldc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=errors",
      "+test=scrub",
      "+test=declines",
      "+test=pressure",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=ctrl_clk_en_stuck",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "tb/ldc_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldc_partition.mk",
    "sdc": [
      "flow/ldc_partition.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
