// Back-substitution
module enc_back_substitution (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         fetch_row,
  input  logic               op_valid,
  input  logic [1:0]         side_kind,
  input  logic               base_feedback,
  input  logic               loop_enable,
  input  logic               loop_first,
  input  logic [1:0]         gap_row_write,
  input  logic               parity_write,
  input  logic [127:0]       accumulator,

  input  logic [13:1][6:0]   t_shift,
  input  logic [13:0]        b0_valid,
  input  logic [13:0][6:0]   b0_shift,
  input  logic               b1_valid,
  input  logic [6:0]         b1_shift,
  input  logic [1:0]         e_valid,
  input  logic [1:0][6:0]    e_shift,

  input  logic [127:0]       p1_first,
  input  logic [127:0]       p1_second,

  output logic [255:0]       g,
  output logic [127:0]       result,
  output logic               result_write,
  output logic [3:0]         result_row
);

  localparam logic [1:0] SIDE_FIRST  = 2'd1;
  localparam logic [1:0] SIDE_SECOND = 2'd2;
  localparam logic [1:0] SIDE_LOOP   = 2'd3;

  logic [127:0] accumulator_row;
  logic [1:0]   side_kind_b;
  logic         side_valid_b;
  logic [6:0]   side_shift_b;
  logic         base_feedback_b;
  logic         op_valid_b;
  logic         loop_enable_b;
  logic         loop_first_b;
  logic [6:0]   t_shift_b;
  logic [1:0]   gap_row_write_b;
  logic         parity_write_b;
  logic [3:0]   row_b;

  logic [127:0] side_source;
  logic [127:0] side_rotated;
  logic [127:0] prepared_next;
  logic [127:0] prepared;
  logic         loop_enable_c;
  logic         loop_first_c;
  logic [6:0]   t_shift_c;
  logic         parity_write_c;
  logic [3:0]   row_c;

  logic [127:0] loop_rotated;
  logic [127:0] y;

  // Fetch the row and its shifts
  always_ff @(posedge clk) begin
    accumulator_row <= accumulator;
    side_kind_b <= side_kind;
    base_feedback_b <= base_feedback;
    loop_first_b <= loop_first;
    row_b <= fetch_row;
    t_shift_b <= (fetch_row >= 4'd1 && fetch_row <= 4'd13) ? t_shift[fetch_row] : 7'd0;
    case (side_kind)
      SIDE_FIRST: begin
        side_valid_b <= fetch_row <= 4'd13 && b0_valid[fetch_row];
        side_shift_b <= (fetch_row <= 4'd13) ? b0_shift[fetch_row] : 7'd0;
      end
      SIDE_SECOND: begin
        side_valid_b <= b1_valid;
        side_shift_b <= b1_shift;
      end
      SIDE_LOOP: begin
        side_valid_b <= e_valid[fetch_row[0]];
        side_shift_b <= e_shift[fetch_row[0]];
      end
      default: begin
        side_valid_b <= 1'b0;
        side_shift_b <= 7'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_b <= 1'b0;
      loop_enable_b <= 1'b0;
      gap_row_write_b <= 2'd0;
      parity_write_b <= 1'b0;
    end else begin
      op_valid_b <= op_valid;
      loop_enable_b <= loop_enable;
      gap_row_write_b <= gap_row_write;
      parity_write_b <= parity_write;
    end
  end

  // Prepare the row term outside the loop
  always_comb begin
    case (side_kind_b)
      SIDE_SECOND: side_source = p1_second;
      SIDE_LOOP:   side_source = y;
      default:     side_source = p1_first;
    endcase
  end

  enc_rotator u_side_rotator (
    .data    (side_source),
    .shift   (side_shift_b),
    .rotated (side_rotated)
  );

  assign prepared_next = (base_feedback_b ? prepared : accumulator_row) ^ ({128{side_valid_b}} & side_rotated);

  always_ff @(posedge clk) begin
    if (op_valid_b)
      prepared <= prepared_next;
  end

  always_ff @(posedge clk) begin
    if (gap_row_write_b[0])
      g[127:0] <= prepared_next;
    if (gap_row_write_b[1])
      g[255:128] <= prepared_next;
  end

  always_ff @(posedge clk) begin
    loop_first_c <= loop_first_b;
    t_shift_c <= t_shift_b;
    row_c <= row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable_c <= 1'b0;
      parity_write_c <= 1'b0;
    end else begin
      loop_enable_c <= loop_enable_b;
      parity_write_c <= parity_write_b;
    end
  end

  // Single-cycle recurrence
  enc_rotator u_loop_rotator (
    .data    (y),
    .shift   (t_shift_c),
    .rotated (loop_rotated)
  );

  always_ff @(posedge clk) begin
    if (loop_enable_c)
      y <= prepared ^ ({128{!loop_first_c}} & loop_rotated);
  end

  // Hand each pass 2 row to the parity register
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_write <= 1'b0;
    else
      result_write <= parity_write_c && loop_enable_c;
  end

  always_ff @(posedge clk) begin
    result_row <= row_c;
  end

  assign result = y;

endmodule
