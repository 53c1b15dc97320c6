{
  "top": "enc_top",
  "files": [
    "rtl/common/enc_sram_payload.sv",
    "rtl/common/enc_sram_gap.sv",
    "rtl/common/enc_sram_column.sv",
    "rtl/common/enc_clock_gate.sv",
    "rtl/common/enc_sync.sv",
    "rtl/common/enc_reset_sync.sv",
    "rtl/part/enc_back_substitution.sv",
    "rtl/part/enc_bist_collar.sv",
    "rtl/part/enc_config.sv",
    "rtl/part/enc_context.sv",
    "rtl/part/enc_gap_multiplier.sv",
    "rtl/part/enc_intake.sv",
    "rtl/part/enc_mac.sv",
    "rtl/part/enc_output.sv",
    "rtl/part/enc_parity_register.sv",
    "rtl/part/enc_parity_sequencer.sv",
    "rtl/part/enc_payload_buffer.sv",
    "rtl/part/enc_rotator.sv",
    "rtl/part/enc_tag_queue.sv",
    "rtl/part/enc_part.sv",
    "rtl/top/enc_bist_sequencer.sv",
    "rtl/top/enc_frame_clear.sv",
    "rtl/top/enc_frame_decoder.sv",
    "rtl/top/enc_header_check.sv",
    "rtl/top/enc_ingest.sv",
    "rtl/top/enc_output_steering.sv",
    "rtl/top/enc_partition_link.sv",
    "rtl/top/enc_read_return.sv",
    "rtl/top/enc_skid_buffer.sv",
    "rtl/top/enc_tap.sv",
    "rtl/top/enc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "enc_top_tb",
    "files": [
      "tb/enc_top_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus_workload",
      "+test=channels +seed=1",
      "+test=channels +seed=2",
      "+test=config",
      "+test=malformed",
      "+test=reset_traffic",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fault +sram_fault=255",
      "+test=bist_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "enc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/enc_top/func.sdc"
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
