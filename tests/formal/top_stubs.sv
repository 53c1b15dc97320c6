// Stubs for top-level proofs

// Every output is free, which covers any partition behaviour
module enc_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_channel,
  input  logic        in_last,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [1:0]  cfg_target,
  input  logic [9:0]  cfg_address,
  input  logic [63:0] cfg_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_channel,
  output logic        out_last,
  input  logic        bist_request,
  output logic        bist_granted,
  input  logic        bist_command_valid,
  input  logic        bist_command_write,
  input  logic [7:0]  bist_command_address,
  input  logic        bist_command_data,
  input  logic        bist_command_last,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        gap_stress,
  output logic        status_config_valid,
  output logic        status_discard,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
  (* anyseq *) logic [78:0] value;
  assign {in_ready, cfg_ready, out_valid, out_data, out_channel, out_last, bist_granted, bist_done,
          bist_fail, status_config_valid, status_discard} = value[73:0];
  assign scan_out = 8'd0;
endmodule

// The TAP runs on both tck edges, which the proofs leave out
module enc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [35:0] status,
  output logic        bist_request,
  output logic        gap_stress,
  input  logic        clear_acknowledge,
  output logic        clear_request,
  output logic [7:0]  clear_mask
);
  (* anyseq *) logic [11:0] value;
  assign {tdo, bist_request, gap_stress, clear_request, clear_mask} = value;
endmodule
