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
      count <= 3'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, write} - {2'd0, pop};
    end
  end

  assign head_channel = channels[read_pointer];
  assign full = count == 3'd4;
  assign empty = count == 3'd0;

endmodule
