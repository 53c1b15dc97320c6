// Partition reset from unknown state

`timescale 1ns/1ps

module reset_x_part_tb;

  localparam real CLK_HALF_NS = 0.34;
  localparam int RST_MIN_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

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
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int misses = 0;
  int checks = 0;
  int unknown_count [string];
  string first_unknown [string];

  enc_part dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  // Report one output that is unknown
  task automatic check_known(input string name, input logic [63:0] value, input int cycle);
    checks++;
    if ($isunknown(value)) begin
      misses++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $sformatf("at cycle %0d after release", cycle);
      end
      unknown_count[name]++;
    end
  endtask

  initial begin
    // Hold every input at its idle value
    rst_n = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("RESET_X level enc_part: rst_n low for %0d cycles from an unknown state", RST_MIN_CYCLES);

    // Release after the minimum length
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2) rst_n = 1'b1;

    // Sample every control output between clock edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known("in_ready", in_ready, cycle);
      check_known("cfg_ready", cfg_ready, cycle);
      check_known("out_valid", out_valid, cycle);
      check_known("out_last", out_last, cycle);
      check_known("bist_granted", bist_granted, cycle);
      check_known("bist_done", bist_done, cycle);
      check_known("bist_fail", bist_fail, cycle);
      check_known("status_config_valid", status_config_valid, cycle);
      check_known("status_discard", status_discard, cycle);
      if (out_valid === 1'b1) begin
        check_known("out_data", out_data, cycle);
        check_known("out_channel", out_channel, cycle);
      end
    end

    $display("RESET_X checked %0d samples over %0d cycles, %0d unknown", checks, CHECK_CYCLES, misses);
    foreach (unknown_count[name])
      $display("RESET_X MISS %s unknown in %0d samples, first %s", name, unknown_count[name], first_unknown[name]);
    if (misses == 0)
      $display("RESET_X PASS");
    else
      $error("RESET_X FAIL");
    $finish;
  end

endmodule
