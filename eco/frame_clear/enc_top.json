{
  "top": "enc_top",
  "files": [
    "build/eco/frame_clear/rtl/common/enc_sram_payload.sv",
    "build/eco/frame_clear/rtl/common/enc_sram_gap.sv",
    "build/eco/frame_clear/rtl/common/enc_sram_column.sv",
    "build/eco/frame_clear/rtl/common/enc_clock_gate.sv",
    "build/eco/frame_clear/rtl/common/enc_sync.sv",
    "build/eco/frame_clear/rtl/common/enc_reset_sync.sv",
    "build/eco/frame_clear/rtl/part/enc_back_substitution.sv",
    "build/eco/frame_clear/rtl/part/enc_bist_collar.sv",
    "build/eco/frame_clear/rtl/part/enc_config.sv",
    "build/eco/frame_clear/rtl/part/enc_context.sv",
    "build/eco/frame_clear/rtl/part/enc_gap_multiplier.sv",
    "build/eco/frame_clear/rtl/part/enc_intake.sv",
    "build/eco/frame_clear/rtl/part/enc_mac.sv",
    "build/eco/frame_clear/rtl/part/enc_output.sv",
    "build/eco/frame_clear/rtl/part/enc_parity_register.sv",
    "build/eco/frame_clear/rtl/part/enc_parity_sequencer.sv",
    "build/eco/frame_clear/rtl/part/enc_payload_buffer.sv",
    "build/eco/frame_clear/rtl/part/enc_rotator.sv",
    "build/eco/frame_clear/rtl/part/enc_tag_queue.sv",
    "build/eco/frame_clear/rtl/part/enc_part.sv",
    "build/eco/frame_clear/rtl/top/enc_bist_sequencer.sv",
    "build/eco/frame_clear/rtl/top/enc_frame_clear.sv",
    "build/eco/frame_clear/rtl/top/enc_frame_decoder.sv",
    "build/eco/frame_clear/rtl/top/enc_header_check.sv",
    "build/eco/frame_clear/rtl/top/enc_ingest.sv",
    "build/eco/frame_clear/rtl/top/enc_output_steering.sv",
    "build/eco/frame_clear/rtl/top/enc_partition_link.sv",
    "build/eco/frame_clear/rtl/top/enc_read_return.sv",
    "build/eco/frame_clear/rtl/top/enc_skid_buffer.sv",
    "build/eco/frame_clear/rtl/top/enc_tap.sv",
    "build/eco/frame_clear/rtl/top/enc_top.sv"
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
      "build/eco/frame_clear/tb/enc_top_tb.sv"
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
