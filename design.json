{
  "top": "rathlin_pdec",
  "files": [
    "rtl/pdec_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_32x46.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/kit_register.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/desc_queue.sv",
    "rtl/ingest.sv",
    "rtl/cand_buf.sv",
    "rtl/tables.sv",
    "rtl/pre_pe.sv",
    "rtl/pre_node_type.sv",
    "rtl/pre_penalty.sv",
    "rtl/pre_psum.sv",
    "rtl/pre_crc_fetch.sv",
    "rtl/predecoder.sv",
    "rtl/sched.sv",
    "rtl/traceback.sv",
    "rtl/decoder.sv",
    "rtl/output_unit.sv",
    "rtl/rathlin_pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rathlin_pdec_tb",
    "files": [
      "tb/rathlin_pdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=r1_rate_matching+decode_times",
      "+test=r2_crc_table+expiry_during_write",
      "+test=noise+wide_metric+frozen_chunk+slot_penalty",
      "+test=deadline",
      "+test=backpressure+expiry_backpressure+expiry_while_results_wait+expiry_at_first_beat",
      "+test=r5_core_reset+r6_reset_ack+complete_block_not_expired+stop_then_decode",
      "+test=r6_reg_crossing+tag_reuse_deep+pair_at_first_beat+orphan_before_descriptor+descriptor_at_first_beat",
      "+test=r8_reset_ports+bypass_reset+sixteen_slots+missing_last_long",
      "+test=discard+orphan_blocks+discard_alone+age_order",
      "+test=workload",
      "+test=metric_stop+metric_pairs+metric_clear+metric_off"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rathlin_pdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The improved polar decoder method of physical downlink control channel (Liang, Microelectronics & Computer, 2021)",
      "RAN1 contribution on polar code rate matching: shortening, puncturing and repetition",
      "Survey of successive-cancellation decoder structures: pruning and multi-path decoders"
    ]
  }
}
