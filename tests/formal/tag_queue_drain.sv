// Tag queue against a mutated copy, as the drain sees it

module tag_queue_drain (
  input  wire clk,
  input  wire rst_n,
  input  wire write,
  input  wire write_channel,
  input  wire pop,
  input  wire settled,
  input  wire bist_request
);

  reg  [1:0] age = 2'd0;
  reg  [2:0] in_flight = 3'd0;
  reg        rst_n_q = 1'b0;
  wire [2:0] reference;
  wire [2:0] mutant;

  always @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
    rst_n_q <= rst_n;
  end

  // Count the codewords between their first beat and their beat 287
  always @(posedge clk) begin
    if (!rst_n)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + {2'd0, write} - {2'd0, pop};
  end

  // Start in reset, with no tag written or removed in reset
  always @* begin
    if (age == 2'd0)
      assume (!rst_n);
    if (!rst_n)
      assume (!write && !pop);
    if (pop)
      assume (in_flight != 3'd0);
    if (write)
      assume (in_flight - {2'd0, pop} < 3'd3);
  end

  // The other terms of the drain condition (intake idle, no context busy,
  // no parity pending, no unsent beat, output idle) hold only with no
  // codeword in flight, because the first beat keeps intake busy until the
  // last payload beat is accepted, each payload beat is unsent until it has
  // left, and the output is busy from the first parity beat to beat 287.
  always @* begin
    if (settled)
      assume (in_flight == 3'd0);
  end

  // The partition link clears its request stage with the same registered
  // reset as the partition, so the request is low in the first cycle after
  // the partition's reset.
  always @* begin
    if (rst_n && !rst_n_q)
      assume (!bist_request);
  end

  enc_tag_queue u_reference (
    .clk (clk), .rst_n (rst_n), .write (write), .write_channel (write_channel), .pop (pop),
    .head_channel (reference[0]), .full (reference[1]), .empty (reference[2])
  );

  enc_tag_queue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .write (write), .write_channel (write_channel), .pop (pop),
    .head_channel (mutant[0]), .full (mutant[1]), .empty (mutant[2])
  );

  // The channel and full flag are equal in every cycle, and so is the grant
  // term of the BIST collar, bist_request && drained, outside reset
  always @* begin
    assert (reference[1:0] == mutant[1:0]);
    if (rst_n)
      assert ((bist_request && settled && reference[2]) == (bist_request && settled && mutant[2]));
  end

endmodule
