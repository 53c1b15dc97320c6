// Gap multiplier
module enc_gap_multiplier (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                gap_read,
  input  logic [5:0]          gap_address,
  input  logic                gap_stress,
  input  logic [3:0]          config_write,
  input  logic [5:0]          config_address,
  input  logic [255:0]        config_data,
  input  logic [255:0]        g,

  output logic [3:0]          sram_chip_enable,
  output logic [3:0]          sram_write_enable,
  output logic [3:0][5:0]     sram_address,
  output logic [255:0]        sram_write_data,
  input  logic [3:0][255:0]   sram_read_data,

  output logic [3:0]          p1_bits
);

  logic               stress;
  logic [5:0]         stress_address;
  logic [3:0][31:0]   partial;

  // Register the stress level, since the gap SRAMs lie at the far edge from
  // the port, and step the stress address every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stress <= 1'b0;
      stress_address <= 6'd0;
    end else begin
      stress <= gap_stress;
      if (stress)
        stress_address <= stress_address + 6'd1;
    end
  end

  // Share each port between configuration writes and reads
  for (genvar m = 0; m < 4; m++) begin : g_sram
    assign sram_chip_enable[m] = config_write[m] || gap_read || stress;
    assign sram_write_enable[m] = config_write[m];
    assign sram_address[m] = config_write[m] ? config_address : (gap_read ? gap_address : stress_address);
  end

  assign sram_write_data = config_data;

  // Mask with g and fold each row to 32 bits right after the SRAM
  for (genvar m = 0; m < 4; m++) begin : g_tree
    for (genvar k = 0; k < 32; k++) begin : g_leaf
      always_ff @(posedge clk) begin
        partial[m][k] <= ^(sram_read_data[m][8*k +: 8] & g[8*k +: 8]);
      end
    end

    assign p1_bits[m] = ^partial[m];
  end

endmodule
