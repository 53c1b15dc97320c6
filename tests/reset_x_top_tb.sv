// Top reset from unknown state

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CLK_HALF_NS = 0.34;
  localparam real TCK_HALF_NS = 20.0;
  localparam int RST_MIN_CYCLES = 16;
  localparam int TRST_MIN_TCK = 2;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam int STATUS_WIDTH = 36;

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
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         tap_finished = 1'b0;
  int           clk_cycles = 0;
  int           misses = 0;
  int           checks = 0;
  int           unknown_count [string];
  string        first_unknown [string];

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

  always #(CLK_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  // Report one output that is unknown
  task automatic check_known(input string name, input logic [319:0] value, input string moment);
    checks++;
    if ($isunknown(value)) begin
      misses++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = moment;
      end
      unknown_count[name]++;
    end
  endtask

  // Take one TAP step: tms from the falling edge, tdo sampled at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    // Hold every input at its idle value
    rst_n = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("RESET_X level enc_top: rst_n low for %0d clk cycles and trst_n low for %0d tck cycles from an unknown state",
             RST_MIN_CYCLES, TRST_MIN_TCK);
  end

  // Release rst_n after its minimum length
  initial begin
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2) rst_n = 1'b1;
  end

  // Release trst_n with tms high, then read STATUS through the TAP
  initial begin
    logic       sample;
    logic [3:0] code;

    repeat (TRST_MIN_TCK) @(negedge tck);
    trst_n = 1'b1;

    // Walk to Shift-IR and load STATUS
    tap_step(1'b0, 1'b0, sample);
    check_known("tdo", sample, "in Run-Test/Idle after trst_n");
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    code = IR_STATUS;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sample);
      check_known("tdo", sample, $sformatf("at IR bit %0d", i));
    end
    tap_step(1'b1, 1'b0, sample);

    // Capture STATUS and shift it out
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    for (int i = 0; i < STATUS_WIDTH; i++) begin
      tap_step(i == STATUS_WIDTH - 1, 1'b0, sample);
      check_known("tdo", sample, $sformatf("at STATUS bit %0d", i));
    end
    tap_step(1'b1, 1'b0, sample);
    tap_step(1'b0, 1'b0, sample);
    tap_finished = 1'b1;
  end

  // Sample the clk-side control outputs between clock edges until the TAP is read
  initial begin
    @(posedge rst_n);
    while (!tap_finished) begin
      @(negedge clk);
      for (int k = 0; k < 8; k++)
        check_known($sformatf("in%0d_ready", k), in_ready[k], $sformatf("at cycle %0d after release", clk_cycles));
      for (int n = 0; n < 16; n++) begin
        check_known($sformatf("ch%0d_valid", n), ch_valid[n], $sformatf("at cycle %0d after release", clk_cycles));
        check_known($sformatf("ch%0d_last", n), ch_last[n], $sformatf("at cycle %0d after release", clk_cycles));
        if (ch_valid[n] === 1'b1)
          check_known($sformatf("ch%0d_data", n), ch_data[n], $sformatf("at cycle %0d after release", clk_cycles));
      end
      check_known("rr_out_valid", rr_out_valid, $sformatf("at cycle %0d after release", clk_cycles));
      if (rr_out_valid === 1'b1)
        check_known("rr_out_data", rr_out_data, $sformatf("at cycle %0d after release", clk_cycles));
      clk_cycles++;
    end

    $display("RESET_X checked %0d samples over %0d cycles, %0d unknown", checks, clk_cycles, misses);
    foreach (unknown_count[name])
      $display("RESET_X MISS %s unknown in %0d samples, first %s", name, unknown_count[name], first_unknown[name]);
    if (misses == 0)
      $display("RESET_X PASS");
    else
      $error("RESET_X FAIL");
    $finish;
  end

endmodule
