// Reset synchronizer

module enc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic synced_rst_n
);

  logic meta;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      synced_rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced_rst_n <= meta;
    end
  end

endmodule
