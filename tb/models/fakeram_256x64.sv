// Simulation model of fakeram_256x64
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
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

  assign fault_hit = fault_enable && (fault_address == {24'd0, addr_in});

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in] ^ {63'd0, fault_hit};
  end

  // Check the payload access rule: a word is read at most once after each
  // write to it. A word that has never been written is not judged, because
  // the SRAM can be read from a random start before reset has acted.
  localparam logic [1:0] UNWRITTEN = 2'd0;
  localparam logic [1:0] WRITTEN = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  logic [1:0] access [0:255];

  initial begin
    for (int word = 0; word < 256; word++)
      access[word] = UNWRITTEN;
  end

  // Use a plain always block, because the initial block also writes the array
  always @(posedge clk) begin
    if (ce_in && we_in)
      access[addr_in] <= WRITTEN;
    if (ce_in && !we_in && access[addr_in] != UNWRITTEN) begin
      if (access[addr_in] == READ)
        $error("%m: word %0d read again with no write since its last read", addr_in);
      access[addr_in] <= READ;
    end
  end

endmodule
