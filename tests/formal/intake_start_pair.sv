// Intake against mutant 108, with the host holding its beat back

module intake_start_pair (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire  [63:0] in_data,
  input  wire         in_channel,
  input  wire         in_last,
  input  wire         cfg_valid,
  input  wire         start_hold,
  input  wire         config_valid,
  input  wire         tag_full,
  input  wire         payload_sent,
  input  wire  [1:0]  context_release,
  input  wire  [63:0] table_read_data
);

  reg  [1:0] age = 2'd0;
  reg        differed = 1'b0;
  reg        odd = 1'b0;
  reg  [1:0] accumulated = 2'd0;
  reg        config_valid_q = 1'b0;
  reg        quiet_q = 1'b0;

  always @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  wire [280:0] reference;
  wire [280:0] mutant;

  enc_intake u_reference (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_ready (reference[0]), .in_data (in_data),
    .in_channel (in_channel), .in_last (in_last), .cfg_valid (cfg_valid), .start_hold (start_hold),
    .config_valid (config_valid), .tag_full (tag_full), .payload_sent (payload_sent),
    .context_release (context_release), .tag_write (reference[1]), .tag_channel (reference[2]),
    .discard_event (reference[3]), .buffer_write (reference[4]), .buffer_write_data (reference[68:5]),
    .table_read (reference[69]), .table_address (reference[76:70]), .table_read_data (table_read_data),
    .column (reference[204:77]), .entry_pair (reference[228:205]), .shift_copy (reference[270:229]),
    .mac_valid (reference[271]), .mac_context (reference[272]), .context_busy (reference[274:273]),
    .context_clear (reference[276:275]), .accumulated (reference[277]),
    .accumulated_context (reference[278]), .idle (reference[279]), .unsent_empty (reference[280])
  );

  enc_intake_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_ready (mutant[0]), .in_data (in_data),
    .in_channel (in_channel), .in_last (in_last), .cfg_valid (cfg_valid), .start_hold (start_hold),
    .config_valid (config_valid), .tag_full (tag_full), .payload_sent (payload_sent),
    .context_release (context_release), .tag_write (mutant[1]), .tag_channel (mutant[2]),
    .discard_event (mutant[3]), .buffer_write (mutant[4]), .buffer_write_data (mutant[68:5]),
    .table_read (mutant[69]), .table_address (mutant[76:70]), .table_read_data (table_read_data),
    .column (mutant[204:77]), .entry_pair (mutant[228:205]), .shift_copy (mutant[270:229]),
    .mac_valid (mutant[271]), .mac_context (mutant[272]), .context_busy (mutant[274:273]),
    .context_clear (mutant[276:275]), .accumulated (mutant[277]),
    .accumulated_context (mutant[278]), .idle (mutant[279]), .unsent_empty (mutant[280])
  );

  // Start in reset
  always @* begin
    if (age == 2'd0)
      assume (!rst_n);
  end

  // Give every frame an even number of beats, as the frame decoder does
  // with its 256, counting the beats that the original accepts
  always @(posedge clk) begin
    if (!rst_n)
      odd <= 1'b0;
    else if (in_valid && reference[0])
      odd <= !odd;
  end

  always @* begin
    if (in_valid && in_last)
      assume (odd);
  end

  // Release only a context whose last column has been accumulated, as the
  // parity sequencer does at the end of its pass 2
  always @(posedge clk) begin
    if (!rst_n)
      accumulated <= 2'd0;
    else
      accumulated <= (accumulated | ({1'b0, reference[277]} << reference[278])) & ~context_release;
  end

  always @* begin
    assume ((context_release & ~accumulated) == 2'd0);
  end

  // Change configuration-valid only while intake is idle and no context is
  // busy, as a commit, a first table write or a grant does
  always @(posedge clk) begin
    config_valid_q <= config_valid;
    quiet_q <= reference[279] && reference[274:273] == 2'd0;
  end

  always @* begin
    if (age != 2'd0 && config_valid != config_valid_q)
      assume (quiet_q);
  end

  // Keep the pair in step: the host offers no beat in a cycle in which the
  // two ready outputs differ, so both accept the same beats
  always @* begin
    if (reference[0] != mutant[0])
      assume (!in_valid);
  end

  always @(posedge clk) begin
    differed <= reference[0] != mutant[0];
  end

  // The mutant's ready is never high without the original's, never low for
  // two cycles in a row where the original's is high, and every other output
  // is equal
  always @* begin
    if (age == 2'd3) begin
      assert (!mutant[0] || reference[0]);
      assert (!(differed && reference[0] != mutant[0]));
      assert (reference[280:1] == mutant[280:1]);
    end
  end

endmodule
