--- a/tb/enc_top_tb.sv
+++ b/tb/enc_top_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
   localparam logic [3:0] IR_STATUS = 4'b0011;
+  localparam logic [3:0] IR_FRAME_CLEAR = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_3001;
 
@@ -59,6 +60,15 @@
   localparam int RESET_TRST = 1;
   localparam int RESET_BOTH = 2;
 
+  // FRAME_CLEAR from release 1.1: the register width, the Update-DR step of
+  // a scan started from Run-Test/Idle, and eighths of the clk period for
+  // the phase sweep
+  localparam int CLEAR_WIDTH = 9;
+  localparam int CLEAR_UPDATE_STEP = 13;
+  localparam int PHASE_BINS = 8;
+  localparam int PENDING_READS = 8;
+  localparam int ERROR_SETTLE_CYCLES = 60;
+
   // Ports
   logic clk;
   logic rst_n;
@@ -222,6 +232,14 @@
   bit reset_process_done;
   bit optional_marked;
 
+  // Frame-error clear state
+  bit clk_stopped;
+  realtime update_ns;
+  realtime capture_ns;
+  int inject_stream;
+  bit inject_on_capture;
+  int injected_frames;
+
   // Loop bounds held in variables, so that the simulator does not unroll
   // every loop with the helpers inlined into it
   int stream_count;
@@ -751,7 +769,12 @@
     period_ns = 0.68;
     void'($value$plusargs("period_ns=%f", period_ns));
     clk = 1'b0;
-    forever #(period_ns / 2.0) clk = ~clk;
+    clk_stopped = 0;
+    forever begin
+      #(period_ns / 2.0);
+      if (!(clk_stopped && !clk))
+        clk = ~clk;
+    end
   end
 
   initial begin
@@ -1023,6 +1046,124 @@
       fail($sformatf("%s: configuration-valid bits %b, expected %b", label, status[35:28], config_valid));
   endfunction
 
