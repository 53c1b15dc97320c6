// Channel tags in flight

module tag_life (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_codeword,
  input  logic       discarding,
  input  logic [7:0] beat_count,
  input  logic [7:0] unsent,
  input  logic       unsent_room,
  input  logic       beat_valid,
  input  logic       column_valid,
  input  logic       second_phase,
  input  logic       staged,
  input  logic [8:0] available,
  input  logic       readable,
  input  logic       in_parity,
  input  logic [7:0] issue_count,
  input  logic       pipe_valid,
  input  logic       pipe_parity,
  input  logic       pipe_last,
  input  logic [2:0] filled,
  input  logic [2:0] entry_last,
  input  logic [2:0] entry_payload,
  input  logic       tag_write,
  input  logic       codeword_sent,
  input  logic [2:0] count,
  input  logic       empty,
  input  logic       full
);

  logic [1:0]  age;
  logic        newest_valid;
  logic        newest_payload;
  logic        newest_last;
  logic [11:0] queued_payload;
  logic        queued_last;
  logic [11:0] unaccepted;
  logic [11:0] sent;
  logic        intake_idle;
  logic        output_idle;

  initial age = 2'd0;

  always_ff @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;

  // Start in reset
  always_comb
    if (age == 2'd0)
      assume (!rst_n);

  // Order of two beats in the output's queue: parity only after payload or
  // parity, the last beat only after parity, and payload after the last beat
  function automatic logic follows(input logic payload, input logic last, input logic next_payload,
                                   input logic next_last);
    return (payload || last || !next_payload) && (!last || next_payload) && (!payload || next_payload || !next_last);
  endfunction

  // Take the newest beat of the queue and its pipeline stage
  assign newest_valid = pipe_valid || filled[0];
  assign newest_payload = pipe_valid ? !pipe_parity
                                     : (filled[2] ? entry_payload[2] : (filled[1] ? entry_payload[1] : entry_payload[0]));
  assign newest_last = pipe_valid ? pipe_last : (filled[2] ? entry_last[2] : (filled[1] ? entry_last[1] : entry_last[0]));

  // Count payload beats by where they are. A codeword's tag stays until its
  // last beat leaves, so the codewords in flight hold 256 payload beats each:
  // not yet accepted, unsent, or sent.
  assign queued_payload = 12'(pipe_valid && !pipe_parity) + 12'(filled[0] && entry_payload[0])
                          + 12'(filled[1] && entry_payload[1]) + 12'(filled[2] && entry_payload[2]);
  assign queued_last = (pipe_valid && pipe_last) || |(filled & entry_last);
  assign unaccepted = (in_codeword && !discarding) ? 12'd256 - 12'(beat_count) : 12'd0;
  assign sent = (queued_last ? 12'd256 : 12'd0) + (in_parity ? 12'd256 : 12'(issue_count)) - queued_payload;

  assign intake_idle = !in_codeword && !beat_valid && !column_valid && !second_phase;
  assign output_idle = !filled[0] && !pipe_valid && !in_parity && issue_count == 8'd0;

  always_comb
    if (age == 2'd3 && !rst_n)
      assert (!tag_write && !codeword_sent);

  always_comb
    if (age == 2'd3 && rst_n) begin
      // Flags and counts
      assert (readable == (available != 9'd0));
      assert (unsent_room == (unsent < 8'd92));
      assert (filled == 3'b000 || filled == 3'b001 || filled == 3'b011 || filled == 3'b111);
      assert (!(pipe_valid && filled[2]));
      assert (!(pipe_valid && pipe_last && !pipe_parity));
      assert (((filled & entry_last) & entry_payload) == 3'b000);
      assert (!in_parity || issue_count < 8'd32);
      assert (!(in_codeword && !discarding) || beat_count != 8'd0);
      assert (empty == (count == 3'd0));
      assert (full == (count == 3'd4));

      // Beats in order
      if (filled[1])
        assert (follows(entry_payload[0], entry_last[0], entry_payload[1], entry_last[1]));
      if (filled[2])
        assert (follows(entry_payload[1], entry_last[1], entry_payload[2], entry_last[2]));
      if (pipe_valid && filled[2])
        assert (follows(entry_payload[2], entry_last[2], !pipe_parity, pipe_last));
      else if (pipe_valid && filled[1])
        assert (follows(entry_payload[1], entry_last[1], !pipe_parity, pipe_last));
      else if (pipe_valid && filled[0])
        assert (follows(entry_payload[0], entry_last[0], !pipe_parity, pipe_last));
      if (newest_valid && newest_payload)
        assert (!in_parity || issue_count == 8'd0);
      if (newest_valid && !newest_payload && !newest_last)
        assert (in_parity && issue_count != 8'd0);
      if (newest_valid && newest_last)
        assert (!in_parity && issue_count == 8'd0);

      // Payload beats and codewords conserved
      assert (12'(unsent) == 12'(beat_valid) + 12'(staged) + 12'(available) + queued_payload);
      assert (12'(count) * 12'd256 == 12'(unsent) + unaccepted + sent);
      assert (!queued_last || (!in_parity && 12'(issue_count) <= queued_payload));

      // At most two codewords in flight, a tag removed only from a codeword
      // in flight, and none queued once the drain's terms hold
      assert (count <= 3'd2);
      assert (!codeword_sent || count != 3'd0);
      if (intake_idle && unsent == 8'd0 && output_idle)
        assert (count == 3'd0);
    end

endmodule

bind enc_part tag_life u_tag_life (
  .clk (clk), .rst_n (rst_n),
  .in_codeword (u_intake.in_codeword), .discarding (u_intake.discarding), .beat_count (u_intake.beat_count),
  .unsent (u_intake.unsent), .unsent_room (u_intake.unsent_room), .beat_valid (u_intake.beat_valid),
  .column_valid (u_intake.column_valid), .second_phase (u_intake.second_phase),
  .staged (u_payload_buffer.staged), .available (u_payload_buffer.available), .readable (u_payload_buffer.readable),
  .in_parity (u_output.in_parity), .issue_count (u_output.issue_count), .pipe_valid (u_output.pipe_valid),
  .pipe_parity (u_output.pipe_parity), .pipe_last (u_output.pipe_last), .filled (u_output.filled),
  .entry_last (u_output.entry_last), .entry_payload (u_output.entry_payload),
  .tag_write (tag_write), .codeword_sent (codeword_sent),
  .count (u_tag_queue.count), .empty (u_tag_queue.empty), .full (u_tag_queue.full)
);
