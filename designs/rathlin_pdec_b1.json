{
  "top": "rathlin_pdec",
  "files": [
    "build/rathlin_pdec_b1/src/rtl/pdec_pkg.sv",
    "build/rathlin_pdec_b1/src/rtl/sram_256x128.sv",
    "build/rathlin_pdec_b1/src/rtl/sram_64x256.sv",
    "build/rathlin_pdec_b1/src/rtl/sram_256x32.sv",
    "build/rathlin_pdec_b1/src/rtl/sram_32x46.sv",
    "build/rathlin_pdec_b1/src/rtl/clock_gate.sv",
    "build/rathlin_pdec_b1/src/rtl/sync_cell.sv",
    "build/rathlin_pdec_b1/src/rtl/reset_sync.sv",
    "build/rathlin_pdec_b1/src/rtl/kit_register.sv",
    "build/rathlin_pdec_b1/src/rtl/reg_port.sv",
    "build/rathlin_pdec_b1/src/rtl/regs.sv",
    "build/rathlin_pdec_b1/src/rtl/desc_queue.sv",
    "build/rathlin_pdec_b1/src/rtl/ingest.sv",
    "build/rathlin_pdec_b1/src/rtl/cand_buf.sv",
    "build/rathlin_pdec_b1/src/rtl/tables.sv",
    "build/rathlin_pdec_b1/src/rtl/pre_pe.sv",
    "build/rathlin_pdec_b1/src/rtl/pre_node_type.sv",
    "build/rathlin_pdec_b1/src/rtl/pre_penalty.sv",
    "build/rathlin_pdec_b1/src/rtl/pre_psum.sv",
    "build/rathlin_pdec_b1/src/rtl/pre_crc_fetch.sv",
    "build/rathlin_pdec_b1/src/rtl/predecoder.sv",
    "build/rathlin_pdec_b1/src/rtl/sched.sv",
    "build/rathlin_pdec_b1/src/rtl/traceback.sv",
    "build/rathlin_pdec_b1/src/rtl/decoder.sv",
    "build/rathlin_pdec_b1/src/rtl/output_unit.sv",
    "build/rathlin_pdec_b1/src/rtl/rathlin_pdec.sv"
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
      "build/rathlin_pdec_b1/src/tb/rathlin_pdec_tb.sv"
    ],
    "inc": [
      "build/rathlin_pdec_b1/src/tb"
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
