// Top frame-error clear from the TAP

`timescale 1ns/1ps

module frame_clear_gates_top_tb;

  localparam real CLK_PERIOD_NS = 0.68;
  localparam real TCK_HALF_NS = 20.0;
  localparam int RST_MIN_CYCLES = 16;
  localparam int TRST_MIN_TCK = 2;
  localparam int ACCEPT_CYCLES = 16;
  localparam int SETTLE_CYCLES = 60;
  localparam int MASK_LIMIT = 16;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [3:0] IR_FRAME_CLEAR = 4'b0100;

  // A codeword header that carries last fails the header check on its own
  localparam logic [63:0] BAD_HEADER = {16'hC5A3, 4'h1, 1'b0, 1'b0, 2'd0, 10'd0, 12'd256, 17'd0, 1'b0};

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

  logic [8*MASK_LIMIT-1:0] mask_list;
  int           mask_count;
  int           mask_rotate;
  int           pending_read_limit;
  longint       clk_cycles = 0;
  int           tdo_unknown = 0;
  logic [3:0]   current_ir;
  real          write_ns;
  real          clear_ns;

  enc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]), .in0_ready(in_ready[0]), .in0_data(in_data[0]), .in0_last(in_last[0]),
    .in1_valid(in_valid[1]), .in1_ready(in_ready[1]), .in1_data(in_data[1]), .in1_last(in_last[1]),
    .in2_valid(in_valid[2]), .in2_ready(in_ready[2]), .in2_data(in_data[2]), .in2_last(in_last[2]),
    .in3_valid(in_valid[3]), .in3_ready(in_ready[3]), .in3_data(in_data[3]), .in3_last(in_last[3]),
    .in4_valid(in_valid[4]), .in4_ready(in_ready[4]), .in4_data(in_data[4]), .in4_last(in_last[4]),
    .in5_valid(in_valid[5]), .in5_ready(in_ready[5]), .in5_data(in_data[5]), .in5_last(in_last[5]),
    .in6_valid(in_valid[6]), .in6_ready(in_ready[6]), .in6_data(in_data[6]), .in6_last(in_last[6]),
    .in7_valid(in_valid[7]), .in7_ready(in_ready[7]), .in7_data(in_data[7]), .in7_last(in_last[7]),
    .ch0_valid(ch_valid[0]), .ch0_ready(ch_ready[0]), .ch0_data(ch_data[0]), .ch0_last(ch_last[0]),
    .ch1_valid(ch_valid[1]), .ch1_ready(ch_ready[1]), .ch1_data(ch_data[1]), .ch1_last(ch_last[1]),
    .ch2_valid(ch_valid[2]), .ch2_ready(ch_ready[2]), .ch2_data(ch_data[2]), .ch2_last(ch_last[2]),
    .ch3_valid(ch_valid[3]), .ch3_ready(ch_ready[3]), .ch3_data(ch_data[3]), .ch3_last(ch_last[3]),
    .ch4_valid(ch_valid[4]), .ch4_ready(ch_ready[4]), .ch4_data(ch_data[4]), .ch4_last(ch_last[4]),
    .ch5_valid(ch_valid[5]), .ch5_ready(ch_ready[5]), .ch5_data(ch_data[5]), .ch5_last(ch_last[5]),
    .ch6_valid(ch_valid[6]), .ch6_ready(ch_ready[6]), .ch6_data(ch_data[6]), .ch6_last(ch_last[6]),
    .ch7_valid(ch_valid[7]), .ch7_ready(ch_ready[7]), .ch7_data(ch_data[7]), .ch7_last(ch_last[7]),
    .ch8_valid(ch_valid[8]), .ch8_ready(ch_ready[8]), .ch8_data(ch_data[8]), .ch8_last(ch_last[8]),
    .ch9_valid(ch_valid[9]), .ch9_ready(ch_ready[9]), .ch9_data(ch_data[9]), .ch9_last(ch_last[9]),
    .ch10_valid(ch_valid[10]), .ch10_ready(ch_ready[10]), .ch10_data(ch_data[10]), .ch10_last(ch_last[10]),
    .ch11_valid(ch_valid[11]), .ch11_ready(ch_ready[11]), .ch11_data(ch_data[11]), .ch11_last(ch_last[11]),
    .ch12_valid(ch_valid[12]), .ch12_ready(ch_ready[12]), .ch12_data(ch_data[12]), .ch12_last(ch_last[12]),
    .ch13_valid(ch_valid[13]), .ch13_ready(ch_ready[13]), .ch13_data(ch_data[13]), .ch13_last(ch_last[13]),
    .ch14_valid(ch_valid[14]), .ch14_ready(ch_ready[14]), .ch14_data(ch_data[14]), .ch14_last(ch_last[14]),
    .ch15_valid(ch_valid[15]), .ch15_ready(ch_ready[15]), .ch15_data(ch_data[15]), .ch15_last(ch_last[15]),
    .rr_in_valid(rr_in_valid),
    .rr_in_data(rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_data(rr_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  always @(posedge clk)
    clk_cycles++;

  // TAP scans

  // Drive TMS and TDI after the falling edge and sample TDO at the rising
  // edge. The scan starts and ends in Run-Test/Idle.
  task automatic tap_scan(input string register, input bit instruction, input int width,
                          input logic [63:0] data_in, output logic [63:0] data_out);
    int lead;
    lead = instruction ? 4 : 3;
    data_out = '0;
    for (int step = 0; step < lead + width + 2; step++) begin
      @(negedge tck);
      if (step < lead)
        tms = step == 0 || (instruction && step == 1);
      else if (step < lead + width)
        tms = step == lead + width - 1;
      else
        tms = step == lead + width;
      tdi = step >= lead && step < lead + width ? data_in[step - lead] : 1'b0;
      if (step == lead + width)
        write_ns = $realtime;
      @(posedge tck);
      if (step >= lead && step < lead + width) begin
        data_out[step - lead] = tdo;
        if ($isunknown(tdo)) begin
          tdo_unknown++;
          if (tdo_unknown <= 10)
            $display("FRAME_CLEAR_GATES tdo unknown at %0.1f ns, %s bit %0d", $realtime, register, step - lead);
        end
      end
    end
  endtask

  task automatic select(input logic [3:0] code);
    logic [63:0] captured;
    if (current_ir === code)
      return;
    tap_scan("IR", 1'b1, 4, 64'(code), captured);
    current_ir = code;
    if (captured[3:0] !== 4'b0001)
      $display("FRAME_CLEAR_GATES ir capture %b", captured[3:0]);
  endtask

  task automatic read_status(output logic [35:0] status);
    logic [63:0] captured;
    select(IR_STATUS);
    tap_scan("STATUS", 1'b0, 36, 64'd0, captured);
    status = captured[35:0];
  endtask

  task automatic scan_frame_clear(input logic [7:0] mask, output logic [8:0] captured);
    logic [63:0] data;
    select(IR_FRAME_CLEAR);
    tap_scan("FRAME_CLEAR", 1'b0, 9, 64'(mask), data);
    captured = data[8:0];
  endtask

  // Bad frames

  // Send one bad header on each named stream and wait for every one to be
  // taken
  task automatic send_bad_frames(input logic [7:0] streams, output bit taken);
    logic [7:0] ready;
    longint start;
    @(negedge clk);
    for (int k = 0; k < 8; k++)
      if (streams[k]) begin
        in_valid[k] = 1'b1;
        in_data[k] = BAD_HEADER;
        in_last[k] = 1'b1;
      end
    start = clk_cycles;
    while (in_valid !== 8'd0 && clk_cycles - start < 4 * ACCEPT_CYCLES) begin
      @(negedge clk);
      ready = in_ready;
      @(posedge clk);
      #(CLK_PERIOD_NS / 4.0);
      for (int k = 0; k < 8; k++)
        if (in_valid[k] && ready[k] === 1'b1) begin
          in_valid[k] = 1'b0;
          in_last[k] = 1'b0;
          in_data[k] = '0;
        end
    end
    taken = in_valid === 8'd0;
    if (!taken)
      $display("FRAME_CLEAR_GATES time-out streams %b never took the bad frame", in_valid);
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // One clear

  task automatic run_clear(input int index, input logic [7:0] mask);
    logic [8:0] captured;
    logic [35:0] status;
    logic [7:0] written;
    bit taken;
    int reads;

    // Every stream in error first
    send_bad_frames(8'hFF, taken);
    if (!taken)
      return;
    read_status(status);

    // Write the mask, rotated by the self-test's offset
    written = 8'((mask << mask_rotate) | (mask >> (8 - mask_rotate)));
    scan_frame_clear(written, captured);
    clear_ns = write_ns;
    $display("FRAME_CLEAR_GATES clear %0d mask %b: STATUS %b before, written with pending %b", index, mask,
             status[19:12], captured[8]);

    // Poll until pending reads 0, then read STATUS right behind it
    reads = 0;
    do begin
      scan_frame_clear(8'h00, captured);
      reads++;
    end while (captured[8] !== 1'b0 && reads < pending_read_limit);
    if (captured[8] !== 1'b0) begin
      $display("FRAME_CLEAR_GATES time-out clear %0d: pending still %b after %0d reads", index, captured[8], reads);
      return;
    end
    read_status(status);
    $display("FRAME_CLEAR_GATES result %0d: pending 0 after %0d reads, streams %b, STATUS %b, %0.1f ns after the write",
             index, reads, captured[7:0], status[19:12], $realtime - clear_ns);
  endtask

  initial begin
    logic [63:0] captured;
    logic [8:0] frame_clear;
    string masks_text;

    if (!$value$plusargs("masks=%h", mask_list))
      mask_list = 128'hFF5AA5_8040201008040201;
    if (!$value$plusargs("mask_count=%d", mask_count))
      mask_count = 11;
    if (!$value$plusargs("mask_rotate=%d", mask_rotate))
      mask_rotate = 0;
    if (!$value$plusargs("pending_reads=%d", pending_read_limit))
      pending_read_limit = 8;
    masks_text = "";
    for (int i = 0; i < mask_count; i++)
      masks_text = {masks_text, $sformatf(" %h", mask_list[8 * i +: 8])};

    // Hold the ports idle and both resets low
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
    $display("FRAME_CLEAR_GATES start: clk %0.3f ns, masks%s", CLK_PERIOD_NS, masks_text);

    // Release trst_n with TMS high, then rst_n after its minimum length
    repeat (TRST_MIN_TCK) @(negedge tck);
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    repeat (RST_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (ACCEPT_CYCLES) @(negedge clk);
    $display("FRAME_CLEAR_GATES out of reset at %0.1f ns", $realtime);

    // Leave Test-Logic-Reset, read IDCODE and the clean FRAME_CLEAR
    @(negedge tck);
    tms = 1'b0;
    tap_scan("IDCODE", 1'b0, 32, 64'd0, captured);
    $display("FRAME_CLEAR_GATES idcode %h", captured[31:0]);
    scan_frame_clear(8'h00, frame_clear);
    $display("FRAME_CLEAR_GATES before: pending %b streams %b", frame_clear[8], frame_clear[7:0]);

    for (int i = 0; i < mask_count; i++)
      run_clear(i + 1, mask_list[8 * i +: 8]);

    $display("FRAME_CLEAR_GATES end at %0.1f ns, %0d clk cycles, %0d unknown tdo bits", $realtime, clk_cycles,
             tdo_unknown);
    $finish;
  end

endmodule
