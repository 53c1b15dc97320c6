// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];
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

  assign fault_hit = fault_enable && (fault_address == {25'd0, addr_in});

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in] ^ {63'd0, fault_hit};
  end

endmodule
