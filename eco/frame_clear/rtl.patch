--- a/designs/enc_top.json
+++ b/designs/enc_top.json
@@ -22,6 +22,7 @@
     "rtl/part/enc_tag_queue.sv",
     "rtl/part/enc_part.sv",
     "rtl/top/enc_bist_sequencer.sv",
+    "rtl/top/enc_frame_clear.sv",
     "rtl/top/enc_frame_decoder.sv",
     "rtl/top/enc_header_check.sv",
     "rtl/top/enc_ingest.sv",
--- a/rtl/top/enc_frame_clear.sv
+++ b/rtl/top/enc_frame_clear.sv
@@ -0,0 +1,91 @@
+// Frame-error clear handshake
+
+module enc_frame_clear #(
+  parameter int ROUND_TRIP = 11
+) (
+  input  logic       clk,
+  input  logic       rst_n,
+
+  input  logic       tck_request,
+  input  logic [7:0] tck_mask,
+  output logic       acknowledge,
+  output logic [7:0] clear
+);
+
+  typedef enum logic [1:0] {
+    CLEAR_RESUME,
+    CLEAR_IDLE,
+    CLEAR_WAIT,
+    CLEAR_DONE
+  } clear_state_t;
+
+  clear_state_t state;
+  logic         request;
+  logic [3:0]   count;
+  logic         issue;
+
+  // Bring the request into clk without reset, so that the level is true as reset ends
+  enc_sync #(
+    .WIDTH(1)
+  ) u_request_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (tck_request),
+    .q     (request)
+  );
+
+  assign issue = (state == CLEAR_IDLE) & request;
+
+  // Step the handshake. After reset a request still high is acknowledged without a clear, because
+  // the reset has cleared every error bit and a late clear would erase a new one.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state <= CLEAR_RESUME;
+      acknowledge <= 1'b0;
+    end else begin
+      case (state)
+        CLEAR_RESUME: begin
+          state <= request ? CLEAR_DONE : CLEAR_IDLE;
+          acknowledge <= request;
+        end
+        CLEAR_IDLE: begin
+          if (request) begin
+            state <= CLEAR_WAIT;
+          end
+        end
+        CLEAR_WAIT: begin
+          if (count == 4'd0) begin
+            state <= request ? CLEAR_DONE : CLEAR_IDLE;
+            acknowledge <= request;
+          end
+        end
+        default: begin
+          if (!request) begin
+            state <= CLEAR_IDLE;
+            acknowledge <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
+  // Count the clear out to the decoders and the status back to the east edge
+  always_ff @(posedge clk) begin
+    if (issue) begin
+      count <= 4'(ROUND_TRIP);
+    end else if (state == CLEAR_WAIT) begin
+      count <= count - 4'd1;
+    end
+  end
+
+  // Take the mask once, in the cycle after the synchronized request rises. The mask has been stable
+  // since before the request rose.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear <= 8'd0;
+    end else begin
+      clear <= issue ? tck_mask : 8'd0;
+    end
+  end
+
+endmodule
--- a/rtl/top/enc_frame_decoder.sv
+++ b/rtl/top/enc_frame_decoder.sv
@@ -21,6 +21,7 @@
   output logic [9:0]  cfg_address,
   output logic [63:0] cfg_data,
 
+  input  logic        frame_clear,
   output logic        frame_error
 );
 
@@ -55,6 +56,7 @@
   logic [11:0]           remaining;
   logic                  final_payload;
   logic                  final_config;
+  logic                  frame_set;
 
   logic                  emit_valid;
   logic                  emit_ready;
@@ -135,12 +137,15 @@
     local_rst_n <= rst_n;
   end
 
-  // Step the frame state
+  // Step the frame state. A clear takes the error bit down unless a set in the same cycle keeps it.
   always_ff @(posedge clk) begin
     if (!local_rst_n) begin
       state <= STATE_HEADER;
       frame_error <= 1'b0;
     end else begin
+      if (frame_clear) begin
+        frame_error <= 1'b0;
+      end
       case (state)
         STATE_HEADER: begin
           if (take) begin
@@ -198,6 +203,18 @@
     end
   end
 
+  // Check that a set in the cycle of a clear wins
+  always_comb begin
+    case (state)
+      STATE_HEADER: frame_set = take & (beat_last | (~beat_codeword_ok & ~beat_config_ok));
+      STATE_CODEWORD: frame_set = take & (final_payload ^ beat_last);
+      STATE_CONFIG: frame_set = take & (final_config ^ beat_last);
+      default: frame_set = 1'b0;
+    endcase
+  end
+
+  assert property (@(posedge clk) disable iff (!local_rst_n) frame_clear && frame_set |=> frame_error);
+
   // Load the header fields and count beats
   always_ff @(posedge clk) begin
     if (state == STATE_HEADER && take) begin
--- a/rtl/top/enc_tap.sv
+++ b/rtl/top/enc_tap.sv
@@ -9,7 +9,11 @@
 
   input  logic [35:0] status,
   output logic        bist_request,
