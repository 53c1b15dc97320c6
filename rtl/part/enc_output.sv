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

  localparam int DEPTH = 3;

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
  logic [DEPTH-1:0]  filled;
  logic              pop;

  // Issue 256 payload beats, then 32 parity beats
  assign credit = !filled[DEPTH-1] && !(filled[DEPTH-2] && pipe_valid);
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

  // Queue beats for the port, the oldest always in entry 0
  assign pop = out_valid && out_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic last_filled;
    logic first_empty;

    assign last_filled = filled[i] && (i == DEPTH - 1 || !filled[(i + 1) % DEPTH]);
    assign first_empty = !filled[i] && (i == 0 || filled[(i + DEPTH - 1) % DEPTH]);

    always_ff @(posedge clk) begin
      if (pipe_valid && (pop ? last_filled : first_empty)) begin
        entry_data[i] <= pipe_parity ? parity_data : payload_data;
        entry_last[i] <= pipe_last;
        entry_payload[i] <= !pipe_parity;
      end else if (pop && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
        entry_last[i] <= entry_last[(i + 1) % DEPTH];
        entry_payload[i] <= entry_payload[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      filled <= '0;
    else if (pipe_valid && !pop)
      filled <= {filled[DEPTH-2:0], 1'b1};
    else if (!pipe_valid && pop)
      filled <= {1'b0, filled[DEPTH-1:1]};
  end

  assign out_valid = rst_n && filled[0];
  assign out_data = entry_data[0];
  assign out_last = filled[0] && entry_last[0];
  assign payload_sent = pop && entry_payload[0];
  assign codeword_sent = pop && entry_last[0];
  assign idle = !filled[0] && !pipe_valid && !in_parity && issue_count == 8'd0;

endmodule
