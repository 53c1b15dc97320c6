// Circulant rotator
module enc_rotator (
  input  logic [127:0] data,
  input  logic [6:0]   shift,
  output logic [127:0] rotated
);

  logic [127:0] stage [0:7];

  assign stage[0] = data;

  // Rotate right by each power of two in turn
  for (genvar s = 0; s < 7; s++) begin : g_stage
    assign stage[s+1] = shift[s] ? {stage[s][(1<<s)-1:0], stage[s][127:(1<<s)]} : stage[s];
  end

  assign rotated = stage[7];

endmodule
