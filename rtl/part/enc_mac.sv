// Rotate-and-XOR array
module enc_mac #(
  parameter int CONTEXTS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [127:0]        column,
  input  logic [23:0]         entry_pair,
  input  logic [1:0][2:0][6:0] shift_copy,
  input  logic                mac_valid,
  input  logic                mac_context,
  input  logic [CONTEXTS-1:0] context_busy,
  input  logic [CONTEXTS-1:0] context_clear,
  input  logic                read_context,
  input  logic [3:0]          read_row,
  output logic [127:0]        read_data
);

  logic [11:0]  entry_first;
  logic [11:0]  entry_second;
  logic [127:0] rotated_first;
  logic [127:0] rotated_second;
  logic [127:0] term_first;
  logic [127:0] term_second;
  logic [127:0] term_both;
  logic [15:0]  hit_first;
  logic [15:0]  hit_second;
  logic         term_context;
  logic [127:0] context_data [0:CONTEXTS-1];

  assign entry_first = entry_pair[11:0];
  assign entry_second = entry_pair[23:12];

  // Rotate the column by both entries
  enc_rotator #(
    .COPIES (4)
  ) u_rotator_first (
    .data    (column),
    .shift   ({shift_copy[0], entry_first[6:0]}),
    .rotated (rotated_first)
  );

  enc_rotator #(
    .COPIES (4)
  ) u_rotator_second (
    .data    (column),
    .shift   ({shift_copy[1], entry_second[6:0]}),
    .rotated (rotated_second)
  );

  always_ff @(posedge clk) begin
    term_first <= rotated_first;
    term_second <= rotated_second;
    term_context <= mac_context;
  end

  assign term_both = term_first ^ term_second;

  // Decode the target rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_first <= 16'd0;
      hit_second <= 16'd0;
    end else begin
      hit_first <= (mac_valid && entry_first[11]) ? (16'd1 << entry_first[10:7]) : 16'd0;
      hit_second <= (mac_valid && entry_second[11]) ? (16'd1 << entry_second[10:7]) : 16'd0;
    end
  end

  // XOR the terms into the selected context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic selected;

    assign selected = (CONTEXTS == 1) || (term_context == 1'(c));

    enc_context u_context (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .busy        (context_busy[c]),
      .clear       (context_clear[c]),
      .hit_first   (selected ? hit_first : 16'd0),
      .hit_second  (selected ? hit_second : 16'd0),
      .term_first  (term_first),
      .term_second (term_second),
      .term_both   (term_both),
      .read_row    (read_row),
      .read_data   (context_data[c])
    );
  end

  assign read_data = (CONTEXTS == 1) ? context_data[0] : context_data[read_context];

endmodule
