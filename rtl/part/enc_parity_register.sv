// Parity register
module enc_parity_register (
  input  logic         clk,

  input  logic [3:0]   shift_first,
  input  logic [3:0]   shift_second,
  input  logic [3:0]   p1_bits,
  input  logic [13:0]  row_write,
  input  logic [127:0] row_data,

  output logic [127:0] p1_first,
  output logic [127:0] p1_second,

  input  logic [4:0]   read_index,
  output logic [63:0]  read_data
);

  logic [127:0] blocks [0:15];
  logic [127:0] shifted_first;
  logic [127:0] shifted_second;

  // Shift p1 in four bits a cycle, row 4a+m at bit 4a+m, with one copy of
  // each enable for every 32 bits
  assign shifted_first = {p1_bits, blocks[0][127:4]};
  assign shifted_second = {p1_bits, blocks[1][127:4]};

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (shift_first[q])
        blocks[0][32*q +: 32] <= shifted_first[32*q +: 32];
      if (shift_second[q])
        blocks[1][32*q +: 32] <= shifted_second[32*q +: 32];
    end
  end

  // Load each p2 row behind p1
  for (genvar i = 0; i < 14; i++) begin : g_p2
    always_ff @(posedge clk) begin
      if (row_write[i])
        blocks[i+2] <= row_data;
    end
  end

  assign p1_first = blocks[0];
  assign p1_second = blocks[1];

  assign read_data = read_index[0] ? blocks[read_index[4:1]][127:64] : blocks[read_index[4:1]][63:0];

endmodule
