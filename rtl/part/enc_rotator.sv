// Circulant rotator
module enc_rotator #(
  parameter int COPIES = 1
) (
  input  logic [127:0]            data,
  input  logic [COPIES-1:0][6:0]  shift,
  output logic [127:0]            rotated
);

  localparam int SLICE = 128 / COPIES;

  logic [127:0] stage [0:7];

  assign stage[0] = data;

  // Rotate right by each power of two in turn. Each copy of the shift
  // drives one slice of every stage, to keep the select fanout low.
  for (genvar s = 0; s < 7; s++) begin : g_stage
    for (genvar j = 0; j < 128; j++) begin : g_bit
      assign stage[s+1][j] = shift[j / SLICE][s] ? stage[s][(j + (1 << s)) % 128] : stage[s][j];
    end
  end

  assign rotated = stage[7];

endmodule