-  output logic        gap_stress
+  output logic        gap_stress,
+
+  input  logic        clear_acknowledge,
+  output logic        clear_request,
+  output logic [7:0]  clear_mask
 );
 
   typedef enum logic [3:0] {
@@ -34,6 +38,7 @@
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  BIST_CONTROL = 4'b0010;
   localparam logic [3:0]  STATUS = 4'b0011;
+  localparam logic [3:0]  FRAME_CLEAR = 4'b0100;
   localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_3001;
 
   tap_state_t  state;
@@ -42,9 +47,13 @@
   logic [3:0]  instruction_shift;
   logic [35:0] data_shift;
   logic        served;
+  logic        clear_pending;
 
   assign served = status[3];
 
+  // A clear is pending from its Update-DR until the acknowledgement has fallen again
+  assign clear_pending = clear_request | clear_acknowledge;
+
   // Follow TMS through the controller states
   always_comb begin
     case (state)
@@ -110,6 +119,7 @@
         IDCODE: data_shift <= {4'd0, IDCODE_VALUE};
         BIST_CONTROL: data_shift <= {34'd0, gap_stress, bist_request};
         STATUS: data_shift <= status;
+        FRAME_CLEAR: data_shift <= {27'd0, clear_pending, status[19:12]};
         default: data_shift <= 36'd0;
       endcase
     end else if (state == SHIFT_DR) begin
@@ -117,6 +127,7 @@
         IDCODE: data_shift[31:0] <= {tdi, data_shift[31:1]};
         BIST_CONTROL: data_shift[1:0] <= {tdi, data_shift[1]};
         STATUS: data_shift <= {tdi, data_shift[35:1]};
+        FRAME_CLEAR: data_shift[8:0] <= {tdi, data_shift[8:1]};
         default: data_shift[0] <= tdi;
       endcase
     end
@@ -136,6 +147,26 @@
     end
   end
 
+  // Raise the clear request on the falling edge in Update-DR, then withdraw it once acknowledged. A write
+  // while a clear is pending, or with no stream named, is ignored.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      clear_request <= 1'b0;
+    end else if (state == UPDATE_DR && instruction == FRAME_CLEAR && !clear_pending && |data_shift[7:0]) begin
+      clear_request <= 1'b1;
+    end else if (clear_acknowledge) begin
+      clear_request <= 1'b0;
+    end
+  end
+
+  // Hold the mask through trst_n. It loads only with pending at 0, so the clk side never samples it
+  // while it changes.
+  always_ff @(negedge tck) begin
+    if (state == UPDATE_DR && instruction == FRAME_CLEAR && !clear_pending && |data_shift[7:0]) begin
+      clear_mask <= data_shift[7:0];
+    end
+  end
+
   // Drive TDO from the falling edge
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
--- a/rtl/top/enc_top.sv
+++ b/rtl/top/enc_top.sv
@@ -150,6 +150,9 @@
   // The farthest partition is about 360 um from the BIST sequencer at the die centre
   localparam int LINK_STAGES = 2;
 
+  // Decoder 0 is about 850 um from the east edge, at most 250 um a stage
+  localparam int CLEAR_STAGES = 4;
+
   logic         rst_sync_n;
   logic [7:0]   stream_port_rst_n;
   logic [7:0]   channel_port_rst_n;
@@ -236,6 +239,13 @@
   logic [35:0]  status_east;
   logic [35:0]  status_tck;
 
+  logic         tck_clear_request;
+  logic [7:0]   tck_clear_mask;
+  logic         tck_clear_acknowledge;
+  logic         clear_acknowledge;
+  logic [7:0]   clear_east;
+  logic [7:0]   frame_clear;
+
   logic         rr_valid;
 
   // Synchronize rst_n for the reset pipeline
@@ -324,6 +334,7 @@
       .cfg_target   (cfg_target[k]),
       .cfg_address  (cfg_address[k]),
       .cfg_data     (cfg_data[k]),
+      .frame_clear  (frame_clear[k]),
       .frame_error  (frame_error[k])
     );
   end
@@ -445,16 +456,51 @@
   );
 
   enc_tap u_tap (
-    .tck          (tck),
-    .trst_n       (trst_n),
-    .tms          (tms),
-    .tdi          (tdi),
-    .tdo          (tdo),
-    .status       (status_tck),
-    .bist_request (tck_bist_request),
-    .gap_stress   (tck_gap_stress)
+    .tck               (tck),
+    .trst_n            (trst_n),
+    .tms               (tms),
+    .tdi               (tdi),
+    .tdo               (tdo),
+    .status            (status_tck),
+    .bist_request      (tck_bist_request),
+    .gap_stress        (tck_gap_stress),
+    .clear_acknowledge (tck_clear_acknowledge),
+    .clear_request     (tck_clear_request),
+    .clear_mask        (tck_clear_mask)
+  );
+
+  // Serve frame-error clears at the east edge
+  enc_frame_clear u_frame_clear (
+    .clk         (clk),
+    .rst_n       (rst_control_n),
+    .tck_request (tck_clear_request),
+    .tck_mask    (tck_clear_mask),
+    .acknowledge (clear_acknowledge),
+    .clear       (clear_east)
+  );
+
+  enc_sync #(
+    .WIDTH(1)
+  ) u_clear_acknowledge_sync (
+    .clk   (tck),
+    .rst_n (trst_n),
+    .d     (clear_acknowledge),
+    .q     (tck_clear_acknowledge)
   );
 
+  // Carry each stream's clear along the spine, through the same number of stages to every decoder. The
+  // stages have no reset. The clear register ahead of them is held at 0 in reset, so they empty within
+  // four cycles, far inside the shortest rst_n, and a long reset net along the spine is avoided.
+  for (genvar k = 0; k < 8; k++) begin : g_clear
+    logic [CLEAR_STAGES-1:0] stage;
+
+    always_ff @(posedge clk) begin
+      stage <= {stage[CLEAR_STAGES-2:0], clear_east[k]};
+    end
+
+    assign frame_clear[k] = stage[CLEAR_STAGES-1];
+  end
+
   // Pass the read-return bus through
   enc_read_return u_read_return (
     .clk       (clk),
