// Memory BIST collar
module enc_bist_collar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bist_request,
  output logic              bist_granted,
  input  logic              bist_command_valid,
  input  logic              bist_command_write,
  input  logic [7:0]        bist_command_address,
  input  logic              bist_command_data,
  input  logic              bist_command_last,
  output logic              bist_done,
  output logic              bist_fail,
  input  logic              drained,

  input  logic [1:0]        payload_chip_enable,
  input  logic [1:0]        payload_write_enable,
  input  logic [1:0][7:0]   payload_address,
  input  logic [1:0][63:0]  payload_write_data,
  output logic [1:0]        payload_sram_chip_enable,
  output logic [1:0]        payload_sram_write_enable,
  output logic [1:0][7:0]   payload_sram_address,
  output logic [1:0][63:0]  payload_sram_write_data,
  input  logic [1:0][63:0]  payload_read_data,

  input  logic [3:0]        gap_chip_enable,
  input  logic [3:0]        gap_write_enable,
  input  logic [3:0][5:0]   gap_address,
  input  logic [255:0]      gap_write_data,
  output logic [3:0]        gap_sram_chip_enable,
  output logic [3:0]        gap_sram_write_enable,
  output logic [3:0][5:0]   gap_sram_address,
  output logic [3:0][255:0] gap_sram_write_data,
  input  logic [3:0][255:0] gap_read_data,

  input  logic              column_chip_enable,
  input  logic              column_write_enable,
  input  logic [6:0]        column_address,
  input  logic [63:0]       column_write_data,
  output logic              column_sram_chip_enable,
  output logic              column_sram_write_enable,
  output logic [6:0]        column_sram_address,
  output logic [63:0]       column_sram_write_data,
  input  logic [63:0]       column_read_data
);

  logic        request_q;
  logic [6:0]  port_select;
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic        command_data;
  logic        command_last;
  logic        gap_in_range;
  logic        column_in_range;

  logic        compare;
  logic        compare_gap;
  logic        compare_column;
  logic        expected;
  logic        last_read;
  logic [1:0][3:0]  payload_mismatch;
  logic [3:0][15:0] gap_mismatch;
  logic [3:0]       column_mismatch;
  logic        mismatch_last;

  // Grant once drained, and hold until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_granted <= 1'b0;
    else
      bist_granted <= bist_request && (bist_granted || drained);
  end

  // Copy the grant for each SRAM, to drive the wide port muxes
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_select <= 7'd0;
    else
      port_select <= {7{bist_request && (bist_granted || drained)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= bist_request;
  end

  // Register each command
  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= bist_command_valid && bist_granted;
  end

  always_ff @(posedge clk) begin
    if (bist_command_valid && bist_granted) begin
      command_write <= bist_command_write;
      command_address <= bist_command_address;
      command_data <= bist_command_data;
      command_last <= bist_command_last;
    end
  end

  // Skip addresses past a shallow SRAM
  assign gap_in_range = command_address[7:6] == 2'd0;
  assign column_in_range = !command_address[7];

  // Switch the SRAM ports
  for (genvar b = 0; b < 2; b++) begin : g_payload
    assign payload_sram_chip_enable[b] = port_select[b] ? command_valid : payload_chip_enable[b];
    assign payload_sram_write_enable[b] = port_select[b] ? command_write : payload_write_enable[b];
    assign payload_sram_address[b] = port_select[b] ? command_address : payload_address[b];
    assign payload_sram_write_data[b] = port_select[b] ? {64{command_data}} : payload_write_data[b];
  end

  for (genvar m = 0; m < 4; m++) begin : g_gap
    assign gap_sram_chip_enable[m] = port_select[2+m] ? command_valid && gap_in_range : gap_chip_enable[m];
    assign gap_sram_write_enable[m] = port_select[2+m] ? command_write : gap_write_enable[m];
    assign gap_sram_address[m] = port_select[2+m] ? command_address[5:0] : gap_address[m];
    assign gap_sram_write_data[m] = port_select[2+m] ? {256{command_data}} : gap_write_data;
  end

  assign column_sram_chip_enable = port_select[6] ? command_valid && column_in_range : column_chip_enable;
  assign column_sram_write_enable = port_select[6] ? command_write : column_write_enable;
  assign column_sram_address = port_select[6] ? command_address[6:0] : column_address;
  assign column_sram_write_data = port_select[6] ? {64{command_data}} : column_write_data;

  // Compare read data the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      last_read <= 1'b0;
    end else begin
      compare <= command_valid && !command_write;
      last_read <= command_valid && command_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_gap <= gap_in_range;
    compare_column <= column_in_range;
    expected <= command_data;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 4; k++)
        payload_mismatch[b][k] <= compare && |(payload_read_data[b][16*k +: 16] ^ {16{expected}});
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 16; k++)
        gap_mismatch[m][k] <= compare && compare_gap && |(gap_read_data[m][16*k +: 16] ^ {16{expected}});
    for (int k = 0; k < 4; k++)
      column_mismatch[k] <= compare && compare_column && |(column_read_data[16*k +: 16] ^ {16{expected}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_last <= 1'b0;
    else
      mismatch_last <= last_read;
  end

  // Keep the result until the next request
  always_ff @(posedge clk) begin
    if (!rst_n || (bist_request && !request_q))
      bist_fail <= 1'b0;
    else if (|payload_mismatch || |gap_mismatch || |column_mismatch)
      bist_fail <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_request)
      bist_done <= 1'b0;
    else if (mismatch_last)
      bist_done <= 1'b1;
  end

endmodule
