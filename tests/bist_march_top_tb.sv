// March C- coupling fault at the top

`timescale 1ns/1ps

module bist_march_top_tb;

  localparam real CLK_PERIOD_NS = 0.68;
  localparam real TCK_HALF_NS = 20.0;
  localparam int RST_MIN_CYCLES = 16;
  localparam int TRST_MIN_TCK = 2;
  localparam int ACCEPT_CYCLES = 16;
  localparam int STATUS_READ_LIMIT = 40;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;

  // The aggressor lies below the victim. March C- writes the aggressor from 1
  // to 0 after the victim in up(r1,w0), when the victim still holds 1, and in
  // down(r1,w0), when the victim already holds 0. Only the last element,
  // up(r0), reads the victim after that second write.
  localparam int AGGRESSOR = 0;
  localparam int VICTIM = 255;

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

  logic         coupling = 1'b0;
  logic         victim_set = 1'b0;
  int           couplings = 0;
  int           errors = 0;
  logic [3:0]   current_ir;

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

  // Couple two words of partition 0's even payload SRAM
  // The coupled bit is kept as a flag beside the model's word and shown
  // through the model's read fault, so that only the model writes its memory.
  // The flag is taken at the SRAM's own clock edge, where the aggressor still
  // holds its value from before the write.
  `define FAULTY_SRAM dut.u_part0.u_payload_even.u_sram
  always @(posedge `FAULTY_SRAM .clk) begin
    if (`FAULTY_SRAM .ce_in === 1'b1 && `FAULTY_SRAM .we_in === 1'b1) begin
      if (`FAULTY_SRAM .addr_in === 8'(VICTIM)) begin
        victim_set <= 1'b0;
      end else if (coupling && `FAULTY_SRAM .addr_in === 8'(AGGRESSOR) && `FAULTY_SRAM .wd_in[0] === 1'b0
                   && `FAULTY_SRAM .memory[AGGRESSOR][0] === 1'b1 && `FAULTY_SRAM .memory[VICTIM][0] === 1'b0
                   && !victim_set) begin
        victim_set <= 1'b1;
        couplings++;
        $display("BIST_MARCH coupling %0d at %0.1f ns: word %0d set bit 0 of word %0d", couplings, $realtime,
                 AGGRESSOR, VICTIM);
      end
    end
  end

  initial begin
    force `FAULTY_SRAM .fault_address = VICTIM;
    force `FAULTY_SRAM .fault_enable = victim_set;
  end

  // TAP scans

  // Drive TMS and TDI after the falling edge and sample TDO at the rising
  // edge. A scan starts and ends in Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int width, input logic [63:0] data_in,
                          output logic [63:0] data_out);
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
      @(posedge tck);
      if (step >= lead && step < lead + width)
        data_out[step - lead] = tdo;
    end
  endtask

  task automatic select(input logic [3:0] code);
    logic [63:0] captured;
    if (current_ir === code)
      return;
    tap_scan(1'b1, 4, 64'(code), captured);
    current_ir = code;
  endtask

  task automatic read_status(input int width, output logic [35:0] status);
    logic [63:0] captured;
    select(IR_STATUS);
    tap_scan(1'b0, width, 64'd0, captured);
    status = captured[35:0];
  endtask

  task automatic write_control(input logic [1:0] value);
    logic [63:0] captured;
    select(IR_BIST_CONTROL);
    tap_scan(1'b0, 2, 64'(value), captured);
  endtask

  // Run one March and check its result
  task automatic run_march(input int march, input logic [7:0] expected_fails);
    logic [35:0] status;
    int reads;

    // Wait for served to fall before a new request
    reads = 0;
    do begin
      read_status(4, status);
      reads++;
    end while (status[3] !== 1'b0 && reads < STATUS_READ_LIMIT);
    if (status[3] !== 1'b0) begin
      $display("ERROR march %0d: served still %b after %0d STATUS reads", march, status[3], reads);
      errors++;
      return;
    end

    write_control(2'b01);
    $display("BIST_MARCH march %0d requested at %0.1f ns, coupling fault %s", march, $realtime,
             coupling ? "on" : "off");

    // Poll until done, then take the fail bits from the next read
    reads = 0;
    do begin
      read_status(12, status);
      reads++;
    end while (status[1] !== 1'b1 && reads < STATUS_READ_LIMIT);
    if (status[1] !== 1'b1) begin
      $display("ERROR march %0d: done not seen after %0d STATUS reads", march, reads);
      errors++;
      return;
    end
    read_status(36, status);
    $display("BIST_MARCH march %0d result at %0.1f ns: running %b done %b fail %b partitions %b", march,
             $realtime, status[0], status[1], status[2], status[11:4]);

    if (status[1:0] !== 2'b10 || status[2] !== |expected_fails || status[11:4] !== expected_fails) begin
      $display("ERROR march %0d: running %b done %b fail %b partitions %b, expected done with fail %b partitions %b",
               march, status[0], status[1], status[2], status[11:4], |expected_fails, expected_fails);
      errors++;
    end
  endtask

  initial begin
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
    $display("BIST_MARCH start: coupling word %0d to word %0d in partition 0", AGGRESSOR, VICTIM);

    // Release trst_n, then rst_n after its minimum length
    repeat (TRST_MIN_TCK) @(negedge tck);
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    repeat (RST_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (ACCEPT_CYCLES) @(negedge clk);
    @(negedge tck);
    tms = 1'b0;

    // Run a clean March, then one with the coupling fault
    run_march(1, 8'b0000_0000);
    coupling = 1'b1;
    run_march(2, 8'b0000_0001);
    coupling = 1'b0;

    $display("BIST_MARCH %0d coupled write(s)", couplings);
    if (couplings == 0) begin
      $display("ERROR the coupling fault never acted");
      errors++;
    end
    if (errors == 0)
      $display("BIST_MARCH PASS");
    else
      $display("BIST_MARCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("ERROR watchdog");
    $display("BIST_MARCH FAIL");
    $finish;
  end

endmodule
