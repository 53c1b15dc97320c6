// Top scan shift

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam real SHIFT_HALF_NS = 2.5;
  localparam real TCK_HALF_NS = 20.0;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam logic [63:0] PATTERN_SEED = 64'hA5C3_96F0_1E2D_7B48;
  localparam logic [63:0] PATTERN_STEP = 64'h9E37_79B9_7F4A_7C15;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         trst_n;
  logic [7:0]   in_valid;
  logic [7:0]   in_ready;
  logic [63:0]  in_data [8];
  logic [7:0]   in_last;
  logic [15:0]  ch_valid;
  logic [15:0]  ch_ready;
  logic [63:0]  ch_data [16];
  logic [15:0]  ch_last;
  logic         rr_in_valid;
  logic [319:0] rr_in_data;
  logic         rr_out_valid;
  logic [319:0] rr_out_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [63:0]  pattern [CHAINS];
  int           shift_cycles;
  int           length [CHAINS];
  int           inverted [CHAINS];
  int           mismatches [CHAINS];

  enc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in0_valid    (in_valid[0]),
    .in0_ready    (in_ready[0]),
    .in0_data     (in_data[0]),
    .in0_last     (in_last[0]),
    .in1_valid    (in_valid[1]),
    .in1_ready    (in_ready[1]),
    .in1_data     (in_data[1]),
    .in1_last     (in_last[1]),
    .in2_valid    (in_valid[2]),
    .in2_ready    (in_ready[2]),
    .in2_data     (in_data[2]),
    .in2_last     (in_last[2]),
    .in3_valid    (in_valid[3]),
    .in3_ready    (in_ready[3]),
    .in3_data     (in_data[3]),
    .in3_last     (in_last[3]),
    .in4_valid    (in_valid[4]),
    .in4_ready    (in_ready[4]),
    .in4_data     (in_data[4]),
    .in4_last     (in_last[4]),
    .in5_valid    (in_valid[5]),
    .in5_ready    (in_ready[5]),
    .in5_data     (in_data[5]),
    .in5_last     (in_last[5]),
    .in6_valid    (in_valid[6]),
    .in6_ready    (in_ready[6]),
    .in6_data     (in_data[6]),
    .in6_last     (in_last[6]),
    .in7_valid    (in_valid[7]),
    .in7_ready    (in_ready[7]),
    .in7_data     (in_data[7]),
    .in7_last     (in_last[7]),
    .ch0_valid     (ch_valid[0]),
    .ch0_ready     (ch_ready[0]),
    .ch0_data      (ch_data[0]),
    .ch0_last      (ch_last[0]),
    .ch1_valid     (ch_valid[1]),
    .ch1_ready     (ch_ready[1]),
    .ch1_data      (ch_data[1]),
    .ch1_last      (ch_last[1]),
    .ch2_valid     (ch_valid[2]),
    .ch2_ready     (ch_ready[2]),
    .ch2_data      (ch_data[2]),
    .ch2_last      (ch_last[2]),
    .ch3_valid     (ch_valid[3]),
    .ch3_ready     (ch_ready[3]),
    .ch3_data      (ch_data[3]),
    .ch3_last      (ch_last[3]),
    .ch4_valid     (ch_valid[4]),
    .ch4_ready     (ch_ready[4]),
    .ch4_data      (ch_data[4]),
    .ch4_last      (ch_last[4]),
    .ch5_valid     (ch_valid[5]),
    .ch5_ready     (ch_ready[5]),
    .ch5_data      (ch_data[5]),
    .ch5_last      (ch_last[5]),
    .ch6_valid     (ch_valid[6]),
    .ch6_ready     (ch_ready[6]),
    .ch6_data      (ch_data[6]),
    .ch6_last      (ch_last[6]),
    .ch7_valid     (ch_valid[7]),
    .ch7_ready     (ch_ready[7]),
    .ch7_data      (ch_data[7]),
    .ch7_last      (ch_last[7]),
    .ch8_valid     (ch_valid[8]),
    .ch8_ready     (ch_ready[8]),
    .ch8_data      (ch_data[8]),
    .ch8_last      (ch_last[8]),
    .ch9_valid     (ch_valid[9]),
    .ch9_ready     (ch_ready[9]),
    .ch9_data      (ch_data[9]),
    .ch9_last      (ch_last[9]),
    .ch10_valid    (ch_valid[10]),
    .ch10_ready    (ch_ready[10]),
    .ch10_data     (ch_data[10]),
    .ch10_last     (ch_last[10]),
    .ch11_valid    (ch_valid[11]),
    .ch11_ready    (ch_ready[11]),
    .ch11_data     (ch_data[11]),
    .ch11_last     (ch_last[11]),
    .ch12_valid    (ch_valid[12]),
    .ch12_ready    (ch_ready[12]),
    .ch12_data     (ch_data[12]),
    .ch12_last     (ch_last[12]),
    .ch13_valid    (ch_valid[13]),
    .ch13_ready    (ch_ready[13]),
    .ch13_data     (ch_data[13]),
    .ch13_last     (ch_last[13]),
    .ch14_valid    (ch_valid[14]),
    .ch14_ready    (ch_ready[14]),
    .ch14_data     (ch_data[14]),
    .ch14_last     (ch_last[14]),
    .ch15_valid    (ch_valid[15]),
    .ch15_ready    (ch_ready[15]),
    .ch15_data     (ch_data[15]),
    .ch15_last     (ch_last[15]),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(SHIFT_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  initial begin
    // Hold the functional inputs idle, the TAP in reset and the chains in shift
    rst_n = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    in_valid = '0;
    in_last = '0;
    for (int k = 0; k < 8; k++)
      in_data[k] = '0;
    ch_ready = '1;
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 20000;
    $display("SCAN level enc_top: %0d chains, %0d shift cycles, %0d pattern bits", CHAINS, shift_cycles, PATTERN_BITS);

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
