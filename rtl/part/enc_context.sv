// Accumulator context
module enc_context (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         busy,
  input  logic         clear,
  input  logic [15:0]  hit_first,
  input  logic [15:0]  hit_second,
  input  logic [127:0] term_first,
  input  logic [127:0] term_second,
  input  logic [3:0]   read_row,
  output logic [127:0] read_data
);

  logic         gate_enable;
  logic         gated_clk;
  logic [127:0] rows [0:15];

  // Open the gate in reset too, so that the rows see it
  assign gate_enable = busy | ~rst_n;

  enc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Accumulate both rotated terms into their rows
  for (genvar r = 0; r < 16; r++) begin : g_row
    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear)
        rows[r] <= '0;
      else
        rows[r] <= rows[r] ^ ({128{hit_first[r]}} & term_first) ^ ({128{hit_second[r]}} & term_second);
    end
  end

  assign read_data = rows[read_row];

endmodule
