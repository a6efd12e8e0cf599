{
  "top": "shale_ldc",
  "files": [
    "rtl/ldc_clock_gate.v",
    "rtl/ldc_reset_sync.v",
    "rtl/ldc_sram_64x256.v",
    "rtl/ldc_first_pick.v",
    "rtl/ldc_priority_pick.v",
    "rtl/ldc_round_robin.v",
    "rtl/ldc_event_counter.v",
    "rtl/ldc_bch_encoder.v",
    "rtl/ldc_bch_locator.v",
    "rtl/ldc_bch_decoder.v",
    "rtl/ldc_write_buffer.v",
    "rtl/ldc_bank_scheduler.v",
    "rtl/ldc_partition.v",
    "rtl/ldc_clock_reset.v",
    "rtl/ldc_regs.v",
    "rtl/ldc_scrubber.v",
    "rtl/ldc_ingress_queue.v",
    "rtl/ldc_request_router.v",
    "rtl/ldc_return_merge.v",
    "rtl/shale_ldc.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shale_ldc_tb",
    "files": [
      "tb/ldc_tb_common.sv",
      "tb/ldc_ref_model.sv",
      "tb/ldc_mram_model.sv",
      "tb/shale_ldc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ldc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "ldc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shale_ldc.mk",
    "sdc": [
      "flow/shale_ldc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