+  // Frame-error clear
+
+  function automatic real clk_phase(realtime at_ns);
+    real offset;
+    offset = real'(at_ns) - period_ns / 2.0;
+    return offset - $floor(offset / period_ns) * period_ns;
+  endfunction
+
+  function automatic int phase_bin(realtime at_ns);
+    int bin;
+    bin = int'($floor(clk_phase(at_ns) / period_ns * PHASE_BINS));
+    return bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
+  endfunction
+
+  always @(request_update_event)
+    update_ns = $realtime;
+
+  // Present a bad header on the injected stream in the cycle after each
+  // capture, so that the one after the capture that reads pending at 0 is
+  // accepted after that read
+  always @(status_capture_event) begin
+    capture_ns = $realtime + TCK_HALF_NS;
+    if (inject_on_capture) begin
+      @(posedge tck);
+      if (inject_on_capture && stream_queue[inject_stream].size() == 0) begin
+        queue_bad_header(inject_stream);
+        injected_frames++;
+      end
+    end
+  end
+
+  // One beat that is a header and carries last, so it fails at once
+  function automatic void queue_bad_header(int stream);
+    push_beat(stream, make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd256), 1'b1, 1'b1);
+  endfunction
+
+  // Scan FRAME_CLEAR. A zero mask leaves the register as it is, so a read
+  // shifts in zeros.
+  task automatic frame_clear_scan(input logic [7:0] mask, output logic [8:0] captured, input bit mark = 0);
+    logic [63:0] data;
+    tap_select(IR_FRAME_CLEAR);
+    tap_shift_dr(CLEAR_WIDTH, {55'd0, 1'b0, mask}, data, mark);
+    captured = data[8:0];
+    if (!tap_abort && $isunknown(captured))
+      fail($sformatf("FRAME_CLEAR has unknown bits: %b", captured));
+  endtask
+
+  // Write a mask after checking that no clear is pending
+  task automatic write_clear(input string label, input logic [7:0] mask, output logic [8:0] captured);
+    frame_clear_scan(mask, captured, 1'b1);
+    if (!tap_abort && captured[8] !== 1'b0)
+      fail($sformatf("%s: pending %b before the write", label, captured[8]));
+  endtask
+
+  // Capture FRAME_CLEAR until pending reads 0 and return that capture
+  task automatic wait_clear(input string label, output logic [8:0] captured, output int reads);
+    reads = 0;
+    do begin
+      frame_clear_scan(8'h00, captured);
+      reads++;
+    end while (captured[8] !== 1'b0 && reads < PENDING_READS && !tap_abort);
+    if (!tap_abort && captured[8] !== 1'b0)
+      fail($sformatf("%s: pending still 1 after %0d reads", label, reads));
+  endtask
+
+  function automatic void check_errors(string label, logic [7:0] bits, logic [7:0] expected,
+                                       logic [7:0] known = 8'hFF);
+    if ((bits & known) !== (expected & known))
+      fail($sformatf("%s: frame error bits %b, expected %b where %b", label, bits, expected, known));
+  endfunction
+
+  // Let every queued frame reach its decoder and the status cross to tck
+  task automatic settle_errors();
+    wait_streams();
+    wait_cycles(ERROR_SETTLE_CYCLES);
+  endtask
+
+  // Set the error bits of the given streams and check that FRAME_CLEAR shows them
+  task automatic set_errors(input string label, input logic [7:0] streams, input logic [7:0] expected);
+    logic [8:0] captured;
+    for (int k = 0; k < stream_count; k++)
+      if (streams[k])
+        queue_bad_header(k);
+    settle_errors();
+    frame_clear_scan(8'h00, captured);
+    check_errors(label, captured[7:0], expected);
+  endtask
+
+  // Hold clk low from its next falling edge, and let it run again
+  task automatic stop_clk();
+    @(negedge clk);
+    clk_stopped = 1;
+    note("clk stopped");
+  endtask
+
+  task automatic start_clk();
+    clk_stopped = 0;
+    note("clk running");
+  endtask
+
+  // Clear the masked streams. The capture that reads pending at 0 and the
+  // STATUS read right behind it must both show the masked bits at 0 and
+  // every other bit that was set at the write still set. The caller sends
+  // no bad frame on a masked stream until this returns.
+  task automatic clear_and_check(input string label, input logic [7:0] mask, output logic [7:0] after);
+    logic [8:0] captured;
+    logic [35:0] status;
+    logic [7:0] prior;
+    int reads;
+    write_clear(label, mask, captured);
+    prior = captured[7:0];
+    wait_clear(label, captured, reads);
+    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, prior | mask);
+    read_status(status);
+    check_errors({label, ", STATUS"}, status[19:12], prior & ~mask, prior | mask);
+    after = status[19:12];
+  endtask
+
   // Waiting
 
   function automatic int mandatory_outstanding();
@@ -1390,6 +1531,7 @@
       read_status(status);
       check_status($sformatf("malformed round %0d", round), status, 8'hFF, discard, 8'hFF);
     end
+    run_frame_clear_traffic();
   endtask
 
   task automatic run_reset_traffic();
@@ -1450,6 +1592,7 @@
     repeat (RST_MIN_CYCLES) @(negedge clk);
     rst_n = 1'b1;
     wait_drain("after mid-frame reset");
+    run_frame_clear_rst();
   endtask
 
   // A March request with one reset placed relative to its Update-DR cycle.
@@ -1623,6 +1766,7 @@
     wait_march(6, status);
     if (status[2])
       fail("final March failed");
+    run_frame_clear_trst();
   endtask
 
   task automatic run_bist();
@@ -1753,6 +1897,7 @@
     read_status(status);
     if (status[35:28] !== 8'hFF)
       fail($sformatf("configuration-valid %b after reload", status[35:28]));
+    run_frame_clear_bist();
   endtask
 
   task automatic run_random();
@@ -1787,6 +1932,563 @@
     wait_drain("random", 40000);
   endtask
 
+  // Malformed frames that touch no table, for traffic beside a clear
+  function automatic int traffic_frame(int index);
+    int numbers [12];
+    numbers = '{0, 1, 2, 3, 4, 5, 6, 11, 12, 13, 14, 15};
+    return numbers[index % 12];
+  endfunction
+
+  task automatic queue_clear_traffic(int skip, int round);
+    for (int k = 0; k < stream_count; k++) begin
+      if (k == skip || stream_queue[k].size() > 300)
+        continue;
+      queue_malformed(traffic_frame(k + round), k);
+      if ((k + round) % 4 == 0)
+        void'(queue_vector_codeword(k, 1'(round), SOURCE_A_CW, (k + round) % 16));
+    end
+  endtask
+
+  // Idle in Run-Test/Idle until a FRAME_CLEAR scan started now would pass
+  // Update-DR in the given eighth of the clk period, and return that time
+  task automatic align_update(input int bin, output realtime predicted);
+    realtime start;
+    int best;
+    tap_select(IR_FRAME_CLEAR);
+    @(posedge tck);
+    start = $realtime;
+    best = 0;
+    for (int idle = 0; idle < 2 * PHASE_BINS; idle++)
+      if (phase_bin(start + (2 * idle + 1 + 2 * CLEAR_UPDATE_STEP) * TCK_HALF_NS) == bin) begin
+        best = idle;
+        break;
+      end
+    repeat (best) @(posedge tck);
+    predicted = start + (2 * best + 1 + 2 * CLEAR_UPDATE_STEP) * TCK_HALF_NS;
+  endtask
+
+  // Clear one stream while bad frames and codewords run on the others.
+  // With inject set, every capture of the wait puts a bad frame on the
+  // stream, and the one after the capture that reads pending at 0 must be
+  // kept.
+  task automatic clear_trial(input int trial, input int stream, input int bin, input int delay, input bit inject,
+                             ref bit seen_one [PHASE_BINS][64], ref bit seen_zero [PHASE_BINS][64]);
+    logic [8:0] captured;
+    logic [35:0] status;
+    logic [7:0] prior;
+    logic [7:0] mask;
+    realtime predicted;
+    string label;
+    string kind;
+    int reads;
+    int offset;
+    kind = inject ? ", bad frames at every capture" : "";
+    label = $sformatf("clear %0d of stream %0d, phase bin %0d, %0d tck to the first read%s", trial, stream, bin,
+                      delay, kind);
+    mask = 8'(1 << stream);
+
+    // Quiet the stream, then give it codewords only
+    queue_clear_traffic(stream, trial);
+    while (stream_queue[stream].size() > 0)
+      @(posedge clk);
+    wait_cycles(100);
+    void'(queue_vector_codeword(stream, 1'(trial), SOURCE_A_CW, trial % 16));
+
+    // Write the mask in the chosen phase
+    align_update(bin, predicted);
+    write_clear(label, mask, captured);
+    prior = captured[7:0];
+    if (update_ns - predicted > 0.001 || predicted - update_ns > 0.001)
+      fail($sformatf("bench: Update-DR at %0.3f ns, predicted %0.3f ns", update_ns, predicted));
+    if (phase_bin(update_ns) != bin)
+      fail($sformatf("bench: Update-DR in phase bin %0d, expected %0d", phase_bin(update_ns), bin));
+
+    // Capture until pending reads 0, noting each capture's distance in tck
+    repeat (delay) @(posedge tck);
+    injected_frames = 0;
+    inject_stream = stream;
+    inject_on_capture = inject;
+    reads = 0;
+    do begin
+      frame_clear_scan(8'h00, captured);
+      reads++;
+      offset = int'($floor((capture_ns - update_ns) / (2.0 * TCK_HALF_NS)));
+      if (offset < 64) begin
+        if (captured[8])
+          seen_one[bin][offset] = 1;
+        else
+          seen_zero[bin][offset] = 1;
+      end
+    end while (captured[8] !== 1'b0 && reads < PENDING_READS);
+    inject_on_capture = 0;
+    if (captured[8] !== 1'b0)
+      fail($sformatf("%s: pending still 1 after %0d reads", label, reads));
+
+    if (!inject) begin
+      check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, prior | mask);
+      if (reads == 1) begin
+        read_status(status, 20);
+        check_errors({label, ", STATUS"}, status[19:12], prior & ~mask, prior | mask);
+      end
+      note($sformatf("%s: pending 0 at %0d tck after Update-DR, bits %b", label, offset, captured[7:0]));
+    end else begin
+      // The frame after the last capture, or one sent now, must be kept
+      if (injected_frames == 0 || stream_queue[stream].size() == 0)
+        queue_bad_header(stream);
+      while (stream_queue[stream].size() > 0)
+        @(posedge clk);
+      wait_cycles(ERROR_SETTLE_CYCLES);
+      read_status(status, 20);
+      check_errors({label, ", STATUS after the bad frame"}, status[19:12], prior | mask, prior | mask);
+      frame_clear_scan(8'h00, captured);
+      check_errors({label, ", FRAME_CLEAR after the bad frame"}, captured[7:0], prior | mask, prior | mask);
+      note($sformatf("%s: pending 0 at %0d tck after Update-DR, %0d bad frames, bits %b", label, offset,
+                     injected_frames, captured[7:0]));
+    end
+  endtask
+
+  // A second write while pending, with clk stopped at the given cycle after
+  // the first Update-DR (before the write when negative), so that the clk
+  // side takes the mask only after the second write
+  task automatic second_write(int stop_cycle, int first, int second);
+    logic [8:0] captured;
+    logic [8:0] again;
+    logic [7:0] expected;
+    string label;
+    int reads;
+    if (stop_cycle < 0)
+      label = "second write with clk stopped before the first";
+    else
+      label = $sformatf("second write with clk stopped %0d cycles after the first", stop_cycle);
+    set_errors(label, 8'hFF, 8'hFF);
+
+    reset_process_done = 0;
+    if (stop_cycle < 0) begin
+      stop_clk();
+      reset_process_done = 1;
+    end else
+      fork
+        begin
+          @(request_update_event);
+          repeat (stop_cycle) @(posedge clk);
+          stop_clk();
+          reset_process_done = 1;
+        end
+      join_none
+    write_clear(label, 8'(1 << first), captured);
+    wait (reset_process_done);
+    frame_clear_scan(8'(1 << second), again);
+    frame_clear_scan(8'h00, captured);
+    if (again[8] && !captured[8])
+      fail($sformatf("%s: pending fell with clk stopped", label));
+    start_clk();
+
+    // Pending at the second write decides whether it counts
+    expected = 8'hFF & ~8'(1 << first);
+    if (!again[8])
+      expected &= ~8'(1 << second);
+    wait_clear(label, captured, reads);
+    check_errors(label, captured[7:0], expected);
+    wait_cycles(200);
+    frame_clear_scan(8'h00, captured);
+    check_errors({label, ", later"}, captured[7:0], expected);
+    note($sformatf("%s: pending %b at the second write, bits %b", label, again[8], captured[7:0]));
+  endtask
+
+  task automatic run_frame_clear_traffic();
+    logic [8:0] captured;
+    logic [7:0] after;
+    bit seen_one [PHASE_BINS][64];
+    bit seen_zero [PHASE_BINS][64];
+    int second_stops [6];
+    int trial;
+    second_stops = '{-1, 0, 5, 16, 80, 160};
+    note("frame clear with traffic");
+    for (int b = 0; b < PHASE_BINS; b++)
+      for (int i = 0; i < 64; i++) begin
+        seen_one[b][i] = 0;
+        seen_zero[b][i] = 0;
+      end
+
+    // Sweep the phase of Update-DR against clk and the distance of the
+    // first read from the fall of pending
+    trial = 0;
+    for (int bin = 0; bin < PHASE_BINS; bin++)
+      for (int delay = 0; delay < 2; delay++) begin
+        clear_trial(trial, trial % stream_count, bin, delay, 1'b0, seen_one, seen_zero);
+        trial++;
+      end
+    for (int bin = 0; bin < PHASE_BINS; bin++) begin
+      int first;
+      first = -1;
+      for (int i = 1; i < 64; i++)
+        if (seen_zero[bin][i] && seen_one[bin][i - 1] && first < 0)
+          first = i;
+      if (first < 0)
+        fail($sformatf("bench: phase bin %0d never read pending at 0 in the first tck cycle after it fell", bin));
+      else
+        note($sformatf("phase bin %0d: pending first reads 0 at %0d tck after Update-DR", bin, first));
+    end
+
+    // New errors from the first capture on
+    for (int bin = 0; bin < PHASE_BINS; bin += 3) begin
+      clear_trial(trial, trial % stream_count, bin, bin % 2, 1'b1, seen_one, seen_zero);
+      trial++;
+    end
+    wait_drain("frame clear with traffic", 30000);
+
+    // Streams with no error
+    clear_and_check("clear of every stream", 8'hFF, after);
+    check_errors("clear of every stream", after, 8'h00);
+    set_errors("streams 1, 2 and 6 set", 8'h46, 8'h46);
+    clear_and_check("clear of streams 0 and 2, only 2 set", 8'h05, after);
+    check_errors("clear of streams 0 and 2", after, 8'h42);
+
+    // Writes while pending
+    for (int i = 0; i < 6; i++)
+      second_write(second_stops[i], i % 8, (i + 3) % 8);
+
+    // Clears with clk stopped between the acknowledgement and the status
+    for (int bin = 0; bin < PHASE_BINS; bin += 4)
+      for (int stop = 6; stop <= 8; stop += 2)
+        for (int restart = 3; restart <= 5; restart += 2)
+          clear_with_stop(bin, stop, restart, (stop + restart + bin) % 8);
+
+    if ($test$plusargs("frame_clear_held"))
+      for (int k = 0; k < stream_count; k++)
+        clear_behind_padding(k);
+  endtask
+
+  // A bad header taken on the port before Update-DR while the decoder pads
+  // a short codeword, so that the decoder reads it only after the clear.
+  // This runs only with +frame_clear_held, because the release 1.1 RTL
+  // keeps such an error where the interface's FRAME_CLEAR section has the
+  // named bits show the clear.
+  task automatic clear_behind_padding(int stream);
+    logic [8:0] captured;
+    logic [7:0] prior;
+    logic [7:0] mask;
+    realtime predicted;
+    string label;
+    int reads;
+    int needed;
+    bit taken;
+    label = $sformatf("clear of stream %0d with a bad header behind a padded codeword", stream);
+    mask = 8'(1 << stream);
+    while (stream_queue[stream].size() > 0)
+      @(posedge clk);
+    wait_cycles(100);
+
+    // Queue the codeword and the header 40 cycles ahead of Update-DR
+    align_update(0, predicted);
+    taken = 0;
+    fork
+      begin
+        #(predicted - $realtime - 40 * period_ns);
+        make_random_payload();
+        needed = accepted_beats[stream] + 3;
+        void'(queue_codeword(stream, 1'b0, CODE_A, 1'b0, 1));
+        queue_bad_header(stream);
+        @(request_update_event);
+        taken = accepted_beats[stream] >= needed;
+      end
+    join_none
+    write_clear(label, mask, captured);
+    prior = captured[7:0];
+    if (!taken)
+      fail($sformatf("bench: %s: the bad header was not taken before Update-DR", label));
+    wait_clear(label, captured, reads);
+    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, mask);
+    wait_cycles(400);
+    frame_clear_scan(8'h00, captured);
+    check_errors({label, ", FRAME_CLEAR later"}, captured[7:0], prior & ~mask, mask);
+  endtask
+
+  // A clear with clk stopped from the given cycle after Update-DR for four
+  // tck cycles, started again the given number of clk cycles before a tck
+  // rising edge. The first poll captures two tck cycles after that edge,
+  // which is the first capture that can read pending at 0 if the
+  // acknowledgement has overtaken the status return, so that only a
+  // stopped clk can show the order of the two at the port.
+  task automatic clear_with_stop(int bin, int stop_cycle, int restart_cycles, int stream);
+    logic [8:0] captured;
+    logic [7:0] prior;
+    logic [7:0] mask;
+    realtime predicted;
+    string label;
+    int reads;
+    label = {$sformatf("clear of stream %0d in phase bin %0d with clk stopped %0d cycles after Update-DR", stream,
+                       bin, stop_cycle), $sformatf(" and started %0d cycles before a tck edge", restart_cycles)};
+    mask = 8'(1 << stream);
+    set_errors(label, 8'hFF, 8'hFF);
+
+    reset_process_done = 0;
+    fork
+      begin
+        @(request_update_event);
+        repeat (stop_cycle) @(posedge clk);
+        stop_clk();
+        reset_process_done = 1;
+      end
+    join_none
+    align_update(bin, predicted);
+    write_clear(label, mask, captured);
+    prior = captured[7:0];
+    wait (reset_process_done);
+
+    // Restart clk just ahead of the rising edge before the first capture
+    repeat (4) @(posedge tck);
+    fork
+      begin
+        #(2.0 * TCK_HALF_NS - restart_cycles * period_ns);
+        start_clk();
+      end
+    join_none
+    wait_clear(label, captured, reads);
+    check_errors(label, captured[7:0], prior & ~mask, prior | mask);
+    note($sformatf("%s: pending 0 after %0d reads, bits %b", label, reads, captured[7:0]));
+  endtask
+
+  // rst_n alone during a clear of the given mask. With a negative cycle
+  // rst_n is already low at the write and rises that many cycles after
+  // Update-DR, else it falls that many cycles after it. A bad frame waits on
+  // every stream through the reset and is taken as soon as the ports open,
+  // so a clear that reached a decoder after the reset would erase it.
+  task automatic clear_with_rst(int cycle_offset, logic [7:0] mask);
+    logic [8:0] captured;
+    string label;
+    string edge_name;
+    int reads;
+    edge_name = cycle_offset < 0 ? "rising" : "falling";
+    label = $sformatf("rst_n %s %0d cycles after the clear of %b", edge_name,
+                      cycle_offset < 0 ? -cycle_offset : cycle_offset, mask);
+
+    reset_process_done = 0;
+    if (cycle_offset < 0) begin
+      @(negedge clk);
+      assert_rst();
+      for (int k = 0; k < stream_count; k++)
+        queue_bad_header(k);
+    end
+    fork
+      begin
+        @(request_update_event);
+        if (cycle_offset >= 0) begin
+          repeat (cycle_offset) @(posedge clk);
+          #(period_ns / 4.0);
+          assert_rst();
+          for (int k = 0; k < stream_count; k++)
+            queue_bad_header(k);
+          repeat (RST_MIN_CYCLES) @(negedge clk);
+        end else
+          repeat (-cycle_offset) @(negedge clk);
+        rst_n = 1'b1;
+        reset_process_done = 1;
+      end
+    join_none
+    frame_clear_scan(mask, captured, 1'b1);
+    if (captured[8] !== 1'b0)
+      fail($sformatf("%s: pending %b before the write", label, captured[8]));
+    wait (reset_process_done);
+
+    // Pending falls, and the frames after the reset keep their errors
+    wait_clear(label, captured, reads);
+    settle_errors();
+    wait_cycles(100);
+    frame_clear_scan(8'h00, captured);
+    check_errors(label, captured[7:0], 8'hFF);
+    note($sformatf("%s: pending 0 after %0d reads, bits %b", label, reads, captured[7:0]));
+  endtask
+
+  // trst_n alone during a clear of the given mask, placed in quarter clk
+  // cycles after Update-DR, with every error bit set. The clear is issued
+  // whole or not at all, pending reads 0 after trst_n, and a frame sent
+  // after that read keeps its error. With first_access set, the first
+  // access after trst_n writes the mask again, which must then be served.
+  task automatic clear_with_trst(int quarters, logic [7:0] mask, bit first_access);
+    logic [8:0] captured;
+    string label;
+    string kind;
+    kind = first_access ? ", written again at once" : "";
+    label = $sformatf("trst_n %0d.%02d cycles after the clear of %b%s", quarters / 4, 25 * (quarters % 4), mask,
+                      kind);
+
+    reset_process_done = 0;
+    fork
+      begin
+        @(request_update_event);
+        #(quarters * period_ns / 4.0);
+        assert_trst();
+        #(TRST_MIN_TCK * 2.0 * TCK_HALF_NS);
+        release_trst();
+        reset_process_done = 1;
+      end
+    join_none
+    frame_clear_scan(mask, captured, 1'b1);
+    wait (reset_process_done);
+
+    // Whole mask or nothing
+    frame_clear_scan(first_access ? mask : 8'h00, captured);
+    if (captured[8] !== 1'b0)
+      fail($sformatf("%s: pending %b after trst_n", label, captured[8]));
+    if (captured[7:0] !== 8'hFF && captured[7:0] !== ~mask)
+      fail($sformatf("%s: frame error bits %b, expected %b or %b", label, captured[7:0], 8'hFF, ~mask));
+    note($sformatf("%s: bits %b after the reset", label, captured[7:0]));
+    if (first_access) begin
+      int reads;
+      wait_clear(label, captured, reads);
+      check_errors({label, ", second write"}, captured[7:0], ~mask);
+    end
+
+    // Errors sent from here on stay
+    for (int k = 0; k < stream_count; k++)
+      if (mask[k])
+        queue_bad_header(k);
+    settle_errors();
+    frame_clear_scan(8'h00, captured);
+    check_errors({label, ", after new errors"}, captured[7:0], 8'hFF);
+  endtask
+
+  function automatic int trst_quarters(int index);
+    int cycles [8];
+    cycles = '{2, 4, 8, 14, 40, 100, 160, 220};
+    return index < 5 ? index : 4 * cycles[index - 5];
+  endfunction
+
+  // A clear written in the first clk cycles after rst_n rises, with the
+  // write already under way when the reset falls. Its outcome on the bits
+  // that rst_n cleared is trivial, so the check is that the handshake ends
+  // and the next clear is served.
+  task automatic clear_after_rst(int cycles_before);
+    logic [8:0] captured;
+    logic [7:0] after;
+    realtime predicted;
+    string label;
+    int reads;
+    label = $sformatf("clear %0d cycles after rst_n rises", cycles_before);
+    align_update(0, predicted);
+    reset_process_done = 0;
+    fork
+      begin
+        @(negedge clk);
+        assert_rst();
+        #(predicted - $realtime - cycles_before * period_ns - period_ns / 4.0);
+        rst_n = 1'b1;
+        reset_process_done = 1;
+      end
+    join_none
+    frame_clear_scan(8'h0F, captured, 1'b1);
+    wait (reset_process_done);
+    wait_clear(label, captured, reads);
+    set_errors(label, 8'hFF, 8'hFF);
+    clear_and_check(label, 8'h3C, after);
+    check_errors(label, after, 8'hC3);
+  endtask
+
+  task automatic run_frame_clear_rst();
+    logic [7:0] masks [6];
+    int rst_cycles [10];
+    masks = '{8'hFF, 8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'h3C};
+    rst_cycles = '{0, 1, 2, 4, 8, 14, 40, 100, 160, 220};
+    note("frame clear with rst_n");
+    for (int i = 0; i < 2; i++)
+      clear_with_rst(-1 - 24 * i, masks[i % 6]);
+    for (int i = 0; i < 10; i++)
+      clear_with_rst(rst_cycles[i], masks[i % 6]);
+    for (int i = 0; i < 3; i++)
+      clear_after_rst(i);
+  endtask
+
+  task automatic run_frame_clear_trst();
+    logic [7:0] masks [6];
+    masks = '{8'hFF, 8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'h3C};
+    note("frame clear with trst_n");
+    set_errors("before trst_n", 8'hFF, 8'hFF);
+    for (int i = 0; i < 13; i++)
+      clear_with_trst(trst_quarters(i), masks[i % 6], i % 5 == 4);
+  endtask
+
+  // A clear and a BIST request outstanding together, with clk stopped at
+  // the given cycle after the BIST Update-DR so that both wait for clk
+  task automatic clear_with_request(int stop_cycle, bit clear_first, logic [7:0] mask);
+    logic [8:0] captured;
+    logic [35:0] status;
+    logic [1:0] previous;
+    string label;
+    int reads;
+    if (clear_first)
+      label = $sformatf("clear of %b and a BIST request, clear first, clk stopped before both", mask);
+    else
+      label = $sformatf("clear of %b and a BIST request, request first, clk stopped %0d cycles after it", mask,
+                        stop_cycle);
+    note(label);
+    set_errors(label, 8'hFF, 8'hFF);
+    write_control(1'b0, gap_stress_setting, previous);
+
+    if (clear_first) begin
+      stop_clk();
+      write_clear(label, mask, captured);
+      write_control(1'b1, gap_stress_setting, previous);
+    end else begin
+      reset_process_done = 0;
+      fork
+        begin
+          @(request_update_event);
+          repeat (stop_cycle) @(posedge clk);
+          stop_clk();
+          reset_process_done = 1;
+        end
+      join_none
+      write_control(1'b1, gap_stress_setting, previous);
+      wait (reset_process_done);
+      write_clear(label, mask, captured);
+    end
+    frame_clear_scan(8'h00, captured);
+    if (captured[8] !== 1'b1)
+      fail($sformatf("%s: pending %b with clk stopped", label, captured[8]));
+    start_clk();
+
+    // Both are served
+    wait_clear(label, captured, reads);
+    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], ~mask);
+    wait_march(8, status);
+    if (status[2])
+      fail($sformatf("%s: BIST failed without a fault", label));
+    check_errors({label, ", STATUS"}, status[19:12], ~mask);
+  endtask
+
+  task automatic run_frame_clear_bist();
+    logic [8:0] captured;
+    logic [35:0] status;
+    logic [1:0] previous;
+    logic [7:0] after;
+    int stop_cycles [3];
+    stop_cycles = '{0, 0, 160};
+    note("frame clear beside BIST");
+
+    // A clear while a March runs, then another while a second one runs
+    set_errors("before the March", 8'hFF, 8'hFF);
+    request_march();
+    clear_and_check("clear during a March", 8'h81, after);
+    check_errors("clear during a March", after, 8'h7E);
+    read_status(status, 12);
+    write_control(1'b1, gap_stress_setting, previous);
+    clear_and_check("clear during a second March", 8'h18, after);
+    check_errors("clear during a second March", after, 8'h66);
+    wait_march(8, status);
+    read_status(status, 12);
+    if (status[0])
+      wait_march(8, status);
+    read_status(status);
+    if (status[2])
+      fail("BIST failed without a fault");
+    check_errors("after two Marches", status[19:12], 8'h66);
+
+    // Both outstanding together, each first, in each phase of the request
+    for (int i = 0; i < 3; i++)
+      clear_with_request(stop_cycles[i], i == 0, 8'(8'h11 << i));
+  endtask
+
   // Main
 
   initial begin
@@ -1857,6 +2559,11 @@
     gap_stress_setting = 1'b0;
     request_served = 0;
     error_count = 0;
+    update_ns = 0;
+    capture_ns = 0;
+    inject_stream = 0;
+    inject_on_capture = 0;
+    injected_frames = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "virus_workload";
