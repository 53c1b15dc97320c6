// Simulation model of fakeram7_64x256
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];
  logic        fault_enable;
  int unsigned fault_address;
  logic        fault_hit;

  // Take the fault address from +sram_fault, as a decimal word address
  initial begin
    fault_address = 0;
    fault_enable = 1'b0;
    if ($value$plusargs("sram_fault=%d", fault_address))
      fault_enable = 1'b1;
  end

  assign fault_hit = fault_enable && (fault_address == {26'd0, addr_in});

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in] ^ {255'd0, fault_hit};
  end

endmodule
