// Rotate-and-XOR array
module enc_mac #(
  parameter int CONTEXTS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [127:0]        column,
  input  logic [47:0]         table_word,
  input  logic                mac_valid,
  input  logic                mac_phase,
  input  logic                mac_context,
  input  logic [CONTEXTS-1:0] context_busy,
  input  logic [CONTEXTS-1:0] context_clear,
  input  logic                read_context,
  input  logic [3:0]          read_row,
  output logic [127:0]        read_data
);

  logic [11:0]  entry_first;
  logic [11:0]  entry_second;
  logic [127:0] term_first;
  logic [127:0] term_second;
  logic [15:0]  row_hit_first;
  logic [15:0]  row_hit_second;
  logic [127:0] context_data [0:CONTEXTS-1];

  // Pick entries 0 and 1 in the first beat time, 2 and 3 in the second
  assign entry_first = mac_phase ? table_word[35:24] : table_word[11:0];
  assign entry_second = mac_phase ? table_word[47:36] : table_word[23:12];

  enc_rotator u_rotator_first (
    .data    (column),
    .shift   (entry_first[6:0]),
    .rotated (term_first)
  );

  enc_rotator u_rotator_second (
    .data    (column),
    .shift   (entry_second[6:0]),
    .rotated (term_second)
  );

  // Decode the target rows
  assign row_hit_first = (mac_valid && entry_first[11]) ? (16'd1 << entry_first[10:7]) : 16'd0;
  assign row_hit_second = (mac_valid && entry_second[11]) ? (16'd1 << entry_second[10:7]) : 16'd0;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic selected;

    assign selected = (CONTEXTS == 1) || (mac_context == 1'(c));

    enc_context u_context (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .busy        (context_busy[c]),
      .clear       (context_clear[c]),
      .hit_first   (selected ? row_hit_first : 16'd0),
      .hit_second  (selected ? row_hit_second : 16'd0),
      .term_first  (term_first),
      .term_second (term_second),
      .read_row    (read_row),
      .read_data   (context_data[c])
    );
  end

  assign read_data = (CONTEXTS == 1) ? context_data[0] : context_data[read_context];

endmodule
