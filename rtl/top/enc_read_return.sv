// Read-return pass-through pipe

module enc_read_return (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [319:0] in_data,
  output logic         out_valid,
  output logic [319:0] out_data
);

  logic         west_valid;
  logic [319:0] west_data;
  logic         middle_valid;
  logic [319:0] middle_data;

  // Pipe valid without reset. Three cycles of low rr_in_valid empty it.
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    middle_valid <= west_valid;
    out_valid <= middle_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      west_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      middle_data <= west_data;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      out_data <= middle_data;
    end
  end

endmodule
