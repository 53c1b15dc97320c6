// Frame-clear handshake of the clk side

`timescale 1ns/1ps

module frame_clear_handshake_tb;

  localparam real CLK_HALF_NS = 0.34;
  localparam int RESET_CYCLES = 16;
  localparam int ROUND_TRIP_CYCLES = 12;
  localparam int TAKE_LIMIT = 8;
  localparam int RELEASE_LIMIT = 8;
  localparam int RESUME_LIMIT = 16;
  localparam int HOLD_CYCLES = 40;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       tck_request;
  logic [7:0] tck_mask;
  logic       acknowledge;
  logic [7:0] clear;

  int         cycle = 0;
  int         errors = 0;
  logic       started = 1'b0;
  logic       reset_at_edge;
  logic       request_at_edge;
  logic       acknowledge_last = 1'b0;
  int         clears;
  int         clear_cycle;
  logic [7:0] clear_value;
  int         rise_cycle;
  int         fall_cycle;

  enc_frame_clear dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  // Sample the inputs at each clk edge
  always @(posedge clk) begin
    cycle++;
    reset_at_edge = rst_n;
    request_at_edge = tck_request;
  end

  // Judge the outputs in the middle of the cycle
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({acknowledge, clear})) begin
        $display("ERROR cycle %0d: acknowledge %b, clear %b unknown", cycle, acknowledge, clear);
        errors++;
      end
      if (!reset_at_edge && (clear !== 8'd0 || acknowledge !== 1'b0)) begin
        $display("ERROR cycle %0d: clear %b, acknowledge %b after a clk edge with rst_n low", cycle, clear,
                 acknowledge);
        errors++;
      end
      if (clear !== 8'd0) begin
        clears++;
        clear_cycle = cycle;
        clear_value = clear;
        $display("FRAME_CLEAR_HANDSHAKE cycle %0d: clear %b", cycle, clear);
      end
      if (acknowledge === 1'b1 && !acknowledge_last) begin
        rise_cycle = cycle;
        $display("FRAME_CLEAR_HANDSHAKE cycle %0d: acknowledge rises", cycle);
      end
      if (acknowledge === 1'b0 && acknowledge_last) begin
        fall_cycle = cycle;
        $display("FRAME_CLEAR_HANDSHAKE cycle %0d: acknowledge falls", cycle);
        if (reset_at_edge && request_at_edge) begin
          $display("ERROR cycle %0d: acknowledge fell while the request was still high", cycle);
          errors++;
        end
      end
    end
    acknowledge_last = acknowledge === 1'b1;
  end

  // Change the request between clk edges, as the TCK side does
  task automatic set_request(input logic value);
    @(posedge clk);
    #(0.1 + 0.001 * $urandom_range(0, 480));
    tck_request = value;
  endtask

  task automatic set_reset(input logic value);
    @(posedge clk);
    #(0.1 + 0.001 * $urandom_range(0, 480));
    rst_n = value;
  endtask

  task automatic forget_handshake();
    clears = 0;
    clear_cycle = -1;
    clear_value = 8'd0;
    rise_cycle = -1;
    fall_cycle = -1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the first clear of a handshake
  task automatic wait_clear(input string name);
    for (int step = 0; step < TAKE_LIMIT && clear_cycle < 0; step++)
      @(negedge clk);
    if (clear_cycle < 0) begin
      $display("ERROR %s: no clear within %0d cycles of the request", name, TAKE_LIMIT);
      errors++;
    end
  endtask

  // Wait for the acknowledgement to rise
  task automatic wait_rise(input string name, input int limit);
    for (int step = 0; step < limit && rise_cycle < 0; step++)
      @(negedge clk);
    if (rise_cycle < 0) begin
      $display("ERROR %s: no acknowledgement within %0d cycles", name, limit);
      errors++;
    end
  endtask

  // Withdraw the request and wait for the acknowledgement to fall
  task automatic release_request(input string name);
    set_request(1'b0);
    for (int step = 0; step < RELEASE_LIMIT && fall_cycle < 0; step++)
      @(negedge clk);
    if (fall_cycle < 0) begin
      $display("ERROR %s: acknowledgement still high %0d cycles after the request fell", name, RELEASE_LIMIT);
      errors++;
    end
  endtask

  // Check the clear of a handshake against its mask and the acknowledgement against it
  task automatic check_clear(input string name, input logic [7:0] mask);
    if (clears != 1) begin
      $display("ERROR %s: %0d clear cycles, expected 1", name, clears);
      errors++;
    end
    if (clear_cycle >= 0 && clear_value !== mask) begin
      $display("ERROR %s: clear %b, expected the mask %b", name, clear_value, mask);
      errors++;
    end
    if (clear_cycle >= 0 && rise_cycle >= 0 && rise_cycle - clear_cycle != ROUND_TRIP_CYCLES) begin
      $display("ERROR %s: acknowledgement %0d cycles after the clear, expected %0d", name,
               rise_cycle - clear_cycle, ROUND_TRIP_CYCLES);
      errors++;
    end
  endtask

  // Run one four-phase handshake with a mask and check it
  task automatic handshake(input string name, input logic [7:0] mask, input int hold);
    forget_handshake();
    tck_mask = mask;
    wait_cycles(3);
    set_request(1'b1);
    wait_clear(name);
    wait_rise(name, ROUND_TRIP_CYCLES + 4);
    wait_cycles(hold);
    if (fall_cycle >= 0) begin
      $display("ERROR %s: acknowledgement fell with the request high", name);
      errors++;
    end
    release_request(name);
    wait_cycles(8);
    check_clear(name, mask);
    $display("FRAME_CLEAR_HANDSHAKE %s: mask %b, %0d clear cycle(s), acknowledgement %0d cycles after the clear",
             name, mask, clears, rise_cycle - clear_cycle);
  endtask

  initial begin
    $display("FRAME_CLEAR_HANDSHAKE enc_frame_clear alone, clk %0.2f ns", 2 * CLK_HALF_NS);

    // Reset with the request low
    rst_n = 1'b0;
    tck_request = 1'b0;
    tck_mask = 8'd0;
    repeat (4) @(posedge clk);
    started = 1'b1;
    wait_cycles(RESET_CYCLES);
    set_reset(1'b1);
    forget_handshake();
    wait_cycles(20);
    if (clears != 0 || rise_cycle >= 0) begin
      $display("ERROR idle after reset: %0d clear cycles, acknowledgement at cycle %0d", clears, rise_cycle);
      errors++;
    end

    // Run handshakes, the first with the request held long after the acknowledgement
    handshake("handshake 1", 8'b1010_0101, HOLD_CYCLES);
    handshake("handshake 2", 8'b0101_1010, 3);
    handshake("handshake 3", 8'b0000_0001, 3);
    handshake("handshake 4", 8'b1000_0000, 3);
    handshake("handshake 5", 8'b1111_1111, 3);

    // Raise the request during rst_n alone
    forget_handshake();
    tck_mask = 8'b0011_1100;
    set_reset(1'b0);
    wait_cycles(4);
    set_request(1'b1);
    wait_cycles(RESET_CYCLES);
    set_reset(1'b1);
    wait_rise("request during reset", RESUME_LIMIT);
    release_request("request during reset");
    wait_cycles(8);
    $display("FRAME_CLEAR_HANDSHAKE request during reset: %0d clear cycle(s), acknowledgement at cycle %0d",
             clears, rise_cycle);
    if (clears != 0) begin
      $display("ERROR request during reset: %0d clear cycles, expected none", clears);
      errors++;
    end
    handshake("handshake after reset", 8'b1100_0011, 3);

    // Reset while the clear is on its way, with the request kept high
    forget_handshake();
    tck_mask = 8'b0110_1001;
    wait_cycles(3);
    set_request(1'b1);
    wait_clear("reset before the acknowledgement");
    wait_cycles(4);
    set_reset(1'b0);
    wait_cycles(RESET_CYCLES);
    clears = 0;
    rise_cycle = -1;
    set_reset(1'b1);
    wait_rise("reset before the acknowledgement", RESUME_LIMIT);
    release_request("reset before the acknowledgement");
    wait_cycles(8);
    $display("FRAME_CLEAR_HANDSHAKE reset before the acknowledgement: %0d clear cycle(s) after reset", clears);
    if (clears != 0) begin
      $display("ERROR reset before the acknowledgement: %0d clear cycles after reset, expected none", clears);
      errors++;
    end

    // Reset with the acknowledgement high, with the request kept high
    forget_handshake();
    tck_mask = 8'b1001_0110;
    wait_cycles(3);
    set_request(1'b1);
    wait_clear("reset after the acknowledgement");
    wait_rise("reset after the acknowledgement", ROUND_TRIP_CYCLES + 4);
    check_clear("reset after the acknowledgement", 8'b1001_0110);
    wait_cycles(2);
    set_reset(1'b0);
    wait_cycles(RESET_CYCLES);
    if (fall_cycle < 0) begin
      $display("ERROR reset after the acknowledgement: acknowledgement still high in reset");
      errors++;
    end
    clears = 0;
    rise_cycle = -1;
    fall_cycle = -1;
    set_reset(1'b1);
    wait_rise("reset after the acknowledgement", RESUME_LIMIT);
    release_request("reset after the acknowledgement");
    wait_cycles(8);
    $display("FRAME_CLEAR_HANDSHAKE reset after the acknowledgement: %0d clear cycle(s) after reset", clears);
    if (clears != 0) begin
      $display("ERROR reset after the acknowledgement: %0d clear cycles after reset, expected none", clears);
      errors++;
    end
    handshake("handshake after resets", 8'b0010_0100, 3);

    // Withdraw the request before the acknowledgement, as trst_n does
    forget_handshake();
    tck_mask = 8'b0001_1000;
    wait_cycles(3);
    set_request(1'b1);
    wait_clear("request withdrawn");
    wait_cycles(2);
    set_request(1'b0);
    wait_cycles(HOLD_CYCLES);
    $display("FRAME_CLEAR_HANDSHAKE request withdrawn: clear %b, %0d clear cycle(s), acknowledgement %s",
             clear_value, clears, rise_cycle < 0 ? "never raised" : "raised");
    if (clears != 1 || clear_value !== 8'b0001_1000) begin
      $display("ERROR request withdrawn: %0d clear cycles of %b, expected one of the whole mask", clears,
               clear_value);
      errors++;
    end
    if (rise_cycle >= 0) begin
      $display("ERROR request withdrawn: acknowledgement raised without a request");
      errors++;
    end
    handshake("handshake after the withdrawal", 8'b1110_0111, 3);

    if (errors == 0)
      $display("FRAME_CLEAR_HANDSHAKE PASS");
    else
      $display("FRAME_CLEAR_HANDSHAKE FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #10us;
    $display("ERROR watchdog");
    $display("FRAME_CLEAR_HANDSHAKE FAIL");
    $finish;
  end

endmodule
