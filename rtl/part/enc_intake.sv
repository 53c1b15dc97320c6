// Codeword intake
module enc_intake #(
  parameter int CONTEXTS     = 2,
  parameter int UNSENT_LIMIT = 92
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic                in_channel,
  input  logic                in_last,

  input  logic                cfg_valid,
  input  logic                start_hold,
  input  logic                config_valid,
  input  logic                tag_full,
  input  logic                payload_sent,
  input  logic [CONTEXTS-1:0] context_release,

  output logic                tag_write,
  output logic                tag_channel,
  output logic                discard_event,

  output logic                buffer_write,
  output logic [63:0]         buffer_write_data,

  output logic                table_read,
  output logic [6:0]          table_address,
  input  logic [63:0]         table_read_data,

  output logic [127:0]        column,
  output logic [23:0]         entry_pair,
  output logic [1:0][2:0][6:0] shift_copy,
  output logic                mac_valid,
  output logic                mac_context,
  output logic [CONTEXTS-1:0] context_busy,
  output logic [CONTEXTS-1:0] context_clear,
  output logic                accumulated,
  output logic                accumulated_context,

  output logic                idle,
  output logic                unsent_empty
);

  logic         in_codeword;
  logic         discarding;
  logic [7:0]   beat_count;
  logic         next_context;
  logic         current_context;
  logic [7:0]   unsent;
  logic         unsent_room;
  logic         start_allowed;
  logic         accept;
  logic         start;
  logic         keep;
  logic         next_free;
  logic         next_context_coming;

  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [7:0]   beat_index;
  logic         beat_context;
  logic [63:0]  low_beat;
  logic [47:0]  entries;
  logic         column_valid;
  logic         column_last;
  logic         second_phase;
  logic         allocate;
  logic         allocate_context;

  logic [CONTEXTS-1:0] busy_coming;

  // Admit codewords
  always_comb begin
    start_allowed = !cfg_valid && !start_hold;
    if (config_valid)
      start_allowed = start_allowed && next_free && !tag_full && unsent_room;
  end

  assign in_ready = rst_n && (in_codeword ? (discarding || unsent_room) : start_allowed);
  assign accept = in_valid && in_ready;
  assign start = accept && !in_codeword;
  assign keep = accept && (in_codeword ? !discarding : config_valid);

  assign tag_write = start && config_valid;
  assign tag_channel = in_channel;
  assign discard_event = start && !config_valid;

  // Track the codeword being accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_codeword <= 1'b0;
      discarding <= 1'b0;
      beat_count <= 8'd0;
      next_context <= 1'b0;
      current_context <= 1'b0;
    end else if (accept) begin
      if (!in_codeword) begin
        in_codeword <= config_valid || !in_last;
        discarding <= !config_valid;
        beat_count <= 8'd1;
        current_context <= next_context;
        next_context <= next_context_coming;
      end else if (discarding) begin
        in_codeword <= !in_last;
      end else begin
        in_codeword <= beat_count != 8'd255;
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // Count payload beats accepted but not yet sent. The room flag is chosen
  // from compares made ahead, to keep the handshake out of the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent <= 8'd0;
      unsent_room <= 1'b1;
    end else if (keep && !payload_sent) begin
      unsent <= unsent + 8'd1;
      unsent_room <= unsent < 8'(UNSENT_LIMIT - 1);
    end else if (!keep && payload_sent) begin
      unsent <= unsent - 8'd1;
      unsent_room <= unsent < 8'(UNSENT_LIMIT + 1);
    end
  end

  assign unsent_empty = unsent == 8'd0;

  // Register each kept beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= keep;
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_index <= in_codeword ? beat_count : 8'd0;
    beat_context <= in_codeword ? current_context : next_context;
  end

  assign buffer_write = beat_valid;
  assign buffer_write_data = beat_data;

  // Read the column word at the column's first beat
  assign table_read = beat_valid && !beat_index[0];
  assign table_address = beat_index[7:1];

  // Take the valid, row and shift fields of each entry
  for (genvar m = 0; m < 4; m++) begin : g_entry
    assign entries[12*m +: 12] = {table_read_data[16*m + 15], table_read_data[16*m + 8 +: 4], table_read_data[16*m +: 7]};
  end

  // Load entries 0 and 1 with the column, then 2 and 3, with three more
  // copies of the shifts for the rotators. The word comes straight from the SRAM
  // output, which holds it until the next column's read returns, at least
  // one cycle after the second load.
  always_ff @(posedge clk) begin
    if (beat_valid && beat_index[0]) begin
      entry_pair <= entries[23:0];
      shift_copy <= {{3{entries[18:12]}}, {3{entries[6:0]}}};
    end else if (column_valid) begin
      entry_pair <= entries[47:24];
      shift_copy <= {{3{entries[42:36]}}, {3{entries[30:24]}}};
    end
  end

  // Pair the beats into a column
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0])
      low_beat <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      second_phase <= 1'b0;
    end else begin
      column_valid <= beat_valid && beat_index[0];
      second_phase <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index[0]) begin
      column <= {beat_data, low_beat};
      column_last <= beat_index == 8'd255;
      mac_context <= beat_context;
    end
  end

  assign mac_valid = column_valid || second_phase;

  // Flag the context while its last column is still in the MAC. The
  // sequencer reads the first row three cycles later, after the last XOR.
  assign accumulated = column_valid && column_last;
  assign accumulated_context = mac_context;

  // Allocate and clear contexts
  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate <= 1'b0;
    else
      allocate <= tag_write;
  end

  always_ff @(posedge clk) begin
    if (tag_write)
      allocate_context <= next_context;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    always_comb begin
      if (tag_write && (CONTEXTS == 1 || next_context == 1'(c)))
        busy_coming[c] = 1'b1;
      else if (context_release[c])
        busy_coming[c] = 1'b0;
      else
        busy_coming[c] = context_busy[c];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        context_busy[c] <= 1'b0;
      else
        context_busy[c] <= busy_coming[c];
    end

    assign context_clear[c] = allocate && (CONTEXTS == 1 || allocate_context == 1'(c));
  end

  // Keep a flag for the next context being free, so that in_ready comes
  // from flags alone
  assign next_context_coming = (tag_write && CONTEXTS == 2) ? !next_context : next_context;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_free <= 1'b1;
    else
      next_free <= (CONTEXTS == 1) ? !busy_coming[0] : !busy_coming[next_context_coming];
  end

  assign idle = !in_codeword && !beat_valid && !column_valid && !second_phase;

endmodule
