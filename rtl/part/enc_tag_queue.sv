// Channel tag queue
module enc_tag_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic write_channel,
  input  logic pop,
  output logic head_channel,
  output logic full,
  output logic empty
);

  logic [3:0] channels;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (write)
      channels[write_pointer] <= write_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // Keep full and empty as flags, chosen from compares made ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      full <= 1'b0;
      empty <= 1'b1;
    end else if (write && !pop) begin
      count <= count + 3'd1;
      full <= count == 3'd3;
      empty <= 1'b0;
    end else if (!write && pop) begin
      count <= count - 3'd1;
      full <= 1'b0;
      empty <= count == 3'd1;
    end
  end

  assign head_channel = channels[read_pointer];

endmodule
