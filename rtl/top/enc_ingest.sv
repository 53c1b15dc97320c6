// Ingest retiming for one stream

module enc_ingest #(
  parameter int SPINE_STAGES = 1
) (
  input  logic                  clk,
  input  logic [SPINE_STAGES:0] stage_rst_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic                  in_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_last
);

  logic [SPINE_STAGES+1:0] stage_valid;
  logic [SPINE_STAGES+1:0] stage_ready;
  logic [64:0]             stage_data [SPINE_STAGES+2];

  assign stage_valid[0] = in_valid;
  assign in_ready = stage_ready[0];
  assign stage_data[0] = {in_last, in_data};

  // Chain the west edge slice and the spine stages
  for (genvar i = 0; i <= SPINE_STAGES; i++) begin : g_stage
    enc_skid_buffer #(
      .WIDTH(65)
    ) u_slice (
      .clk       (clk),
      .rst_n     (stage_rst_n[i]),
      .in_valid  (stage_valid[i]),
      .in_ready  (stage_ready[i]),
      .in_data   (stage_data[i]),
      .out_valid (stage_valid[i+1]),
      .out_ready (stage_ready[i+1]),
      .out_data  (stage_data[i+1])
    );
  end

  assign out_valid = stage_valid[SPINE_STAGES+1];
  assign stage_ready[SPINE_STAGES+1] = out_ready;
  assign out_data = stage_data[SPINE_STAGES+1][63:0];
  assign out_last = stage_data[SPINE_STAGES+1][64];

endmodule
