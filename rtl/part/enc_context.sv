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
  input  logic [127:0] term_both,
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

  // Accumulate the rotated terms into their rows. Both units can hit one
  // row, so their sum is offered as a third term, and each row picks one.
  for (genvar r = 0; r < 16; r++) begin : g_row
    logic only_first;
    logic only_second;
    logic both;

    assign only_first = hit_first[r] && !hit_second[r];
    assign only_second = hit_second[r] && !hit_first[r];
    assign both = hit_first[r] && hit_second[r];

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear)
        rows[r] <= '0;
      else
        rows[r] <= rows[r] ^ (({128{only_first}} & term_first) | ({128{only_second}} & term_second) | ({128{both}} & term_both));
    end
  end

  assign read_data = rows[read_row];

endmodule
