// Context clock gates in mode shift

`timescale 1ns/1ps

module gate_shift_part_tb;

  localparam real SHIFT_HALF_NS = 2.5;
  localparam int CONTEXTS = 2;
  localparam int SHIFT_CYCLES = 32;

  logic        clk = 1'b0;
  logic        clock_running = 1'b1;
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

  logic [CONTEXTS-1:0] gated_clk;
  logic [CONTEXTS-1:0] busy;
  int                  edges [CONTEXTS];
  int                  errors = 0;

  enc_part dut (.*);

  always #(SHIFT_HALF_NS) if (clock_running) clk = ~clk;

  assign gated_clk[0] = dut.u_mac.g_context[0].u_context.gated_clk;
  assign gated_clk[1] = dut.u_mac.g_context[1].u_context.gated_clk;
  assign busy = dut.context_busy;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_count
    always @(posedge gated_clk[c])
      edges[c]++;
  end

  // Count each context's gated edges over a number of clk cycles
  task automatic count_edges(input int cycles, output int counted [CONTEXTS]);
    for (int c = 0; c < CONTEXTS; c++)
      edges[c] = 0;
    repeat (cycles) @(posedge clk);
    #1;
    for (int c = 0; c < CONTEXTS; c++)
      counted[c] = edges[c];
  endtask

  // Change the static test pins with clk stopped low, as the interface requires
  task automatic set_mode(input logic shift);
    @(negedge clk);
    clock_running = 1'b0;
    #(4 * SHIFT_HALF_NS);
    scan_en = shift;
    test_mode = shift;
    #(4 * SHIFT_HALF_NS);
    clock_running = 1'b1;
  endtask

  initial begin
    int counted [CONTEXTS];

    // Hold the function idle, in mode func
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

    $display("GATE_SHIFT level enc_part: every context clock gate runs in mode shift");

    // Reset, then let the gates close on the idle contexts
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    count_edges(SHIFT_CYCLES, counted);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("GATE_SHIFT func context %0d busy %0b: %0d gated edges in %0d cycles", c, busy[c], counted[c],
               SHIFT_CYCLES);
      if (busy[c] || counted[c] != 0) begin
        $display("GATE_SHIFT ERROR context %0d: gate not closed while idle in mode func", c);
        errors++;
      end
    end

    // Shift with rst_n high and the contexts idle, so that only test_mode opens the gates
    set_mode(1'b1);
    count_edges(SHIFT_CYCLES, counted);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("GATE_SHIFT shift context %0d busy %0b: %0d gated edges in %0d cycles", c, busy[c], counted[c],
               SHIFT_CYCLES);
      if (counted[c] != SHIFT_CYCLES) begin
        $display("GATE_SHIFT ERROR context %0d: gated clock stopped in mode shift", c);
        errors++;
      end
    end

    // Return to mode func, where the gates close again
    set_mode(1'b0);
    count_edges(SHIFT_CYCLES, counted);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("GATE_SHIFT func context %0d busy %0b: %0d gated edges in %0d cycles", c, busy[c], counted[c],
               SHIFT_CYCLES);
      if (counted[c] != 0) begin
        $display("GATE_SHIFT ERROR context %0d: gate still open after mode shift", c);
        errors++;
      end
    end

    if (errors == 0)
      $display("GATE_SHIFT PASS");
    else
      $display("GATE_SHIFT FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("GATE_SHIFT ERROR watchdog");
    $display("GATE_SHIFT FAIL");
    $finish;
  end

endmodule
