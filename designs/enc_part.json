{
  "top": "enc_part",
  "files": [
    "rtl/common/enc_sram_payload.sv",
    "rtl/common/enc_sram_gap.sv",
    "rtl/common/enc_sram_column.sv",
    "rtl/common/enc_clock_gate.sv",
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
    "rtl/part/enc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/enc_part/func.sdc"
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
