// Encoder top level

module enc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in0_valid,
  output logic         in0_ready,
  input  logic [63:0]  in0_data,
  input  logic         in0_last,

  input  logic         in1_valid,
  output logic         in1_ready,
  input  logic [63:0]  in1_data,
  input  logic         in1_last,

  input  logic         in2_valid,
  output logic         in2_ready,
  input  logic [63:0]  in2_data,
  input  logic         in2_last,

  input  logic         in3_valid,
  output logic         in3_ready,
  input  logic [63:0]  in3_data,
  input  logic         in3_last,

  input  logic         in4_valid,
  output logic         in4_ready,
  input  logic [63:0]  in4_data,
  input  logic         in4_last,

  input  logic         in5_valid,
  output logic         in5_ready,
  input  logic [63:0]  in5_data,
  input  logic         in5_last,

  input  logic         in6_valid,
  output logic         in6_ready,
  input  logic [63:0]  in6_data,
  input  logic         in6_last,

  input  logic         in7_valid,
  output logic         in7_ready,
  input  logic [63:0]  in7_data,
  input  logic         in7_last,

  output logic         ch0_valid,
  input  logic         ch0_ready,
  output logic [63:0]  ch0_data,
  output logic         ch0_last,

  output logic         ch1_valid,
  input  logic         ch1_ready,
  output logic [63:0]  ch1_data,
  output logic         ch1_last,

  output logic         ch2_valid,
  input  logic         ch2_ready,
  output logic [63:0]  ch2_data,
  output logic         ch2_last,

  output logic         ch3_valid,
  input  logic         ch3_ready,
  output logic [63:0]  ch3_data,
  output logic         ch3_last,

  output logic         ch4_valid,
  input  logic         ch4_ready,
  output logic [63:0]  ch4_data,
  output logic         ch4_last,

  output logic         ch5_valid,
  input  logic         ch5_ready,
  output logic [63:0]  ch5_data,
  output logic         ch5_last,

  output logic         ch6_valid,
  input  logic         ch6_ready,
  output logic [63:0]  ch6_data,
  output logic         ch6_last,

  output logic         ch7_valid,
  input  logic         ch7_ready,
  output logic [63:0]  ch7_data,
  output logic         ch7_last,

  output logic         ch8_valid,
  input  logic         ch8_ready,
  output logic [63:0]  ch8_data,
  output logic         ch8_last,

  output logic         ch9_valid,
  input  logic         ch9_ready,
  output logic [63:0]  ch9_data,
  output logic         ch9_last,

  output logic         ch10_valid,
  input  logic         ch10_ready,
  output logic [63:0]  ch10_data,
  output logic         ch10_last,

  output logic         ch11_valid,
  input  logic         ch11_ready,
  output logic [63:0]  ch11_data,
  output logic         ch11_last,

  output logic         ch12_valid,
  input  logic         ch12_ready,
  output logic [63:0]  ch12_data,
  output logic         ch12_last,

  output logic         ch13_valid,
  input  logic         ch13_ready,
  output logic [63:0]  ch13_data,
  output logic         ch13_last,

  output logic         ch14_valid,
  input  logic         ch14_ready,
  output logic [63:0]  ch14_data,
  output logic         ch14_last,

  output logic         ch15_valid,
  input  logic         ch15_ready,
  output logic [63:0]  ch15_data,
  output logic         ch15_last,

  input  logic         rr_in_valid,
  input  logic [319:0] rr_in_data,
  output logic         rr_out_valid,
  output logic [319:0] rr_out_data,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Partition columns 0 to 3 lie about 120, 350, 570 and 800 um from the west edge. A stream stage spans at
  // most 250 um, counting the west slice and the decoder input register beside the partition.
  localparam int SPINE_STAGES [4] = '{0, 1, 2, 3};

  // The farthest partition is about 360 um from the BIST sequencer at the die centre
  localparam int LINK_STAGES = 2;

  // Decoder 0 is about 850 um from the east edge, at most 250 um a stage
  localparam int CLEAR_STAGES = 4;

  logic         rst_sync_n;
  logic [7:0]   stream_port_rst_n;
  logic [7:0]   channel_port_rst_n;
  logic         rr_port_rst_n;
  logic         rst_root_n;
  logic [1:0]   rst_half_n;
  logic [7:0]   rst_region_n;
  logic [7:0]   rst_part_n;
  logic         rst_control_n;

  // Stream k feeds partition k, partition p drives channels 2p and 2p+1
  logic [7:0]   stream_valid;
  logic [7:0]   stream_ready;
  logic [63:0]  stream_data [8];
  logic [7:0]   stream_last;

  logic [7:0]   spine_valid;
  logic [7:0]   spine_ready;
  logic [63:0]  spine_data [8];
  logic [7:0]   spine_last;

  logic [7:0]   in_valid;
  logic [7:0]   in_ready;
  logic [63:0]  in_data [8];
  logic [7:0]   in_channel;
  logic [7:0]   in_last;
  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_ready;
  logic [1:0]   cfg_target [8];
  logic [9:0]   cfg_address [8];
  logic [63:0]  cfg_data [8];
  logic [7:0]   frame_error;

  logic [7:0]   out_valid;
  logic [7:0]   out_ready;
  logic [63:0]  out_data [8];
  logic [7:0]   out_channel;
  logic [7:0]   out_last;

  logic [15:0]  channel_valid;
  logic [15:0]  channel_ready;
  logic [63:0]  channel_data [16];
  logic [15:0]  channel_last;

  logic [7:0]   part_bist_request;
  logic [7:0]   part_bist_granted;
  logic [7:0]   part_command_valid;
  logic [7:0]   part_command_write;
  logic [7:0]   part_command_address [8];
  logic [7:0]   part_command_data;
  logic [7:0]   part_command_last;
  logic [7:0]   part_bist_done;
  logic [7:0]   part_bist_fail;
  logic [7:0]   part_gap_stress;
  logic [7:0]   part_config_valid;
  logic [7:0]   part_discard;
  logic [7:0]   scan_chain [8];

  logic [7:0]   spine_bist_granted;
  logic [7:0]   spine_bist_done;
  logic [7:0]   spine_bist_fail;
  logic [7:0]   spine_frame_error;
  logic [7:0]   spine_discard;
  logic [7:0]   spine_config_valid;

  logic         bist_request;
  logic         command_valid;
  logic         command_write;
  logic [7:0]   command_address;
  logic         command_data;
  logic         command_last;
  logic         bist_running;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_served;

  logic         tck_bist_request;
  logic         tck_gap_stress;
  logic [1:0]   control_sync;
  logic [1:0]   control_middle;
  logic [1:0]   control_centre;
  logic [35:0]  status_centre;
  logic [35:0]  status_middle;
  logic [35:0]  status_east;
  logic [35:0]  status_tck;

  logic         tck_clear_request;
  logic [7:0]   tck_clear_mask;
  logic         tck_clear_acknowledge;
  logic         clear_acknowledge;
  logic [7:0]   clear_east;
  logic [7:0]   frame_clear;

  logic         rr_valid;

  // Synchronize rst_n for the reset pipeline
  enc_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .synced_rst_n (rst_sync_n)
  );

  // Close the handshake ports at once on rst_n. Each port group has its own synchronizer beside it,
  // because one net from the die centre cannot reach every edge port inside the port budget.
  for (genvar k = 0; k < 8; k++) begin : g_stream_port_reset
    enc_reset_sync u_reset_sync (
      .clk          (clk),
      .rst_n        (rst_n),
      .synced_rst_n (stream_port_rst_n[k])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : g_channel_port_reset
    enc_reset_sync u_reset_sync (
      .clk          (clk),
      .rst_n        (rst_n),
      .synced_rst_n (channel_port_rst_n[p])
    );
  end

  enc_reset_sync u_rr_port_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .synced_rst_n (rr_port_rst_n)
  );

  // Distribute reset from the die centre to each partition region. Every unit, partitions included,
  // adds one local register, so all of them leave reset in the same cycle.
  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
    rst_half_n <= {2{rst_root_n}};
    rst_region_n <= {{2{rst_half_n[1]}}, {2{rst_half_n[0]}}, {2{rst_half_n[1]}}, {2{rst_half_n[0]}}};
    rst_control_n <= rst_half_n[1];
    rst_part_n <= rst_region_n;
  end

  // Retime each stream along the spine and decode its frames
  for (genvar k = 0; k < 8; k++) begin : g_stream
    localparam int COLUMN = k % 4;
    localparam int ROW_BASE = k - COLUMN;
    localparam int STAGES = SPINE_STAGES[COLUMN];

    logic [STAGES:0] stage_rst_n;

    // Reset each stage from the region it lies in
    for (genvar i = 0; i <= STAGES; i++) begin : g_stage_reset
      assign stage_rst_n[i] = rst_region_n[ROW_BASE + (i * COLUMN) / (STAGES + 1)];
    end

    enc_ingest #(
      .SPINE_STAGES(STAGES)
    ) u_ingest (
      .clk         (clk),
      .stage_rst_n (stage_rst_n),
      .in_valid    (stream_valid[k]),
      .in_ready    (stream_ready[k]),
      .in_data     (stream_data[k]),
      .in_last     (stream_last[k]),
      .out_valid   (spine_valid[k]),
      .out_ready   (spine_ready[k]),
      .out_data    (spine_data[k]),
      .out_last    (spine_last[k])
    );

    enc_frame_decoder u_decoder (
      .clk          (clk),
      .rst_n        (rst_region_n[k]),
      .stream_valid (spine_valid[k]),
      .stream_ready (spine_ready[k]),
      .stream_data  (spine_data[k]),
      .stream_last  (spine_last[k]),
      .in_valid     (in_valid[k]),
      .in_ready     (in_ready[k]),
      .in_data      (in_data[k]),
      .in_channel   (in_channel[k]),
      .in_last      (in_last[k]),
      .cfg_valid    (cfg_valid[k]),
      .cfg_ready    (cfg_ready[k]),
      .cfg_target   (cfg_target[k]),
      .cfg_address  (cfg_address[k]),
      .cfg_data     (cfg_data[k]),
      .frame_clear  (frame_clear[k]),
      .frame_error  (frame_error[k])
    );
  end

  // Steer each partition output to its two channels
  for (genvar p = 0; p < 8; p++) begin : g_output
    enc_output_steering u_steering (
      .clk         (clk),
      .rst_n       (rst_region_n[p]),
      .check_rst_n (rst_n),
      .out_valid   (out_valid[p]),
      .out_ready   (out_ready[p]),
      .out_data    (out_data[p]),
      .out_channel (out_channel[p]),
      .out_last    (out_last[p]),
      .even_valid  (channel_valid[2*p]),
      .even_ready  (channel_ready[2*p]),
      .even_data   (channel_data[2*p]),
      .even_last   (channel_last[2*p]),
      .odd_valid   (channel_valid[2*p+1]),
      .odd_ready   (channel_ready[2*p+1]),
      .odd_data    (channel_data[2*p+1]),
      .odd_last    (channel_last[2*p+1])
    );
  end

  // Carry BIST commands out and status back
  for (genvar p = 0; p < 8; p++) begin : g_link
    enc_partition_link #(
      .STAGES(LINK_STAGES)
    ) u_link (
      .clk                  (clk),
      .rst_n                (rst_region_n[p]),
      .bist_request         (bist_request),
      .command_valid        (command_valid),
      .command_write        (command_write),
      .command_address      (command_address),
      .command_data         (command_data),
      .command_last         (command_last),
      .gap_stress           (control_centre[1]),
      .bist_granted         (part_bist_granted[p]),
      .bist_done            (part_bist_done[p]),
      .bist_fail            (part_bist_fail[p]),
      .frame_error          (frame_error[p]),
      .discard              (part_discard[p]),
      .config_valid         (part_config_valid[p]),
      .part_bist_request    (part_bist_request[p]),
      .part_command_valid   (part_command_valid[p]),
      .part_command_write   (part_command_write[p]),
      .part_command_address (part_command_address[p]),
      .part_command_data    (part_command_data[p]),
      .part_command_last    (part_command_last[p]),
      .part_gap_stress      (part_gap_stress[p]),
      .spine_bist_granted   (spine_bist_granted[p]),
      .spine_bist_done      (spine_bist_done[p]),
      .spine_bist_fail      (spine_bist_fail[p]),
      .spine_frame_error    (spine_frame_error[p]),
      .spine_discard        (spine_discard[p]),
      .spine_config_valid   (spine_config_valid[p])
    );
  end

  // Run the March from the die centre
  enc_bist_sequencer u_bist_sequencer (
    .clk             (clk),
    .rst_n           (rst_control_n),
    .start_request   (control_centre[0]),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .served          (bist_served),
    .bist_request    (bist_request),
    .bist_granted    (spine_bist_granted),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_last    (command_last),
    .bist_done       (spine_bist_done),
    .bist_fail       (spine_bist_fail)
  );

  // Bring the TAP controls into clk at the east edge
  enc_sync #(
    .WIDTH(2)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({tck_gap_stress, tck_bist_request}),
    .q     (control_sync)
  );

  // Carry the controls to the centre without reset, so that the sequencer sees the true level in reset
  always_ff @(posedge clk) begin
    control_middle <= control_sync;
    control_centre <= control_middle;
  end

  // Return the status to the east edge
  assign status_centre = {spine_config_valid, spine_discard, spine_frame_error, spine_bist_fail, bist_served, bist_fail, bist_done, bist_running};

  always_ff @(posedge clk) begin
    if (!rst_control_n) begin
      status_middle <= 36'd0;
      status_east <= 36'd0;
    end else begin
      status_middle <= status_centre;
      status_east <= status_middle;
    end
  end

  enc_sync #(
    .WIDTH(36)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_east),
    .q     (status_tck)
  );

  enc_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .status            (status_tck),
    .bist_request      (tck_bist_request),
    .gap_stress        (tck_gap_stress),
    .clear_acknowledge (tck_clear_acknowledge),
    .clear_request     (tck_clear_request),
    .clear_mask        (tck_clear_mask)
  );

  // Serve frame-error clears at the east edge
  enc_frame_clear u_frame_clear (
    .clk         (clk),
    .rst_n       (rst_control_n),
    .tck_request (tck_clear_request),
    .tck_mask    (tck_clear_mask),
    .acknowledge (clear_acknowledge),
    .clear       (clear_east)
  );

  enc_sync #(
    .WIDTH(1)
  ) u_clear_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (clear_acknowledge),
    .q     (tck_clear_acknowledge)
  );

  // Carry each stream's clear along the spine, through the same number of stages to every decoder. The
  // stages have no reset. The clear register ahead of them is held at 0 in reset, so they empty within
  // four cycles, far inside the shortest rst_n, and a long reset net along the spine is avoided.
  for (genvar k = 0; k < 8; k++) begin : g_clear
    logic [CLEAR_STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      stage <= {stage[CLEAR_STAGES-2:0], clear_east[k]};
    end

    assign frame_clear[k] = stage[CLEAR_STAGES-1];
  end

  // Pass the read-return bus through
  enc_read_return u_read_return (
    .clk       (clk),
    .in_valid  (rr_in_valid),
    .in_data   (rr_in_data),
    .out_valid (rr_valid),
    .out_data  (rr_out_data)
  );

  assign rr_out_valid = rr_valid & rr_port_rst_n;

  // Thread chains 0 to 7 from the east scan ports west through u_part3 to
  // u_part0, across the spine, and east through u_part4 to u_part7, so that
  // every hop joins neighbours. Chains 8 to 15 hold the top's own flops and
  // are stitched in the flow.
  assign scan_out[7:0] = scan_chain[7];
  assign scan_out[15:8] = 8'd0;

  // Collect the ingest ports
  assign stream_valid[0] = in0_valid;
  assign stream_data[0] = in0_data;
  assign stream_last[0] = in0_last;
  assign in0_ready = stream_ready[0] & stream_port_rst_n[0];

  assign stream_valid[1] = in1_valid;
  assign stream_data[1] = in1_data;
  assign stream_last[1] = in1_last;
  assign in1_ready = stream_ready[1] & stream_port_rst_n[1];

  assign stream_valid[2] = in2_valid;
  assign stream_data[2] = in2_data;
  assign stream_last[2] = in2_last;
  assign in2_ready = stream_ready[2] & stream_port_rst_n[2];

  assign stream_valid[3] = in3_valid;
  assign stream_data[3] = in3_data;
  assign stream_last[3] = in3_last;
  assign in3_ready = stream_ready[3] & stream_port_rst_n[3];

  assign stream_valid[4] = in4_valid;
  assign stream_data[4] = in4_data;
  assign stream_last[4] = in4_last;
  assign in4_ready = stream_ready[4] & stream_port_rst_n[4];

  assign stream_valid[5] = in5_valid;
  assign stream_data[5] = in5_data;
  assign stream_last[5] = in5_last;
  assign in5_ready = stream_ready[5] & stream_port_rst_n[5];

  assign stream_valid[6] = in6_valid;
  assign stream_data[6] = in6_data;
  assign stream_last[6] = in6_last;
  assign in6_ready = stream_ready[6] & stream_port_rst_n[6];

  assign stream_valid[7] = in7_valid;
  assign stream_data[7] = in7_data;
  assign stream_last[7] = in7_last;
  assign in7_ready = stream_ready[7] & stream_port_rst_n[7];

  // Collect the channel ports
  assign ch0_valid = channel_valid[0] & channel_port_rst_n[0];
  assign ch0_data = channel_data[0];
  assign ch0_last = channel_last[0];
  assign channel_ready[0] = ch0_ready;

  assign ch1_valid = channel_valid[1] & channel_port_rst_n[0];
  assign ch1_data = channel_data[1];
  assign ch1_last = channel_last[1];
  assign channel_ready[1] = ch1_ready;

  assign ch2_valid = channel_valid[2] & channel_port_rst_n[1];
  assign ch2_data = channel_data[2];
  assign ch2_last = channel_last[2];
  assign channel_ready[2] = ch2_ready;

  assign ch3_valid = channel_valid[3] & channel_port_rst_n[1];
  assign ch3_data = channel_data[3];
  assign ch3_last = channel_last[3];
  assign channel_ready[3] = ch3_ready;

  assign ch4_valid = channel_valid[4] & channel_port_rst_n[2];
  assign ch4_data = channel_data[4];
  assign ch4_last = channel_last[4];
  assign channel_ready[4] = ch4_ready;

  assign ch5_valid = channel_valid[5] & channel_port_rst_n[2];
  assign ch5_data = channel_data[5];
  assign ch5_last = channel_last[5];
  assign channel_ready[5] = ch5_ready;

  assign ch6_valid = channel_valid[6] & channel_port_rst_n[3];
  assign ch6_data = channel_data[6];
  assign ch6_last = channel_last[6];
  assign channel_ready[6] = ch6_ready;

  assign ch7_valid = channel_valid[7] & channel_port_rst_n[3];
  assign ch7_data = channel_data[7];
  assign ch7_last = channel_last[7];
  assign channel_ready[7] = ch7_ready;

  assign ch8_valid = channel_valid[8] & channel_port_rst_n[4];
  assign ch8_data = channel_data[8];
  assign ch8_last = channel_last[8];
  assign channel_ready[8] = ch8_ready;

  assign ch9_valid = channel_valid[9] & channel_port_rst_n[4];
  assign ch9_data = channel_data[9];
  assign ch9_last = channel_last[9];
  assign channel_ready[9] = ch9_ready;

  assign ch10_valid = channel_valid[10] & channel_port_rst_n[5];
  assign ch10_data = channel_data[10];
  assign ch10_last = channel_last[10];
  assign channel_ready[10] = ch10_ready;

  assign ch11_valid = channel_valid[11] & channel_port_rst_n[5];
  assign ch11_data = channel_data[11];
  assign ch11_last = channel_last[11];
  assign channel_ready[11] = ch11_ready;

  assign ch12_valid = channel_valid[12] & channel_port_rst_n[6];
  assign ch12_data = channel_data[12];
  assign ch12_last = channel_last[12];
  assign channel_ready[12] = ch12_ready;

  assign ch13_valid = channel_valid[13] & channel_port_rst_n[6];
  assign ch13_data = channel_data[13];
  assign ch13_last = channel_last[13];
  assign channel_ready[13] = ch13_ready;

  assign ch14_valid = channel_valid[14] & channel_port_rst_n[7];
  assign ch14_data = channel_data[14];
  assign ch14_last = channel_last[14];
  assign channel_ready[14] = ch14_ready;

  assign ch15_valid = channel_valid[15] & channel_port_rst_n[7];
  assign ch15_data = channel_data[15];
  assign ch15_last = channel_last[15];
  assign channel_ready[15] = ch15_ready;

  enc_part u_part0 (
    .clk                  (clk),
    .rst_n                (rst_part_n[0]),
    .in_valid             (in_valid[0]),
    .in_ready             (in_ready[0]),
    .in_data              (in_data[0]),
    .in_channel           (in_channel[0]),
    .in_last              (in_last[0]),
    .cfg_valid            (cfg_valid[0]),
    .cfg_ready            (cfg_ready[0]),
    .cfg_target           (cfg_target[0]),
    .cfg_address          (cfg_address[0]),
    .cfg_data             (cfg_data[0]),
    .out_valid            (out_valid[0]),
    .out_ready            (out_ready[0]),
    .out_data             (out_data[0]),
    .out_channel          (out_channel[0]),
    .out_last             (out_last[0]),
    .bist_request         (part_bist_request[0]),
    .bist_granted         (part_bist_granted[0]),
    .bist_command_valid   (part_command_valid[0]),
    .bist_command_write   (part_command_write[0]),
    .bist_command_address (part_command_address[0]),
    .bist_command_data    (part_command_data[0]),
    .bist_command_last    (part_command_last[0]),
    .bist_done            (part_bist_done[0]),
    .bist_fail            (part_bist_fail[0]),
    .gap_stress           (part_gap_stress[0]),
    .status_config_valid  (part_config_valid[0]),
    .status_discard       (part_discard[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[1]),
    .scan_out             (scan_chain[0])
  );

  enc_part u_part1 (
    .clk                  (clk),
    .rst_n                (rst_part_n[1]),
    .in_valid             (in_valid[1]),
    .in_ready             (in_ready[1]),
    .in_data              (in_data[1]),
    .in_channel           (in_channel[1]),
    .in_last              (in_last[1]),
    .cfg_valid            (cfg_valid[1]),
    .cfg_ready            (cfg_ready[1]),
    .cfg_target           (cfg_target[1]),
    .cfg_address          (cfg_address[1]),
    .cfg_data             (cfg_data[1]),
    .out_valid            (out_valid[1]),
    .out_ready            (out_ready[1]),
    .out_data             (out_data[1]),
    .out_channel          (out_channel[1]),
    .out_last             (out_last[1]),
    .bist_request         (part_bist_request[1]),
    .bist_granted         (part_bist_granted[1]),
    .bist_command_valid   (part_command_valid[1]),
    .bist_command_write   (part_command_write[1]),
    .bist_command_address (part_command_address[1]),
    .bist_command_data    (part_command_data[1]),
    .bist_command_last    (part_command_last[1]),
    .bist_done            (part_bist_done[1]),
    .bist_fail            (part_bist_fail[1]),
    .gap_stress           (part_gap_stress[1]),
    .status_config_valid  (part_config_valid[1]),
    .status_discard       (part_discard[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[2]),
    .scan_out             (scan_chain[1])
  );

  enc_part u_part2 (
    .clk                  (clk),
    .rst_n                (rst_part_n[2]),
    .in_valid             (in_valid[2]),
    .in_ready             (in_ready[2]),
    .in_data              (in_data[2]),
    .in_channel           (in_channel[2]),
    .in_last              (in_last[2]),
    .cfg_valid            (cfg_valid[2]),
    .cfg_ready            (cfg_ready[2]),
    .cfg_target           (cfg_target[2]),
    .cfg_address          (cfg_address[2]),
    .cfg_data             (cfg_data[2]),
    .out_valid            (out_valid[2]),
    .out_ready            (out_ready[2]),
    .out_data             (out_data[2]),
    .out_channel          (out_channel[2]),
    .out_last             (out_last[2]),
    .bist_request         (part_bist_request[2]),
    .bist_granted         (part_bist_granted[2]),
    .bist_command_valid   (part_command_valid[2]),
    .bist_command_write   (part_command_write[2]),
    .bist_command_address (part_command_address[2]),
    .bist_command_data    (part_command_data[2]),
    .bist_command_last    (part_command_last[2]),
    .bist_done            (part_bist_done[2]),
    .bist_fail            (part_bist_fail[2]),
    .gap_stress           (part_gap_stress[2]),
    .status_config_valid  (part_config_valid[2]),
    .status_discard       (part_discard[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[3]),
    .scan_out             (scan_chain[2])
  );

  enc_part u_part3 (
    .clk                  (clk),
    .rst_n                (rst_part_n[3]),
    .in_valid             (in_valid[3]),
    .in_ready             (in_ready[3]),
    .in_data              (in_data[3]),
    .in_channel           (in_channel[3]),
    .in_last              (in_last[3]),
    .cfg_valid            (cfg_valid[3]),
    .cfg_ready            (cfg_ready[3]),
    .cfg_target           (cfg_target[3]),
    .cfg_address          (cfg_address[3]),
    .cfg_data             (cfg_data[3]),
    .out_valid            (out_valid[3]),
    .out_ready            (out_ready[3]),
    .out_data             (out_data[3]),
    .out_channel          (out_channel[3]),
    .out_last             (out_last[3]),
    .bist_request         (part_bist_request[3]),
    .bist_granted         (part_bist_granted[3]),
    .bist_command_valid   (part_command_valid[3]),
    .bist_command_write   (part_command_write[3]),
    .bist_command_address (part_command_address[3]),
    .bist_command_data    (part_command_data[3]),
    .bist_command_last    (part_command_last[3]),
    .bist_done            (part_bist_done[3]),
    .bist_fail            (part_bist_fail[3]),
    .gap_stress           (part_gap_stress[3]),
    .status_config_valid  (part_config_valid[3]),
    .status_discard       (part_discard[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_chain[3])
  );

  enc_part u_part4 (
    .clk                  (clk),
    .rst_n                (rst_part_n[4]),
    .in_valid             (in_valid[4]),
    .in_ready             (in_ready[4]),
    .in_data              (in_data[4]),
    .in_channel           (in_channel[4]),
    .in_last              (in_last[4]),
    .cfg_valid            (cfg_valid[4]),
    .cfg_ready            (cfg_ready[4]),
    .cfg_target           (cfg_target[4]),
    .cfg_address          (cfg_address[4]),
    .cfg_data             (cfg_data[4]),
    .out_valid            (out_valid[4]),
    .out_ready            (out_ready[4]),
    .out_data             (out_data[4]),
    .out_channel          (out_channel[4]),
    .out_last             (out_last[4]),
    .bist_request         (part_bist_request[4]),
    .bist_granted         (part_bist_granted[4]),
    .bist_command_valid   (part_command_valid[4]),
    .bist_command_write   (part_command_write[4]),
    .bist_command_address (part_command_address[4]),
    .bist_command_data    (part_command_data[4]),
    .bist_command_last    (part_command_last[4]),
    .bist_done            (part_bist_done[4]),
    .bist_fail            (part_bist_fail[4]),
    .gap_stress           (part_gap_stress[4]),
    .status_config_valid  (part_config_valid[4]),
    .status_discard       (part_discard[4]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[0]),
    .scan_out             (scan_chain[4])
  );

  enc_part u_part5 (
    .clk                  (clk),
    .rst_n                (rst_part_n[5]),
    .in_valid             (in_valid[5]),
    .in_ready             (in_ready[5]),
    .in_data              (in_data[5]),
    .in_channel           (in_channel[5]),
    .in_last              (in_last[5]),
    .cfg_valid            (cfg_valid[5]),
    .cfg_ready            (cfg_ready[5]),
    .cfg_target           (cfg_target[5]),
    .cfg_address          (cfg_address[5]),
    .cfg_data             (cfg_data[5]),
    .out_valid            (out_valid[5]),
    .out_ready            (out_ready[5]),
    .out_data             (out_data[5]),
    .out_channel          (out_channel[5]),
    .out_last             (out_last[5]),
    .bist_request         (part_bist_request[5]),
    .bist_granted         (part_bist_granted[5]),
    .bist_command_valid   (part_command_valid[5]),
    .bist_command_write   (part_command_write[5]),
    .bist_command_address (part_command_address[5]),
    .bist_command_data    (part_command_data[5]),
    .bist_command_last    (part_command_last[5]),
    .bist_done            (part_bist_done[5]),
    .bist_fail            (part_bist_fail[5]),
    .gap_stress           (part_gap_stress[5]),
    .status_config_valid  (part_config_valid[5]),
    .status_discard       (part_discard[5]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[4]),
    .scan_out             (scan_chain[5])
  );

  enc_part u_part6 (
    .clk                  (clk),
    .rst_n                (rst_part_n[6]),
    .in_valid             (in_valid[6]),
    .in_ready             (in_ready[6]),
    .in_data              (in_data[6]),
    .in_channel           (in_channel[6]),
    .in_last              (in_last[6]),
    .cfg_valid            (cfg_valid[6]),
    .cfg_ready            (cfg_ready[6]),
    .cfg_target           (cfg_target[6]),
    .cfg_address          (cfg_address[6]),
    .cfg_data             (cfg_data[6]),
    .out_valid            (out_valid[6]),
    .out_ready            (out_ready[6]),
    .out_data             (out_data[6]),
    .out_channel          (out_channel[6]),
    .out_last             (out_last[6]),
    .bist_request         (part_bist_request[6]),
    .bist_granted         (part_bist_granted[6]),
    .bist_command_valid   (part_command_valid[6]),
    .bist_command_write   (part_command_write[6]),
    .bist_command_address (part_command_address[6]),
    .bist_command_data    (part_command_data[6]),
    .bist_command_last    (part_command_last[6]),
    .bist_done            (part_bist_done[6]),
    .bist_fail            (part_bist_fail[6]),
    .gap_stress           (part_gap_stress[6]),
    .status_config_valid  (part_config_valid[6]),
    .status_discard       (part_discard[6]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[5]),
    .scan_out             (scan_chain[6])
  );

  enc_part u_part7 (
    .clk                  (clk),
    .rst_n                (rst_part_n[7]),
    .in_valid             (in_valid[7]),
    .in_ready             (in_ready[7]),
    .in_data              (in_data[7]),
    .in_channel           (in_channel[7]),
    .in_last              (in_last[7]),
    .cfg_valid            (cfg_valid[7]),
    .cfg_ready            (cfg_ready[7]),
    .cfg_target           (cfg_target[7]),
    .cfg_address          (cfg_address[7]),
    .cfg_data             (cfg_data[7]),
    .out_valid            (out_valid[7]),
    .out_ready            (out_ready[7]),
    .out_data             (out_data[7]),
    .out_channel          (out_channel[7]),
    .out_last             (out_last[7]),
    .bist_request         (part_bist_request[7]),
    .bist_granted         (part_bist_granted[7]),
    .bist_command_valid   (part_command_valid[7]),
    .bist_command_write   (part_command_write[7]),
    .bist_command_address (part_command_address[7]),
    .bist_command_data    (part_command_data[7]),
    .bist_command_last    (part_command_last[7]),
    .bist_done            (part_bist_done[7]),
    .bist_fail            (part_bist_fail[7]),
    .gap_stress           (part_gap_stress[7]),
    .status_config_valid  (part_config_valid[7]),
    .status_discard       (part_discard[7]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_chain[6]),
    .scan_out             (scan_chain[7])
  );

endmodule
