// Codeword output
module enc_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        readable,
  output logic        payload_read,
  input  logic [63:0] payload_data,
  input  logic        parity_full,
  output logic [4:0]  parity_index,
  input  logic [63:0] parity_data,
  output logic        parity_consumed,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  output logic        payload_sent,
  output logic        codeword_sent,
  output logic        idle
);

  localparam int DEPTH = 4;

  logic              in_parity;
  logic [7:0]        issue_count;
  logic              credit;
  logic              parity_read;
  logic              issue;
  logic              pipe_valid;
  logic              pipe_parity;
  logic              pipe_last;

  logic [63:0]       entry_data [0:DEPTH-1];
  logic [DEPTH-1:0]  entry_last;
  logic [DEPTH-1:0]  entry_payload;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic              pop;

  // Issue 256 payload beats, then 32 parity beats
  assign credit = ({1'b0, count} + {3'd0, pipe_valid}) < 4'(DEPTH);
  assign payload_read = !in_parity && readable && credit;
  assign parity_read = in_parity && parity_full && credit;
  assign issue = payload_read || parity_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_parity <= 1'b0;
      issue_count <= 8'd0;
    end else if (issue) begin
      if (!in_parity && issue_count == 8'd255) begin
        in_parity <= 1'b1;
        issue_count <= 8'd0;
      end else if (in_parity && issue_count == 8'd31) begin
        in_parity <= 1'b0;
        issue_count <= 8'd0;
      end else begin
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pipe_parity <= in_parity;
      pipe_last <= in_parity && issue_count == 8'd31;
      parity_index <= issue_count[4:0];
    end
  end

  // Free the parity register once its last beat has been read
  assign parity_consumed = pipe_valid && pipe_parity && pipe_last;

  // Queue beats for the port
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      entry_data[tail] <= pipe_parity ? parity_data : payload_data;
      entry_last[tail] <= pipe_last;
      entry_payload[tail] <= !pipe_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pipe_valid)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + {2'd0, pipe_valid} - {2'd0, pop};
    end
  end

  assign out_valid = rst_n && count != 3'd0;
  assign out_data = entry_data[head];
  assign out_last = entry_last[head];
  assign payload_sent = pop && entry_payload[head];
  assign codeword_sent = pop && entry_last[head];
  assign idle = count == 3'd0 && !pipe_valid && !in_parity && issue_count == 8'd0;

endmodule
