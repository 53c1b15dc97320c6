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
  output logic [3:0]         accumulator_row,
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
  output logic [13:0]        result_write
);

  localparam logic [1:0] SIDE_FIRST  = 2'd1;
  localparam logic [1:0] SIDE_SECOND = 2'd2;
  localparam logic [1:0] SIDE_LOOP   = 2'd3;

  // Copy the controls for each 32-bit slice
  localparam int SLICES = 4;

  logic [6:0]             row_t_shift;
  logic                   row_b0_valid;
  logic [6:0]             row_b0_shift;
  logic [SLICES-1:0][1:0] side_kind_b;
  logic [SLICES-1:0]      side_valid_b;
  logic [SLICES-1:0][6:0] side_shift_b;
  logic [SLICES-1:0]      base_feedback_b;
  logic [SLICES-1:0]      op_valid_b;
  logic [SLICES-1:0][1:0] gap_row_write_b;
  logic                   loop_enable_b;
  logic                   loop_first_b;
  logic [6:0]             t_shift_b;
  logic                   parity_write_b;
  logic [3:0]             row_b;

  logic [127:0]           side_source;
  logic [127:0]           side_rotated;
  logic [127:0]           prepared_next;
  logic [127:0]           prepared;
  logic [SLICES-1:0]      loop_enable_c;
  logic [SLICES-1:0]      loop_first_c;
  logic [2*SLICES-1:0][6:0] t_shift_c;
  logic                   parity_write_c;
  logic [3:0]             row_c;

  logic [127:0]           loop_rotated;
  logic [127:0]           y;

  // Fetch the row's shifts
  always_comb begin
    row_t_shift = 7'd0;
    row_b0_valid = 1'b0;
    row_b0_shift = 7'd0;
    for (int i = 0; i < 14; i++) begin
      if (fetch_row == 4'(i)) begin
        row_b0_valid = b0_valid[i];
        row_b0_shift = b0_shift[i];
        if (i > 0)
          row_t_shift = t_shift[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_kind_b <= {SLICES{side_kind}};
    base_feedback_b <= {SLICES{base_feedback}};
    loop_first_b <= loop_first;
    row_b <= fetch_row;
    t_shift_b <= row_t_shift;
    case (side_kind)
      SIDE_FIRST: begin
        side_valid_b <= {SLICES{row_b0_valid}};
        side_shift_b <= {SLICES{row_b0_shift}};
      end
      SIDE_SECOND: begin
        side_valid_b <= {SLICES{b1_valid}};
        side_shift_b <= {SLICES{b1_shift}};
      end
      SIDE_LOOP: begin
        side_valid_b <= {SLICES{e_valid[fetch_row[0]]}};
        side_shift_b <= {SLICES{e_shift[fetch_row[0]]}};
      end
      default: begin
        side_valid_b <= '0;
        side_shift_b <= '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_b <= '0;
      loop_enable_b <= 1'b0;
      gap_row_write_b <= '0;
      parity_write_b <= 1'b0;
    end else begin
      op_valid_b <= {SLICES{op_valid}};
      loop_enable_b <= loop_enable;
      gap_row_write_b <= {SLICES{gap_row_write}};
      parity_write_b <= parity_write;
    end
  end

  // Prepare the row term outside the loop
  assign accumulator_row = row_b;

  enc_rotator #(
    .COPIES (SLICES)
  ) u_side_rotator (
    .data    (side_source),
    .shift   (side_shift_b),
    .rotated (side_rotated)
  );

  for (genvar q = 0; q < SLICES; q++) begin : g_prepare
    always_comb begin
      case (side_kind_b[q])
        SIDE_SECOND: side_source[32*q +: 32] = p1_second[32*q +: 32];
        SIDE_LOOP:   side_source[32*q +: 32] = y[32*q +: 32];
        default:     side_source[32*q +: 32] = p1_first[32*q +: 32];
      endcase
    end

    assign prepared_next[32*q +: 32] = (base_feedback_b[q] ? prepared[32*q +: 32] : accumulator[32*q +: 32])
                                     ^ ({32{side_valid_b[q]}} & side_rotated[32*q +: 32]);

    always_ff @(posedge clk) begin
      if (op_valid_b[q])
        prepared[32*q +: 32] <= prepared_next[32*q +: 32];
    end

    always_ff @(posedge clk) begin
      if (gap_row_write_b[q][0])
        g[32*q +: 32] <= prepared_next[32*q +: 32];
      if (gap_row_write_b[q][1])
        g[128 + 32*q +: 32] <= prepared_next[32*q +: 32];
    end
  end

  // Hold y between rows by rotating it by zero and adding zero, which keeps
  // an enable mux out of the loop.
  always_ff @(posedge clk) begin
    loop_first_c <= {SLICES{loop_first_b && loop_enable_b}};
    t_shift_c <= {2*SLICES{loop_enable_b ? t_shift_b : 7'd0}};
    row_c <= row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable_c <= '0;
      parity_write_c <= 1'b0;
    end else begin
      loop_enable_c <= {SLICES{loop_enable_b}};
      parity_write_c <= parity_write_b;
    end
  end

  // Close the single-cycle loop
  enc_rotator #(
    .COPIES (2*SLICES)
  ) u_loop_rotator (
    .data    (y),
    .shift   (t_shift_c),
    .rotated (loop_rotated)
  );

  for (genvar q = 0; q < SLICES; q++) begin : g_loop
    always_ff @(posedge clk) begin
      y[32*q +: 32] <= ({32{loop_enable_c[q]}} & prepared[32*q +: 32]) ^ ({32{!loop_first_c[q]}} & loop_rotated[32*q +: 32]);
    end
  end

  // Hand each pass 2 row to the parity register
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_write <= 14'd0;
    else
      result_write <= (parity_write_c && loop_enable_c[0]) ? 14'(1 << row_c) : 14'd0;
  end

  assign result = y;

endmodule
