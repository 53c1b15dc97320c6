// Output against mutant 19

module output_entry_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        readable,
  input  wire [63:0] payload_data,
  input  wire        parity_full,
  input  wire [63:0] parity_data,
  input  wire        out_ready
);

  reg  [1:0]  age = 2'd0;
  wire [75:0] reference;
  wire [75:0] mutant;

  always @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // Start in reset
  always @* begin
    if (age == 2'd0)
      assume (!rst_n);
  end

  enc_output u_reference (
    .clk (clk), .rst_n (rst_n), .readable (readable), .payload_read (reference[0]),
    .payload_data (payload_data), .parity_full (parity_full), .parity_index (reference[5:1]),
    .parity_data (parity_data), .parity_consumed (reference[6]), .out_valid (reference[7]),
    .out_ready (out_ready), .out_data (reference[71:8]), .out_last (reference[72]),
    .payload_sent (reference[73]), .codeword_sent (reference[74]), .idle (reference[75])
  );

  enc_output_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .readable (readable), .payload_read (mutant[0]),
    .payload_data (payload_data), .parity_full (parity_full), .parity_index (mutant[5:1]),
    .parity_data (parity_data), .parity_consumed (mutant[6]), .out_valid (mutant[7]),
    .out_ready (out_ready), .out_data (mutant[71:8]), .out_last (mutant[72]),
    .payload_sent (mutant[73]), .codeword_sent (mutant[74]), .idle (mutant[75])
  );

  // Every output but the data is equal in every cycle, and the data is equal
  // whenever out_valid is 1
  always @* begin
    if (age == 2'd3) begin
      assert (reference[7:0] == mutant[7:0] && reference[75:72] == mutant[75:72]);
      if (reference[7])
        assert (reference[71:8] == mutant[71:8]);
    end
  end

endmodule
