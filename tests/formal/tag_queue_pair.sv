// Tag queue against a mutated copy

module tag_queue_pair #(
  parameter int IN_FLIGHT = 3
) (
  input  wire clk,
  input  wire rst_n,
  input  wire write,
  input  wire write_channel,
  input  wire pop
);

  reg  [1:0] age = 2'd0;
  reg  [2:0] in_flight = 3'd0;
  wire [2:0] reference;
  wire [2:0] mutant;

  always @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // Count the codewords between their first beat and their beat 287
  always @(posedge clk) begin
    if (!rst_n)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + {2'd0, write} - {2'd0, pop};
  end

  // Start in reset. Intake writes a tag only with in_ready high and the
  // output pops one only with out_valid high, and both are gated by rst_n.
  always @* begin
    if (age == 2'd0)
      assume (!rst_n);
    if (!rst_n)
      assume (!write && !pop);
  end

  // Pop only a codeword in flight, and write none beyond the limit
  always @* begin
    if (pop)
      assume (in_flight != 3'd0);
    if (write)
      assume (in_flight - {2'd0, pop} < 3'(IN_FLIGHT));
  end

  enc_tag_queue u_reference (
    .clk (clk), .rst_n (rst_n), .write (write), .write_channel (write_channel), .pop (pop),
    .head_channel (reference[0]), .full (reference[1]), .empty (reference[2])
  );

  enc_tag_queue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .write (write), .write_channel (write_channel), .pop (pop),
    .head_channel (mutant[0]), .full (mutant[1]), .empty (mutant[2])
  );

  // Every output is equal in every cycle, reset included
  always @* begin
    assert (reference == mutant);
  end

endmodule
