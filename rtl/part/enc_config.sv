// Configuration
module enc_config (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic [1:0]        cfg_target,
  input  logic [9:0]        cfg_address,
  input  logic [63:0]       cfg_data,
  input  logic              allowed,
  input  logic              bist_granted,

  output logic              column_write,
  output logic [6:0]        column_address,
  output logic [63:0]       column_data,
  output logic [3:0]        gap_write,
  output logic [5:0]        gap_address,
  output logic [255:0]      gap_data,

  output logic [13:1][6:0]  t_shift,
  output logic [13:0]       b0_valid,
  output logic [13:0][6:0]  b0_shift,
  output logic              b1_valid,
  output logic [6:0]        b1_shift,
  output logic [1:0]        e_valid,
  output logic [1:0][6:0]   e_shift,

  output logic              config_valid,
  output logic              commit_mismatch,
  output logic              write_pending
);

  localparam logic [1:0] TARGET_COLUMN = 2'd0;
  localparam logic [1:0] TARGET_GAP    = 2'd1;
  localparam logic [1:0] TARGET_SHIFT  = 2'd2;
  localparam logic [1:0] TARGET_COMMIT = 2'd3;

  logic             accept;
  logic             write_gap;
  logic [9:0]       write_address;
  logic [63:0]      write_data;
  logic [2:0][63:0] gap_stage;
  logic [15:0]      beat_count;
  logic             table_write;
  logic             commit;
  logic [3:0]       row;

  // Apply each beat in the cycle it is accepted, but the SRAM writes
  assign cfg_ready = rst_n && allowed;
  assign accept = cfg_valid && cfg_ready;
  assign table_write = accept && cfg_target != TARGET_COMMIT;
  assign commit = accept && cfg_target == TARGET_COMMIT;

  // Register each SRAM write, because the gap SRAMs lie at the far edge from
  // the configuration port. A codeword's first column read, or its first gap
  // read, comes at least a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= accept && (cfg_target == TARGET_COLUMN || (cfg_target == TARGET_GAP && cfg_address[1:0] == 2'd3));
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_gap <= cfg_target == TARGET_GAP;
      write_address <= cfg_address;
      write_data <= cfg_data;
    end
  end

  // Write the column table
  assign column_write = write_pending && !write_gap;
  assign column_address = write_address[6:0];
  assign column_data = write_data;

  // Stage four beats for each gap row
  always_ff @(posedge clk) begin
    if (accept && cfg_target == TARGET_GAP && cfg_address[1:0] != 2'd3)
      gap_stage[cfg_address[1:0]] <= cfg_data;
  end

  for (genvar m = 0; m < 4; m++) begin : g_gap
    assign gap_write[m] = write_pending && write_gap && write_address[3:2] == 2'(m);
  end

  assign gap_address = write_address[9:4];
  assign gap_data = {write_data, gap_stage[2], gap_stage[1], gap_stage[0]};

  // Load the shift registers
  assign row = cfg_address[3:0];

  for (genvar i = 1; i < 14; i++) begin : g_t
    always_ff @(posedge clk) begin
      if (accept && cfg_target == TARGET_SHIFT && row == 4'(i))
        t_shift[i] <= cfg_data[6:0];
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_b0
    always_ff @(posedge clk) begin
      if (accept && cfg_target == TARGET_SHIFT && row == 4'(i)) begin
        b0_valid[i] <= cfg_data[15];
        b0_shift[i] <= cfg_data[22:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && cfg_target == TARGET_SHIFT && row == 4'd13) begin
      b1_valid <= cfg_data[31];
      b1_shift <= cfg_data[38:32];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_e
    always_ff @(posedge clk) begin
      if (accept && cfg_target == TARGET_SHIFT && row == 4'(14 + j)) begin
        e_valid[j] <= cfg_data[15];
        e_shift[j] <= cfg_data[22:16];
      end
    end
  end

  // Count table beats and commit
  always_ff @(posedge clk) begin
    if (!rst_n || bist_granted || commit)
      beat_count <= 16'd0;
    else if (table_write)
      beat_count <= beat_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_granted || table_write)
      config_valid <= 1'b0;
    else if (commit)
      config_valid <= cfg_data[15:0] == beat_count;
  end

  assign commit_mismatch = commit && cfg_data[15:0] != beat_count;

endmodule
