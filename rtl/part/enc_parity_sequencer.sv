// Parity sequencer
module enc_parity_sequencer #(
  parameter int CONTEXTS = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                accumulated,
  input  logic                accumulated_context,
  input  logic                parity_consumed,
  output logic                parity_full,
  output logic                running,
  output logic [CONTEXTS-1:0] context_release,

  output logic                read_context,
  output logic [3:0]          fetch_row,
  output logic                op_valid,
  output logic [1:0]          side_kind,
  output logic                base_feedback,
  output logic                loop_enable,
  output logic                loop_first,
  output logic [1:0]          gap_row_write,
  output logic                parity_write,

  output logic                gap_read,
  output logic [5:0]          gap_address,
  output logic [3:0]          shift_first,
  output logic [3:0]          shift_second
);

  // Number the steps from the first accumulator fetch
  localparam logic [6:0] PASS1_LAST      = 7'd13;
  localparam logic [6:0] FOLD_FIRST      = 7'd15;
  localparam logic [6:0] FOLD_LAST       = 7'd16;
  localparam logic [6:0] GAP_READ_FIRST  = 7'd17;
  localparam logic [6:0] GAP_READ_LAST   = 7'd80;
  localparam logic [6:0] SHIFT_FIRST     = 7'd19;
  localparam logic [6:0] SHIFT_MIDDLE    = 7'd51;
  localparam logic [6:0] SHIFT_LAST      = 7'd82;
  localparam logic [6:0] PASS2_FIRST     = 7'd50;
  localparam logic [6:0] PASS2_HOLD      = 7'd63;
  localparam logic [6:0] PASS2_FINISH    = 7'd82;
  localparam logic [6:0] PARITY_READY    = 7'd82;
  localparam logic [6:0] LAST_STEP       = 7'd85;

  localparam logic [1:0] SIDE_NONE   = 2'd0;
  localparam logic [1:0] SIDE_FIRST  = 2'd1;
  localparam logic [1:0] SIDE_SECOND = 2'd2;
  localparam logic [1:0] SIDE_LOOP   = 2'd3;

  logic [6:0]          step;
  logic [6:0]          next_step;
  logic                next_running;
  logic                start;
  logic [CONTEXTS-1:0] ready;
  logic                current_ready;
  logic                pass1;
  logic                fold;
  logic                pass2;
  logic                finish;
  logic [3:0]          pass2_row;
  logic [5:0]          gap_offset;

  // Start the next codeword in acceptance order
  assign current_ready = (CONTEXTS == 1) ? ready[0] : ready[read_context];
  assign start = !running && current_ready && !parity_full;
  assign next_running = running ? (step != LAST_STEP) : start;
  assign next_step = running ? step + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 7'd0;
    end else begin
      running <= next_running;
      step <= next_step;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n)
        ready[c] <= 1'b0;
      else if (accumulated && (CONTEXTS == 1 || accumulated_context == 1'(c)))
        ready[c] <= 1'b1;
      else if (start && (CONTEXTS == 1 || read_context == 1'(c)))
        ready[c] <= 1'b0;
    end

    assign context_release[c] = running && step == LAST_STEP && (CONTEXTS == 1 || read_context == 1'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_context <= 1'b0;
    else if (running && step == LAST_STEP && CONTEXTS == 2)
      read_context <= !read_context;
  end

  // Hand the parity to the output once p1 is complete. Row 13 of p2 lands
  // three cycles later, long before the output reads it as beats 30 and 31.
  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_full <= 1'b0;
    else if (running && step == PARITY_READY)
      parity_full <= 1'b1;
    else if (parity_consumed)
      parity_full <= 1'b0;
  end

  // Decode the coming step
  assign pass1 = next_running && next_step <= PASS1_LAST;
  assign fold = next_running && next_step >= FOLD_FIRST && next_step <= FOLD_LAST;
  assign pass2 = next_running && next_step >= PASS2_FIRST && next_step <= PASS2_HOLD;
  assign finish = next_running && next_step == PASS2_FINISH;
  assign pass2_row = next_step[3:0] - PASS2_FIRST[3:0];
  assign gap_offset = next_step[5:0] - GAP_READ_FIRST[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      loop_enable <= 1'b0;
      gap_row_write <= 2'd0;
      parity_write <= 1'b0;
      gap_read <= 1'b0;
      shift_first <= 4'd0;
      shift_second <= 4'd0;
    end else begin
      op_valid <= pass1 || fold || pass2 || finish;
      loop_enable <= pass1 || (pass2 && next_step != PASS2_HOLD) || finish;
      gap_row_write <= {fold && next_step == FOLD_LAST, fold && next_step == FOLD_FIRST};
      parity_write <= (pass2 && next_step != PASS2_HOLD) || finish;
      gap_read <= next_running && next_step >= GAP_READ_FIRST && next_step <= GAP_READ_LAST;
      shift_first <= {4{next_running && next_step >= SHIFT_FIRST && next_step < SHIFT_MIDDLE}};
      shift_second <= {4{next_running && next_step >= SHIFT_MIDDLE && next_step <= SHIFT_LAST}};
    end
  end

  always_ff @(posedge clk) begin
    if (pass1)
      fetch_row <= next_step[3:0];
    else if (fold)
      fetch_row <= {3'b111, next_step == FOLD_LAST};
    else if (pass2)
      fetch_row <= pass2_row;
    else
      fetch_row <= 4'd13;
  end

  always_ff @(posedge clk) begin
    if (fold)
      side_kind <= SIDE_LOOP;
    else if (pass2)
      side_kind <= SIDE_FIRST;
    else if (finish)
      side_kind <= SIDE_SECOND;
    else
      side_kind <= SIDE_NONE;
    base_feedback <= finish;
    loop_first <= next_step == 7'd0 || next_step == PASS2_FIRST;
    gap_address <= gap_offset;
  end

endmodule
