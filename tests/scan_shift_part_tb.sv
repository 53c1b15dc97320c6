// Partition scan shift

`timescale 1ns/1ps

module scan_shift_part_tb;

  localparam real SHIFT_HALF_NS = 2.5;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam logic [63:0] PATTERN_SEED = 64'hA5C3_96F0_1E2D_7B48;
  localparam logic [63:0] PATTERN_STEP = 64'h9E37_79B9_7F4A_7C15;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_channel;
  logic        in_last;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [1:0]  cfg_target;
  logic [9:0]  cfg_address;
  logic [63:0] cfg_data;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_channel;
  logic        out_last;
  logic        bist_request;
  logic        bist_granted;
  logic        bist_command_valid;
  logic        bist_command_write;
  logic [7:0]  bist_command_address;
  logic        bist_command_data;
  logic        bist_command_last;
  logic        bist_done;
  logic        bist_fail;
  logic        gap_stress;
  logic        status_config_valid;
  logic        status_discard;
  logic        scan_en;
  logic        test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [63:0] pattern [CHAINS];
  int          shift_cycles;
  int          length [CHAINS];
  int          inverted [CHAINS];
  int          mismatches [CHAINS];

  enc_part dut (.*);

  always #(SHIFT_HALF_NS) clk = ~clk;

  initial begin
    // Hold the functional inputs idle and the chains in shift
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_channel = 1'b0;
    in_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_address = '0;
    cfg_data = '0;
    out_ready = 1'b1;
    bist_request = 1'b0;
    bist_command_valid = 1'b0;
    bist_command_write = 1'b0;
    bist_command_address = '0;
    bist_command_data = 1'b0;
    bist_command_last = 1'b0;
    gap_stress = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 2000;
    $display("SCAN level enc_part: %0d chains, %0d shift cycles, %0d pattern bits", CHAINS, shift_cycles, PATTERN_BITS);

    // Give each chain its own pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = PATTERN_SEED ^ (PATTERN_STEP * (chain + 1));
      scan_in[chain] = pattern[chain][0];
      length[chain] = -1;
      inverted[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift, sample each chain output after every edge, then feed the next bit
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
          inverted[chain] = scan_out[chain] != pattern[chain][0];
        end
        if (length[chain] > 0 && cycle - length[chain] < PATTERN_BITS) begin
          if ((scan_out[chain] ^ inverted[chain]) !== pattern[chain][cycle - length[chain]])
            mismatches[chain]++;
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // A chain whose pattern did not come out whole counts the missing bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        mismatches[chain] = PATTERN_BITS;
      else if (shift_cycles - length[chain] + 1 < PATTERN_BITS)
        mismatches[chain] += PATTERN_BITS - (shift_cycles - length[chain] + 1);
      $display("SCAN chain %0d length %0d polarity %s mismatches %0d", chain, length[chain],
               length[chain] < 0 ? "none" : inverted[chain] ? "inverted" : "true", mismatches[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
