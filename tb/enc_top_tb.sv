// Karaka-ENC top-level testbench

`timescale 1ns/1ps

module enc_top_tb;

  `include "vectors.svh"

  localparam int STREAMS = 8;
  localparam int CHANNELS = 16;
  localparam int PARTITIONS = 8;
  localparam int PAYLOAD_BEATS = 256;
  localparam int CODEWORD_BEATS = 288;
  localparam int POOL_SIZE = 1024;
  localparam int H_LIMIT = 1024;
  localparam int ERROR_LIMIT = 30;

  // Reset figures from the Karaka-ENC interface, section Resets
  localparam int RST_MIN_CYCLES = 16;
  localparam int TRST_MIN_TCK = 2;
  localparam int RESET_SYNC_EDGES = 2;
  localparam int RESET_ACCEPT_EDGES = 16;

  // Fixed top pipeline around partition p in column p mod 4, from the
  // Karaka-ENC specification, section Ingest: p mod 4 + 3 stages from
  // in<k>_ to in_ and one from out_ to the channel port
  localparam int TOP_PIPELINE_BASE = 4;

  localparam real TCK_HALF_NS = 20.0;
  localparam int MARCH_CYCLES = 2600;

  localparam logic [15:0] MARKER = 16'hC5A3;
  localparam logic [3:0] KIND_CODEWORD = 4'h1;
  localparam logic [3:0] KIND_CONFIG = 4'h2;
  localparam logic [1:0] TARGET_COLUMN = 2'd0;
  localparam logic [1:0] TARGET_GAP = 2'd1;
  localparam logic [1:0] TARGET_SHIFT = 2'd2;
  localparam logic [1:0] TARGET_COMMIT = 2'd3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [3:0] IR_FRAME_CLEAR = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_3001;

  localparam int CODE_A = 0;
  localparam int CODE_B = 1;

  localparam int SOURCE_A_CONFIG = 0;
  localparam int SOURCE_B_CONFIG = 1;
  localparam int SOURCE_A_CW = 2;
  localparam int SOURCE_B_CW = 3;
  localparam int SOURCE_A_VIRUS = 4;
  localparam int SOURCE_A_SHORT = 5;
  localparam int SOURCE_A_COLUMN0_BAD = 6;
  localparam int SOURCE_A_COLUMN0 = 7;

  localparam int RESET_RST = 0;
  localparam int RESET_TRST = 1;
  localparam int RESET_BOTH = 2;

  // FRAME_CLEAR from release 1.1: the register width, the Update-DR step of
  // a scan started from Run-Test/Idle, and eighths of the clk period for
  // the phase sweep
  localparam int CLEAR_WIDTH = 9;
  localparam int CLEAR_UPDATE_STEP = 13;
  localparam int PHASE_BINS = 8;
  localparam int PENDING_READS = 8;
  localparam int ERROR_SETTLE_CYCLES = 60;

  // Ports
  logic clk;
  logic rst_n;
  logic [STREAMS-1:0] in_valid;
  logic [STREAMS-1:0] in_ready;
  logic [STREAMS-1:0] in_last;
  logic [63:0] in_data [STREAMS];
  logic [CHANNELS-1:0] ch_valid;
  logic [CHANNELS-1:0] ch_ready;
  logic [CHANNELS-1:0] ch_last;
  logic [63:0] ch_data [CHANNELS];
  logic rr_in_valid;
  logic [319:0] rr_in_data;
  logic rr_out_valid;
  logic [319:0] rr_out_data;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // Vector files
  logic [63:0] code_a_config [CODE_A_CONFIG_WORDS];
  logic [63:0] code_b_config [CODE_B_CONFIG_WORDS];
  logic [63:0] code_a_h [CODE_A_H_WORDS];
  logic [63:0] code_b_h [CODE_B_H_WORDS];
  logic [63:0] code_a_cw [CODE_A_CW_WORDS];
  logic [63:0] code_b_cw [CODE_B_CW_WORDS];
  logic [63:0] code_a_virus [CODE_A_VIRUS_WORDS];
  logic [63:0] code_a_short [CODE_A_SHORT_WORDS];
  logic [63:0] code_a_column0_bad [CODE_A_COLUMN0_BAD_WORDS];
  logic [63:0] code_a_column0 [CODE_A_COLUMN0_WORDS];

  // Parity-check matrices, one entry a circulant
  int h_row [2][H_LIMIT];
  int h_column [2][H_LIMIT];
  int h_shift [2][H_LIMIT];
  int h_count [2];

  // Stream beats waiting to be sent
  typedef struct packed {
    logic        header;
    logic        first_payload;
    logic        last_payload;
    logic        counted;
    logic [15:0] ticket;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t stream_queue [STREAMS][$];
  bit drop_presented [STREAMS];
  int input_stall_percent [STREAMS];
  int output_stall_percent [CHANNELS];
  int accepted_beats [STREAMS];
  int hold_after_beats [CHANNELS];
  bit channel_held [CHANNELS];
  int channel_beats [CHANNELS];
  int channel_codewords [CHANNELS];

  // Expected codewords, by ticket
  logic [63:0] expected_beats [POOL_SIZE][CODEWORD_BEATS];
  int expected_code [POOL_SIZE];
  bit expected_parity_known [POOL_SIZE];
  bit expected_optional [POOL_SIZE];
  bit expected_started [POOL_SIZE];
  bit expected_accepted [POOL_SIZE];
  int expected_pad [POOL_SIZE];
  longint expected_last_cycle [POOL_SIZE];
  longint expected_last_stalls [POOL_SIZE];
  int expected_queue [CHANNELS][$];
  int next_ticket;

  // Host view of each partition's tables
  bit tables_valid [STREAMS];
  int tables_code [STREAMS];

  // Output monitor
  logic [63:0] received_beats [CHANNELS][CODEWORD_BEATS];
  int received_count [CHANNELS];
  bit parity_seen [CHANNELS];
  longint parity_cycle [CHANNELS];
  longint parity_stalls [CHANNELS];
  longint stall_cycles [PARTITIONS];
  longint partition_starts [PARTITIONS][$];
  longint last_output_cycle;
  int codewords_checked;
  int worst_latency;
  bit latency_measured;

  // Read-return history, newest first
  logic [320:0] rr_history [3];
  int rr_mode;
  int rr_words_checked;

  // Reset tracking
  longint cycle;
  int edges_since_release;
  bit pending_at_release [STREAMS];

  // TAP host state
  logic [3:0] current_ir;
  bit tap_abort;
  bit tap_in_reset_state;
  logic gap_stress_setting;
  bit request_served;
  event request_update_event;
  event status_capture_event;
  int tap_request_kind;
  int tap_request_width;
  logic [63:0] tap_request_data;
  bit tap_request_mark;
  string tap_request_walk;
  logic [63:0] tap_result;
  bit reset_process_done;
  bit optional_marked;

  // Frame-error clear state
  bit clk_stopped;
  realtime update_ns;
  realtime capture_ns;
  int inject_stream;
  bit inject_on_capture;
  int injected_frames;

  // Loop bounds held in variables, so that the simulator does not unroll
  // every loop with the helpers inlined into it
  int stream_count;
  int channel_count;
  int partition_count;

  // Run control
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  int error_count;

  logic [63:0] scratch [CODEWORD_BEATS];
  logic [63:0] check_beats [CODEWORD_BEATS];

  // Reporting

  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%0.1f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Code helpers

  function automatic logic [127:0] rotate(logic [127:0] x, int k);
    return (x >> k) | (x << (128 - k));
  endfunction

  function automatic logic [63:0] make_header(logic [3:0] kind, logic channel, logic [1:0] target,
                                              logic [9:0] address, logic [11:0] count);
    logic [63:0] word;
    word = '0;
    word[63:48] = MARKER;
    word[47:44] = kind;
    word[43] = channel;
    word[41:40] = target;
    word[39:30] = address;
    word[29:18] = count;
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [63:0] with_parity(logic [63:0] word);
    word[0] = ^word[63:1];
    return word;
  endfunction

  // Return the syndrome weight of check_beats under the given code
  function automatic int syndrome_weight(int code);
    logic [127:0] syndrome [16];
    logic [127:0] column;
    int weight;
    for (int r = 0; r < 16; r++)
      syndrome[r] = '0;
    for (int e = 0; e < h_count[code]; e++) begin
      column = {check_beats[2 * h_column[code][e] + 1], check_beats[2 * h_column[code][e]]};
      syndrome[h_row[code][e]] ^= rotate(column, h_shift[code][e]);
    end
    weight = 0;
    for (int r = 0; r < 16; r++)
      weight += $countones(syndrome[r]);
    return weight;
  endfunction

  function automatic logic [63:0] source_word(int source, int index);
    case (source)
      SOURCE_A_CONFIG: return code_a_config[index];
      SOURCE_B_CONFIG: return code_b_config[index];
      SOURCE_A_CW: return code_a_cw[index];
      SOURCE_B_CW: return code_b_cw[index];
      SOURCE_A_VIRUS: return code_a_virus[index];
      SOURCE_A_SHORT: return code_a_short[index];
      SOURCE_A_COLUMN0_BAD: return code_a_column0_bad[index];
      default: return code_a_column0[index];
    endcase
  endfunction

  function automatic int source_length(int source);
    case (source)
      SOURCE_A_CONFIG: return CODE_A_CONFIG_WORDS;
      SOURCE_B_CONFIG: return CODE_B_CONFIG_WORDS;
      SOURCE_A_CW: return CODE_A_CW_WORDS;
      SOURCE_B_CW: return CODE_B_CW_WORDS;
      SOURCE_A_VIRUS: return CODE_A_VIRUS_WORDS;
      SOURCE_A_SHORT: return CODE_A_SHORT_WORDS;
      SOURCE_A_COLUMN0_BAD: return CODE_A_COLUMN0_BAD_WORDS;
      default: return CODE_A_COLUMN0_WORDS;
    endcase
  endfunction

  // Vector loading and self-check

  function automatic void load_h(int code, int words);
    logic [63:0] word;
    h_count[code] = words;
    for (int i = 0; i < words; i++) begin
      word = (code == CODE_A) ? code_a_h[i] : code_b_h[i];
      if ($isunknown(word) || word[31:24] > 15 || word[23:16] > 143)
        fail($sformatf("H file of code %0d, line %0d unreadable: %h", code, i, word));
      h_row[code][i] = int'(word[31:24]);
      h_column[code][i] = int'(word[23:16]);
      h_shift[code][i] = int'(word[6:0]);
    end
  endfunction

  // Fill with a sentinel first, so that a short or missing file shows
  task automatic load_vectors();
    localparam logic [63:0] SENTINEL = 64'hBAD0_BAD0_BAD0_BAD0;
    string names [10];
    names = '{"code_a_config", "code_b_config", "code_a_h", "code_b_h", "code_a_cw", "code_b_cw",
              "code_a_virus", "code_a_short", "code_a_column0_bad", "code_a_column0"};
    foreach (names[i]) begin
      int fd;
      fd = $fopen({"tests/cases/", names[i], ".hex"}, "r");
      if (fd == 0)
        fail($sformatf("vector file tests/cases/%s.hex missing", names[i]));
      else
        $fclose(fd);
    end
    code_a_config[CODE_A_CONFIG_WORDS - 1] = SENTINEL;
    code_b_config[CODE_B_CONFIG_WORDS - 1] = SENTINEL;
    code_a_h[CODE_A_H_WORDS - 1] = SENTINEL;
    code_b_h[CODE_B_H_WORDS - 1] = SENTINEL;
    code_a_cw[CODE_A_CW_WORDS - 1] = SENTINEL;
    code_b_cw[CODE_B_CW_WORDS - 1] = SENTINEL;
    code_a_virus[CODE_A_VIRUS_WORDS - 1] = SENTINEL;
    code_a_short[CODE_A_SHORT_WORDS - 1] = SENTINEL;
    code_a_column0_bad[CODE_A_COLUMN0_BAD_WORDS - 1] = SENTINEL;
    code_a_column0[CODE_A_COLUMN0_WORDS - 1] = SENTINEL;
    $readmemh("tests/cases/code_a_config.hex", code_a_config);
    $readmemh("tests/cases/code_b_config.hex", code_b_config);
    $readmemh("tests/cases/code_a_h.hex", code_a_h);
    $readmemh("tests/cases/code_b_h.hex", code_b_h);
    $readmemh("tests/cases/code_a_cw.hex", code_a_cw);
    $readmemh("tests/cases/code_b_cw.hex", code_b_cw);
    $readmemh("tests/cases/code_a_virus.hex", code_a_virus);
    $readmemh("tests/cases/code_a_short.hex", code_a_short);
    $readmemh("tests/cases/code_a_column0_bad.hex", code_a_column0_bad);
    $readmemh("tests/cases/code_a_column0.hex", code_a_column0);
    if (code_a_config[CODE_A_CONFIG_WORDS - 1] === SENTINEL || code_b_config[CODE_B_CONFIG_WORDS - 1] === SENTINEL
        || code_a_h[CODE_A_H_WORDS - 1] === SENTINEL || code_b_h[CODE_B_H_WORDS - 1] === SENTINEL
        || code_a_cw[CODE_A_CW_WORDS - 1] === SENTINEL || code_b_cw[CODE_B_CW_WORDS - 1] === SENTINEL
        || code_a_virus[CODE_A_VIRUS_WORDS - 1] === SENTINEL || code_a_short[CODE_A_SHORT_WORDS - 1] === SENTINEL
        || code_a_column0_bad[CODE_A_COLUMN0_BAD_WORDS - 1] === SENTINEL
        || code_a_column0[CODE_A_COLUMN0_WORDS - 1] === SENTINEL)
      fail("a vector file is shorter than its count in vectors.svh");
    load_h(CODE_A, CODE_A_H_WORDS);
    load_h(CODE_B, CODE_B_H_WORDS);

    // Check that every vector codeword meets its own H
    for (int source = SOURCE_A_CW; source <= SOURCE_A_SHORT; source++) begin
      for (int index = 0; index < source_length(source) / CODEWORD_BEATS; index++) begin
        for (int i = 0; i < CODEWORD_BEATS; i++)
          check_beats[i] = source_word(source, index * CODEWORD_BEATS + i);
        if ($isunknown(check_beats[0]) || $isunknown(check_beats[CODEWORD_BEATS - 1]))
          fail($sformatf("vector source %0d codeword %0d unreadable", source, index));
        else if (syndrome_weight(source == SOURCE_B_CW ? CODE_B : CODE_A) != 0)
          fail($sformatf("vector source %0d codeword %0d fails its own H", source, index));
      end
    end

    // Check the frame files end on a frame boundary
    for (int source = SOURCE_A_CONFIG; source <= SOURCE_A_COLUMN0; source++) begin
      int index;
      if (source >= SOURCE_A_CW && source <= SOURCE_A_SHORT)
        continue;
      index = 0;
      while (index < source_length(source)) begin
        logic [63:0] header;
        header = source_word(source, index);
        if ($isunknown(header) || header[63:48] != MARKER || ^header != 1'b0) begin
          fail($sformatf("frame source %0d word %0d is not a header: %h", source, index, header));
          break;
        end
        index += 1 + int'(header[29:18]);
      end
      if (index != source_length(source))
        fail($sformatf("frame source %0d does not end on a frame boundary", source));
    end
    note($sformatf("vectors loaded, H has %0d and %0d circulants", h_count[CODE_A], h_count[CODE_B]));
  endtask

  // Frame queueing

  function automatic void push_beat(int stream, logic [63:0] data, logic last, logic header = 1'b0,
                                    logic first_payload = 1'b0, logic last_payload = 1'b0,
                                    int ticket = -1);
    beat_t beat;
    beat.header = header;
    beat.first_payload = first_payload;
    beat.last_payload = last_payload;
    beat.counted = (ticket >= 0);
    beat.ticket = (ticket >= 0) ? 16'(ticket) : 16'd0;
    beat.last = last;
    beat.data = data;
    stream_queue[stream].push_back(beat);
  endfunction

  // Queue the frames of a frame file, optionally flipping the header parity of one frame
  function automatic void queue_frames(int stream, int source, int corrupt_frame = -1);
    int index;
    int frame;
    int count;
    logic [63:0] header;
    index = 0;
    frame = 0;
    while (index < source_length(source)) begin
      header = source_word(source, index);
      count = int'(header[29:18]);
      if (frame == corrupt_frame)
        header[0] = ~header[0];
      push_beat(stream, header, count == 0, 1'b1);
      for (int i = 1; i <= count; i++)
        push_beat(stream, source_word(source, index + i), i == count);
      index += 1 + count;
      frame++;
    end
  endfunction

  function automatic void queue_config(int stream, int code);
    queue_frames(stream, code == CODE_A ? SOURCE_A_CONFIG : SOURCE_B_CONFIG);
    tables_valid[stream] = 1;
    tables_code[stream] = code;
  endfunction

  function automatic void load_codeword(int source, int index);
    for (int i = 0; i < CODEWORD_BEATS; i++)
      scratch[i] = source_word(source, index * CODEWORD_BEATS + i);
  endfunction

  function automatic void make_random_payload();
    for (int i = 0; i < PAYLOAD_BEATS; i++)
      scratch[i] = {$urandom, $urandom};
    for (int i = PAYLOAD_BEATS; i < CODEWORD_BEATS; i++)
      scratch[i] = '0;
  endfunction

  // Queue a codeword frame from scratch. payload_sent below 256 ends the
  // frame early and extra_beats above 0 ends it late. The return value is
  // the ticket, or -1 when the host expects the codeword to be discarded.
  function automatic int queue_codeword(int stream, logic channel, int code, bit parity_known,
                                        int payload_sent = PAYLOAD_BEATS, int extra_beats = 0,
                                        bit optional = 0);
    int ticket;
    int taken;
    ticket = -1;
    taken = (payload_sent < PAYLOAD_BEATS) ? payload_sent : PAYLOAD_BEATS;
    if (tables_valid[stream]) begin
      if (code != tables_code[stream])
        fail($sformatf("bench: code %0d codeword queued on stream %0d loaded with code %0d",
                       code, stream, tables_code[stream]));
      ticket = next_ticket % POOL_SIZE;
      next_ticket++;
      for (int i = 0; i < CODEWORD_BEATS; i++)
        expected_beats[ticket][i] = (i < PAYLOAD_BEATS && i >= taken) ? 64'd0 : scratch[i];
      expected_code[ticket] = code;
      expected_parity_known[ticket] = parity_known;
      expected_optional[ticket] = optional;
      expected_started[ticket] = 0;
      expected_accepted[ticket] = 0;
      expected_pad[ticket] = PAYLOAD_BEATS - taken;
      expected_queue[2 * stream + int'(channel)].push_back(ticket);
    end
    push_beat(stream, make_header(KIND_CODEWORD, channel, TARGET_COLUMN, 10'd0, 12'd256), 1'b0, 1'b1);
    for (int i = 0; i < payload_sent; i++)
      push_beat(stream, scratch[i], i == payload_sent - 1 && extra_beats == 0, 1'b0,
                i == 0, i == taken - 1, ticket);
    for (int i = 0; i < extra_beats; i++)
      push_beat(stream, trap_word(i), i == extra_beats - 1);
    return ticket;
  endfunction

  function automatic int queue_vector_codeword(int stream, logic channel, int source, int index,
                                               bit optional = 0);
    load_codeword(source, index);
    return queue_codeword(stream, channel, source == SOURCE_B_CW ? CODE_B : CODE_A, 1'b1,
                          PAYLOAD_BEATS, 0, optional);
  endfunction

  // Beats that the decoder must discard repeat a column frame and a commit
  // that would load code B's column 0. A decoder that took any of them as
  // a header would corrupt every later codeword of code A.
  function automatic logic [63:0] trap_word(int index);
    return code_a_column0_bad[index % 4];
  endfunction

  // Queue a frame with the given header and trap beats as its body
  function automatic void queue_raw_frame(int stream, logic [63:0] header, int body_beats);
    push_beat(stream, header, body_beats == 0, 1'b1);
    for (int i = 0; i < body_beats; i++)
      push_beat(stream, trap_word(i), i == body_beats - 1);
  endfunction

  function automatic void queue_commit(int stream, int count);
    push_beat(stream, make_header(KIND_CONFIG, 1'b0, TARGET_COMMIT, 10'd0, 12'd1), 1'b0, 1'b1);
    push_beat(stream, 64'(count), 1'b1);
  endfunction

  // Stream, channel and read-return drivers

  always @(posedge clk) begin
    for (int k = 0; k < stream_count; k++) begin
      beat_t beat;

      // Retire the beat just taken
      if (in_valid[k] && in_ready[k]) begin
        beat = stream_queue[k].pop_front();
        accepted_beats[k]++;
        if (beat.counted && beat.first_payload)
          expected_started[beat.ticket] = 1;
        if (beat.counted && beat.last_payload) begin
          expected_accepted[beat.ticket] = 1;
          expected_last_cycle[beat.ticket] = cycle + longint'(expected_pad[beat.ticket]);
          expected_last_stalls[beat.ticket] = stall_cycles[k];
        end
      end

      // Present the next beat, holding one that is waiting
      if (drop_presented[k]) begin
        drop_presented[k] = 0;
        in_valid[k] <= 1'b0;
      end else if (!(in_valid[k] && !in_ready[k])) begin
        if (stream_queue[k].size() > 0 && $urandom_range(99) >= input_stall_percent[k]) begin
          in_valid[k] <= 1'b1;
          in_data[k] <= stream_queue[k][0].data;
          in_last[k] <= stream_queue[k][0].last;
        end else begin
          in_valid[k] <= 1'b0;
          in_data[k] <= '0;
          in_last[k] <= 1'b0;
        end
      end
    end

    // Hold a channel once its codeword has given the armed number of beats
    for (int n = 0; n < channel_count; n++) begin
      if (ch_valid[n] && ch_ready[n])
        channel_beats[n] = ch_last[n] ? 0 : channel_beats[n] + 1;
      if (hold_after_beats[n] >= 0 && channel_beats[n] == hold_after_beats[n]) begin
        channel_held[n] = 1;
        hold_after_beats[n] = -1;
      end
      ch_ready[n] <= !channel_held[n] && ($urandom_range(99) >= output_stall_percent[n]);
    end

    case (rr_mode)
      1: begin
        rr_in_valid <= ($urandom_range(3) != 0);
        for (int w = 0; w < 10; w++)
          rr_in_data[32 * w +: 32] <= $urandom;
      end
      2: begin
        rr_in_valid <= 1'b1;
        rr_in_data <= ~rr_in_data;
      end
      default: rr_in_valid <= 1'b0;
    endcase
  end

  // Port checks and output monitor

  function automatic bit payload_matches(int n, int ticket);
    for (int i = 0; i < PAYLOAD_BEATS; i++)
      if (received_beats[n][i] !== expected_beats[ticket][i])
        return 0;
    return 1;
  endfunction

  function automatic void check_codeword(int n);
    int ticket;
    int weight;
    int latency;
    ticket = -1;

    // Find the expected codeword, passing optional ones that did not come
    while (expected_queue[n].size() > 0) begin
      ticket = expected_queue[n][0];
      if (payload_matches(n, ticket) || !expected_optional[ticket])
        break;
      void'(expected_queue[n].pop_front());
      ticket = -1;
    end
    if (ticket < 0) begin
      fail($sformatf("channel %0d sent a codeword that the host did not expect (payload beat 0 %h)",
                     n, received_beats[n][0]));
      return;
    end
    void'(expected_queue[n].pop_front());

    // Compare payload, then parity where the vector gives it
    for (int i = 0; i < CODEWORD_BEATS; i++) begin
      if (i >= PAYLOAD_BEATS && !expected_parity_known[ticket])
        break;
      if (received_beats[n][i] !== expected_beats[ticket][i]) begin
        fail($sformatf("channel %0d codeword beat %0d is %h, expected %h", n, i,
                       received_beats[n][i], expected_beats[ticket][i]));
        break;
      end
    end

    // Check the syndrome
    for (int i = 0; i < CODEWORD_BEATS; i++)
      check_beats[i] = received_beats[n][i];
    weight = syndrome_weight(expected_code[ticket]);
    if (weight != 0)
      fail($sformatf("channel %0d codeword has syndrome weight %0d under code %0d", n, weight,
                     expected_code[ticket]));

    // Parity latency, less the cycles in which the partition's channels held it
    if (expected_accepted[ticket]) begin
      latency = int'(parity_cycle[n] - expected_last_cycle[ticket]
                     - (parity_stalls[n] - expected_last_stalls[ticket]))
                 - (TOP_PIPELINE_BASE + (n / 2) % 4);
      if (!latency_measured || latency > worst_latency)
        worst_latency = latency;
      latency_measured = 1;
    end
    codewords_checked++;
  endfunction

  function automatic void flush_outputs();
    for (int n = 0; n < channel_count; n++) begin
      expected_queue[n].delete();
      received_count[n] = 0;
      parity_seen[n] = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Track the reset window, counted in rising edges after release
    if (!rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000000)
      edges_since_release++;
    in_reset = !rst_n || edges_since_release <= RESET_SYNC_EDGES;

    // No handshake output may be high inside the reset window
    if (in_reset && cycle > 0) begin
      if (in_ready != '0)
        fail($sformatf("in_ready %b high inside reset", in_ready));
      if (ch_valid != '0)
        fail($sformatf("ch_valid %b high inside reset", ch_valid));
      if (rr_out_valid)
        fail("rr_out_valid high inside reset");
    end

    // A beat held through reset is accepted soon after release
    for (int k = 0; k < stream_count; k++) begin
      if (edges_since_release == 1)
        pending_at_release[k] = in_valid[k];
      if (in_valid[k] && in_ready[k])
        pending_at_release[k] = 0;
      if (pending_at_release[k] && edges_since_release > RESET_ACCEPT_EDGES) begin
        fail($sformatf("stream %0d held a beat for %0d edges after reset", k, RESET_ACCEPT_EDGES));
        pending_at_release[k] = 0;
      end
    end

    // Count the cycles in which a partition's output was held
    for (int p = 0; p < partition_count; p++)
      if ((ch_valid[2 * p] && !ch_ready[2 * p]) || (ch_valid[2 * p + 1] && !ch_ready[2 * p + 1]))
        stall_cycles[p]++;

    // Collect codeword beats per channel
    for (int n = 0; n < channel_count; n++) begin
      if (ch_valid[n] && received_count[n] == PAYLOAD_BEATS && !parity_seen[n]) begin
        parity_seen[n] = 1;
        parity_cycle[n] = cycle;
        parity_stalls[n] = stall_cycles[n / 2];
      end
      if (ch_valid[n] && ch_ready[n]) begin
        last_output_cycle = cycle;
        if (ch_last[n] !== (received_count[n] == CODEWORD_BEATS - 1))
          fail($sformatf("channel %0d last is %b on beat %0d", n, ch_last[n], received_count[n]));
        if (received_count[n] == 0)
          partition_starts[n / 2].push_back(cycle);
        received_beats[n][received_count[n]] = ch_data[n];
        received_count[n]++;
        if (received_count[n] == CODEWORD_BEATS || ch_last[n]) begin
          if (received_count[n] == CODEWORD_BEATS) begin
            check_codeword(n);
            channel_codewords[n]++;
          end else
            fail($sformatf("channel %0d codeword ended after %0d beats", n, received_count[n]));
          received_count[n] = 0;
          parity_seen[n] = 0;
        end
      end
    end

    // Read-return pipe, three cycles
    if (!in_reset && cycle > 3) begin
      if (rr_out_valid !== rr_history[2][320])
        fail($sformatf("rr_out_valid is %b, rr_in_valid three cycles earlier was %b", rr_out_valid,
                       rr_history[2][320]));
      else if (rr_out_valid && rr_out_data !== rr_history[2][319:0])
        fail("rr_out_data differs from rr_in_data three cycles earlier");
      else if (rr_out_valid)
        rr_words_checked++;
    end
    rr_history[2] = rr_history[1];
    rr_history[1] = rr_history[0];
    rr_history[0] = {rr_in_valid, rr_in_data};
  end

  // Clocks

  initial begin
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_stopped = 0;
    forever begin
      #(period_ns / 2.0);
      if (!(clk_stopped && !clk))
        clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // Resets

  // Keep the rest of each stream's current frame, as a host that is not
  // reset would send it, and drop every later frame.
  function automatic void truncate_streams(bit keep_current_frame);
    for (int k = 0; k < stream_count; k++) begin
      int keep;
      keep = 0;
      if (keep_current_frame && stream_queue[k].size() > 0) begin
        if (!stream_queue[k][0].header || in_valid[k]) begin
          keep = 1;
          while (keep < stream_queue[k].size() && !stream_queue[k][keep - 1].last)
            keep++;
        end
        if (stream_queue[k][0].header && in_valid[k] && stream_queue[k][0].data[47:44] != KIND_CODEWORD)
          keep = 0;
      end
      if (keep == 0 && in_valid[k])
        drop_presented[k] = 1;
      while (stream_queue[k].size() > keep)
        void'(stream_queue[k].pop_back());
      tables_valid[k] = 0;
    end
  endfunction

  task automatic assert_rst(bit keep_current_frame = 1);
    rst_n = 1'b0;
    truncate_streams(keep_current_frame);
    flush_outputs();
  endtask

  task automatic pulse_rst(int cycles = RST_MIN_CYCLES, bit keep_current_frame = 1);
    @(negedge clk);
    assert_rst(keep_current_frame);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_trst();
    tap_abort = 1;
    tms = 1'b1;
    trst_n = 1'b0;
  endtask

  task automatic release_trst();
    tms = 1'b1;
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    tap_in_reset_state = 1;
    gap_stress_setting = 1'b0;
    request_served = 0;
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    assert_trst();
    repeat (TRST_MIN_TCK) @(negedge tck);
    release_trst();
  endtask

  // TAP host

  // One engine process shifts every TAP operation, so that the cycle code
  // is built once. Callers post a request and wait for it to clear.
  initial begin : tap_engine
    logic [79:0] tms_bits;
    logic [79:0] tdi_bits;
    int total;
    int shift_start;
    int shift_width;
    logic [79:0] walk_shift;
    int walk_bits;
    forever begin
      wait (tap_request_kind != 0);
      if (tap_abort) begin
        wait (trst_n);
        tap_abort = 0;
      end

      // Build the TMS and TDI sequence from Run-Test/Idle back to it
      tms_bits = '0;
      tdi_bits = '0;
      total = 0;
      if (tap_in_reset_state) begin
        total = 1;
        tap_in_reset_state = 0;
      end
      if (tap_request_kind == 3) begin
        walk_shift = '0;
        for (int i = 0; i < tap_request_walk.len(); i++) begin
          tms_bits[total + i] = (tap_request_walk[i] == "1" || tap_request_walk[i] == "x");
          walk_shift[total + i] = (tap_request_walk[i] == "s" || tap_request_walk[i] == "x");
        end
        shift_width = 0;
        for (int i = 0; i < 80; i++)
          if (walk_shift[i]) begin
            tdi_bits[i] = tap_request_data[shift_width];
            shift_width++;
          end
        total += tap_request_walk.len();
        shift_start = 80;
      end else if (tap_request_kind == 1) begin
        tms_bits[total] = 1'b1;
        tms_bits[total + 1] = 1'b1;
        total += 4;
        shift_width = 4;
      end else begin
        tms_bits[total] = 1'b1;
        total += 3;
        shift_width = tap_request_width;
      end
      if (tap_request_kind != 3) begin
        shift_start = total;
        for (int i = 0; i < shift_width; i++)
          tdi_bits[total + i] = tap_request_data[i];
        total += shift_width;
        tms_bits[total - 1] = 1'b1;
        tms_bits[total] = 1'b1;
        total += 2;
      end

      // Drive on the falling edge, sample TDO on the rising edge. After
      // trst_n the rest of the operation holds TMS at 1.
      tap_result = '0;
      walk_bits = 0;
      for (int i = 0; i < total; i++) begin
        @(negedge tck);
        if (tap_request_kind == 2 && i == shift_start - 1)
          -> status_capture_event;
        if (tap_request_mark && i == total - 1 && !tap_abort)
          -> request_update_event;
        tms = tap_abort ? 1'b1 : tms_bits[i];
        tdi = tdi_bits[i];
        @(posedge tck);
        if (i >= shift_start && i < shift_start + shift_width)
          tap_result[i - shift_start] = tdo;
        if (tap_request_kind == 3 && walk_shift[i]) begin
          tap_result[walk_bits] = tdo;
          walk_bits++;
        end
      end
      tap_request_kind = 0;
    end
  end

  task automatic tap_run(input int kind, input int width, input logic [63:0] data, input bit mark,
                         output logic [63:0] result);
    tap_request_width = width;
    tap_request_data = data;
    tap_request_mark = mark;
    tap_request_kind = kind;
    wait (tap_request_kind == 0);
    result = tap_result;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_run(1, 4, 64'(code), 1'b0, captured);
    if (tap_abort)
      return;
    current_ir = code;
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (current_ir != code)
      tap_shift_ir(code);
  endtask

  // Shift a data register, bit 0 first. update_mark marks the Update-DR edge.
  task automatic tap_shift_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out,
                              input bit update_mark = 0);
    tap_run(2, width, data_in, update_mark, data_out);
  endtask

  // Walk the TAP through a TMS pattern from Run-Test/Idle: 0 and 1 move
  // without shifting, s shifts and stays, x shifts and leaves Shift
  task automatic tap_walk(input string walk, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_request_walk = walk;
    tap_run(3, 0, data_in, 1'b0, data_out);
  endtask

  // STATUS is read only, so a short scan that stops after the BIST bits is
  // as good as a full one and saves 24 TCK cycles.
  task automatic read_status(output logic [35:0] status, input int width = 36);
    logic [63:0] captured;
    tap_select(IR_STATUS);
    tap_shift_dr(width, 64'd0, captured);
    status = captured[35:0];
    if (tap_abort)
      return;
    if ($isunknown(status))
      fail($sformatf("STATUS has unknown bits: %b", status));
    if (width < 36)
      note($sformatf("STATUS running %b done %b fail %b served %b fail per partition %h",
                     status[0], status[1], status[2], status[3], status[11:4]));
    else
      note($sformatf("STATUS running %b done %b fail %b served %b fail per partition %h frame error %h discard %h config valid %h",
                     status[0], status[1], status[2], status[3], status[11:4], status[19:12],
                     status[27:20], status[35:28]));
  endtask

  // Capture-DR shows the bits now held: the stress bit as last written, and
  // a request bit that a served March has cleared.
  task automatic write_control(input logic request, input logic stress, output logic [1:0] previous);
    logic [63:0] captured;
    tap_select(IR_BIST_CONTROL);
    tap_shift_dr(2, {62'd0, stress, request}, captured, request);
    previous = captured[1:0];
    if (tap_abort)
      return;
    if (previous[1] !== gap_stress_setting)
      fail($sformatf("BIST_CONTROL captured stress %b, last written %b", previous[1], gap_stress_setting));
    if (request_served && previous[0] !== 1'b0)
      fail("BIST_CONTROL request bit still set after its March was served");
    gap_stress_setting = stress;
    request_served = 0;
  endtask

  task automatic read_idcode();
    logic [63:0] captured;
    tap_select(IR_IDCODE);
    tap_shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
    else
      note("IDCODE read correctly");
  endtask

  // Write the request bit to 0 and then to 1, so that a level left at 1 by
  // an unserved request still gives the clk side a rising edge.
  task automatic request_march();
    logic [1:0] previous;
    write_control(1'b0, gap_stress_setting, previous);
    write_control(1'b1, gap_stress_setting, previous);
    note("BIST requested");
  endtask

  // Poll STATUS until done, then return a second, full read, as the fail
  // bits cross separately from done.
  task automatic wait_march(input int limit_reads, output logic [35:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(status, 12);
      reads++;
    end while (!(status[1] && !status[0]) && reads < limit_reads);
    if (!status[1] || status[0])
      fail($sformatf("BIST not done after %0d STATUS reads", reads));
    read_status(status);
    request_served = status[1];
  endtask

  function automatic void check_status(string label, logic [35:0] status, logic [7:0] frame_error,
                                       logic [7:0] discard, logic [7:0] config_valid);
    if (status[19:12] !== frame_error)
      fail($sformatf("%s: frame error bits %b, expected %b", label, status[19:12], frame_error));
    if (status[27:20] !== discard)
      fail($sformatf("%s: discard bits %b, expected %b", label, status[27:20], discard));
    if (status[35:28] !== config_valid)
      fail($sformatf("%s: configuration-valid bits %b, expected %b", label, status[35:28], config_valid));
  endfunction

  // Frame-error clear

  function automatic real clk_phase(realtime at_ns);
    real offset;
    offset = real'(at_ns) - period_ns / 2.0;
    return offset - $floor(offset / period_ns) * period_ns;
  endfunction

  function automatic int phase_bin(realtime at_ns);
    int bin;
    bin = int'($floor(clk_phase(at_ns) / period_ns * PHASE_BINS));
    return bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
  endfunction

  always @(request_update_event)
    update_ns = $realtime;

  // Present a bad header on the injected stream in the cycle after each
  // capture, so that the one after the capture that reads pending at 0 is
  // accepted after that read
  always @(status_capture_event) begin
    capture_ns = $realtime + TCK_HALF_NS;
    if (inject_on_capture) begin
      @(posedge tck);
      if (inject_on_capture && stream_queue[inject_stream].size() == 0) begin
        queue_bad_header(inject_stream);
        injected_frames++;
      end
    end
  end

  // One beat that is a header and carries last, so it fails at once
  function automatic void queue_bad_header(int stream);
    push_beat(stream, make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd256), 1'b1, 1'b1);
  endfunction

  // Scan FRAME_CLEAR. A zero mask leaves the register as it is, so a read
  // shifts in zeros.
  task automatic frame_clear_scan(input logic [7:0] mask, output logic [8:0] captured, input bit mark = 0);
    logic [63:0] data;
    tap_select(IR_FRAME_CLEAR);
    tap_shift_dr(CLEAR_WIDTH, {55'd0, 1'b0, mask}, data, mark);
    captured = data[8:0];
    if (!tap_abort && $isunknown(captured))
      fail($sformatf("FRAME_CLEAR has unknown bits: %b", captured));
  endtask

  // Write a mask after checking that no clear is pending
  task automatic write_clear(input string label, input logic [7:0] mask, output logic [8:0] captured);
    frame_clear_scan(mask, captured, 1'b1);
    if (!tap_abort && captured[8] !== 1'b0)
      fail($sformatf("%s: pending %b before the write", label, captured[8]));
  endtask

  // Capture FRAME_CLEAR until pending reads 0 and return that capture
  task automatic wait_clear(input string label, output logic [8:0] captured, output int reads);
    reads = 0;
    do begin
      frame_clear_scan(8'h00, captured);
      reads++;
    end while (captured[8] !== 1'b0 && reads < PENDING_READS && !tap_abort);
    if (!tap_abort && captured[8] !== 1'b0)
      fail($sformatf("%s: pending still 1 after %0d reads", label, reads));
  endtask

  function automatic void check_errors(string label, logic [7:0] bits, logic [7:0] expected,
                                       logic [7:0] known = 8'hFF);
    if ((bits & known) !== (expected & known))
      fail($sformatf("%s: frame error bits %b, expected %b where %b", label, bits, expected, known));
  endfunction

  // Let every queued frame reach its decoder and the status cross to tck
  task automatic settle_errors();
    wait_streams();
    wait_cycles(ERROR_SETTLE_CYCLES);
  endtask

  // Set the error bits of the given streams and check that FRAME_CLEAR shows them
  task automatic set_errors(input string label, input logic [7:0] streams, input logic [7:0] expected);
    logic [8:0] captured;
    for (int k = 0; k < stream_count; k++)
      if (streams[k])
        queue_bad_header(k);
    settle_errors();
    frame_clear_scan(8'h00, captured);
    check_errors(label, captured[7:0], expected);
  endtask

  // Hold clk low from its next falling edge, and let it run again
  task automatic stop_clk();
    @(negedge clk);
    clk_stopped = 1;
    note("clk stopped");
  endtask

  task automatic start_clk();
    clk_stopped = 0;
    note("clk running");
  endtask

  // Clear the masked streams. The capture that reads pending at 0 and the
  // STATUS read right behind it must both show the masked bits at 0 and
  // every other bit that was set at the write still set. The caller sends
  // no bad frame on a masked stream until this returns.
  task automatic clear_and_check(input string label, input logic [7:0] mask, output logic [7:0] after);
    logic [8:0] captured;
    logic [35:0] status;
    logic [7:0] prior;
    int reads;
    write_clear(label, mask, captured);
    prior = captured[7:0];
    wait_clear(label, captured, reads);
    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, prior | mask);
    read_status(status);
    check_errors({label, ", STATUS"}, status[19:12], prior & ~mask, prior | mask);
    after = status[19:12];
  endtask

  // Waiting

  function automatic int mandatory_outstanding();
    int total;
    total = 0;
    for (int n = 0; n < channel_count; n++)
      for (int i = 0; i < expected_queue[n].size(); i++)
        if (!expected_optional[expected_queue[n][i]])
          total++;
    return total;
  endfunction

  function automatic bit streams_empty();
    for (int k = 0; k < stream_count; k++)
      if (stream_queue[k].size() > 0)
        return 0;
    return 1;
  endfunction

  // Wait until every stream has sent its beats, every expected codeword has
  // left, and the channels have been quiet for a while.
  task automatic wait_drain(string label, int limit_cycles = 20000, int quiet_cycles = 200);
    longint start;
    start = cycle;
    while (!(streams_empty() && mandatory_outstanding() == 0 && cycle - last_output_cycle > quiet_cycles)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d codewords outstanding", label,
                       limit_cycles, mandatory_outstanding()));
        for (int k = 0; k < stream_count; k++)
          if (stream_queue[k].size() > 0)
            note($sformatf("stream %0d has %0d beats left", k, stream_queue[k].size()));
        for (int k = 0; k < stream_count; k++)
          stream_queue[k].delete();
        flush_outputs();
        break;
      end
    end
    for (int n = 0; n < channel_count; n++)
      expected_queue[n].delete();
    note($sformatf("%s: drained, %0d codewords checked so far", label, codewords_checked));
  endtask

  task automatic wait_streams(int limit_cycles = 20000);
    longint start;
    start = cycle;
    while (!streams_empty() && cycle - start < limit_cycles)
      @(posedge clk);
    if (!streams_empty())
      fail("streams did not empty");
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic load_all(int code);
    for (int k = 0; k < stream_count; k++)
      queue_config(k, code);
  endtask

  // Runs

  task automatic run_virus_workload();
    int rounds;
    logic [1:0] previous;
    longint window_start;
    longint window_end;
    int worst_interval;
    rounds = 7;
    rr_mode = 2;

    // Load code A and set gap stress in parallel
    load_all(CODE_A);
    write_control(1'b0, 1'b1, previous);
    note("gap stress set");
    wait_streams();

    // Queue back-to-back codewords, both channels of every partition
    for (int r = 0; r < rounds; r++)
      for (int k = 0; k < stream_count; k++) begin
        load_codeword(SOURCE_A_VIRUS, k);
        void'(queue_codeword(k, 1'(r), CODE_A, 1'b1));
      end
    for (int p = 0; p < partition_count; p++)
      partition_starts[p].delete();
    wait_drain("virus");

    // Steady-state interval from the third codeword start
    window_start = 0;
    window_end = cycle;
    worst_interval = 0;
    for (int p = 0; p < partition_count; p++) begin
      int interval;
      if (partition_starts[p].size() != rounds) begin
        fail($sformatf("partition %0d started %0d codewords, expected %0d", p, partition_starts[p].size(), rounds));
        continue;
      end
      interval = int'((partition_starts[p][rounds - 1] - partition_starts[p][2] + rounds - 4) / (rounds - 3));
      if (interval > worst_interval)
        worst_interval = interval;
      if (partition_starts[p][2] > window_start)
        window_start = partition_starts[p][2];
      if (partition_starts[p][rounds - 1] < window_end)
        window_end = partition_starts[p][rounds - 1];
    end
    $display("FIGURE cycles_per_codeword %0d", worst_interval);
    $display("FIGURE virus_start_ns %0d", int'(real'(window_start) * period_ns));
    $display("FIGURE virus_end_ns %0d", int'(real'(window_end) * period_ns));
    if (worst_interval > CODEWORD_BEATS)
      fail($sformatf("steady-state interval %0d cycles exceeds %0d", worst_interval, CODEWORD_BEATS));
    if (rr_words_checked == 0)
      fail("no read-return word was checked");
  endtask

  task automatic run_channels();
    logic pattern [6];
    int expected_during_hold [CHANNELS];
    rr_mode = 1;
    for (int k = 0; k < stream_count; k++)
      input_stall_percent[k] = 25;
    for (int n = 0; n < channel_count; n++)
      output_stall_percent[n] = 20 + $urandom_range(20);

    load_all(CODE_A);

    // Channel pattern A, A, B, then alternating
    for (int k = 0; k < stream_count; k++) begin
      logic a;
      a = 1'(k);
      pattern = '{a, a, !a, a, !a, a};
      for (int i = 0; i < 6; i++)
        void'(queue_vector_codeword(k, pattern[i], SOURCE_A_CW, (seed + 3 * k + i) % 16));
    end

    // Hold the odd channels, then every channel, long enough to fill the
    // partitions, then go back to random stalls
    wait_cycles(CODE_A_CONFIG_WORDS + 400);
    note("odd channels held");
    for (int n = 1; n < channel_count; n += 2)
      output_stall_percent[n] = 100;
    wait_cycles(600);
    note("every channel held");
    for (int n = 0; n < channel_count; n++)
      output_stall_percent[n] = 100;
    wait_cycles(400);
    for (int n = 0; n < channel_count; n++)
      output_stall_percent[n] = 20 + $urandom_range(20);
    wait_drain("channels", 40000);

    // Hold channel A on the last two beats of a codeword, which then fit in
    // its edge slice, while a codeword for B and another for A follow. The
    // codeword for B addresses a ready channel, so it must leave during the
    // hold, and the second one for A must wait.
    for (int k = 0; k < stream_count; k++)
      input_stall_percent[k] = 0;
    for (int n = 0; n < channel_count; n++) begin
      output_stall_percent[n] = 0;
      channel_beats[n] = 0;
    end
    for (int k = 0; k < stream_count; k++) begin
      logic a;
      a = 1'((k + seed) % 2);
      void'(queue_vector_codeword(k, a, SOURCE_A_CW, (seed + k) % 16));
      void'(queue_vector_codeword(k, !a, SOURCE_A_CW, (seed + k + 5) % 16));
      void'(queue_vector_codeword(k, a, SOURCE_A_CW, (seed + k + 10) % 16));
      hold_after_beats[2 * k + int'(a)] = CODEWORD_BEATS - 2;
      expected_during_hold[2 * k + int'(!a)] = channel_codewords[2 * k + int'(!a)] + 1;
      expected_during_hold[2 * k + int'(a)] = channel_codewords[2 * k + int'(a)];
    end
    note("channel A held on the last two beats of a codeword, B and then A queued");

    // Release only after the second codeword for A has waited 300 cycles
    wait_cycles(1200);
    for (int n = 0; n < channel_count; n++) begin
      if (hold_after_beats[n] >= 0)
        fail($sformatf("channel %0d never reached its hold point", n));
      if (channel_codewords[n] != expected_during_hold[n])
        fail($sformatf("channel %0d completed %0d codewords during the hold, expected %0d", n,
                       channel_codewords[n], expected_during_hold[n]));
      hold_after_beats[n] = -1;
      channel_held[n] = 0;
    end
    note("channel A released");
    wait_drain("head of line", 20000);
  endtask

  task automatic run_config();
    logic [35:0] status;
    logic [1:0] previous;
    rr_mode = 1;

    // Gap stress on, so that gap writes meet the stress reads
    write_control(1'b0, 1'b1, previous);
    load_all(CODE_A);

    // Streams 0 and 1: reload code B between codewords
    for (int k = 0; k < 2; k++) begin
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k));
      queue_config(k, CODE_B);
      void'(queue_vector_codeword(k, 1'b1, SOURCE_B_CW, k));
      void'(queue_vector_codeword(k, 1'b0, SOURCE_B_CW, k + 2));
    end

    // Streams 2 and 3: column 0 rewritten just before a codeword, then a
    // shift frame whose commit comes only after a codeword, which is dropped
    for (int k = 2; k < 4; k++) begin
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k));
      queue_frames(k, SOURCE_A_COLUMN0_BAD);
      queue_frames(k, SOURCE_A_COLUMN0);
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 4));
      push_beat(k, code_a_config[1154], 1'b0, 1'b1);
      for (int i = 0; i < 16; i++)
        push_beat(k, code_a_config[1155 + i], i == 15);
      tables_valid[k] = 0;
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k + 8));
      queue_commit(k, 16);
      tables_valid[k] = 1;
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 10));
    end

    // Streams 4 and 5: gap frame lost, commit with the intended count
    for (int k = 4; k < 6; k++) begin
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k));
      queue_frames(k, SOURCE_B_CONFIG, 1);
      tables_valid[k] = 0;
      void'(queue_vector_codeword(k, 1'b1, SOURCE_B_CW, 0));
      void'(queue_vector_codeword(k, 1'b0, SOURCE_B_CW, 1));
    end

    // Streams 6 and 7: code B loaded while code A codewords are in flight
    for (int k = 6; k < 8; k++) begin
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k));
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 1));
      queue_config(k, CODE_B);
      void'(queue_vector_codeword(k, 1'b1, SOURCE_B_CW, 2));
      void'(queue_vector_codeword(k, 1'b0, SOURCE_B_CW, 3));
    end
    wait_drain("config phase 1", 30000);
    read_status(status);
    check_status("after the lost gap frame", status, 8'h30, 8'h3C, 8'hCF);

    // Reload streams 4 and 5 properly
    for (int k = 4; k < 6; k++) begin
      queue_config(k, CODE_B);
      void'(queue_vector_codeword(k, 1'b1, SOURCE_B_CW, 3));
    end
    wait_drain("config phase 2", 20000);
    read_status(status);
    check_status("after the reload", status, 8'h30, 8'h3C, 8'hFF);

    // Send each shift row straight behind a codeword with t, b0, b1 and e
    // changed, then put the row back and commit. The changed beat waits
    // while the codeword is in its parity phase, and the codeword must still
    // leave with the old shifts.
    for (int row = 0; row < 16; row++)
      for (int k = 0; k < stream_count; k++) begin
        int code;
        int address;
        logic [63:0] word;
        code = tables_code[k];
        address = (row + k) % 16;
        word = (code == CODE_A) ? code_a_config[1155 + address] : code_b_config[1155 + address];
        void'(queue_vector_codeword(k, 1'(row), code == CODE_A ? SOURCE_A_CW : SOURCE_B_CW,
                                    (row + k) % (code == CODE_A ? 16 : 4)));
        push_beat(k, make_header(KIND_CONFIG, 1'b0, TARGET_SHIFT, 10'(address), 12'd1), 1'b0, 1'b1);
        push_beat(k, word ^ 64'h1_8001_8001, 1'b1);
        push_beat(k, make_header(KIND_CONFIG, 1'b0, TARGET_SHIFT, 10'(address), 12'd1), 1'b0, 1'b1);
        push_beat(k, word, 1'b1);
        queue_commit(k, 2);
      end
    wait_drain("config phase 3", 30000);
    read_status(status);
    check_status("after the shift rewrites", status, 8'h30, 8'h3C, 8'hFF);
  endtask

  // Queue malformed frame number 0 to 15. Only number 9 leaves the
  // partition's discard bit set.
  task automatic queue_malformed(int number, int stream);
    logic [63:0] header;
    case (number)
      0: begin
        header = make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd256);
        header[48] = ~header[48];
        queue_raw_frame(stream, with_parity(header), 256);
      end
      1: begin
        header = make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd256);
        header[0] = ~header[0];
        queue_raw_frame(stream, header, 256);
      end
      2: queue_raw_frame(stream, make_header(4'h3, 1'b0, TARGET_COLUMN, 10'd0, 12'd256), 256);
      3: queue_raw_frame(stream, make_header(KIND_CODEWORD, 1'b0, TARGET_GAP, 10'd0, 12'd256), 256);
      4: queue_raw_frame(stream, make_header(KIND_CONFIG, 1'b0, TARGET_COLUMN, 10'd120, 12'd16), 16);
      5: queue_raw_frame(stream, make_header(KIND_CONFIG, 1'b0, TARGET_GAP, 10'd2, 12'd4), 4);
      6: queue_raw_frame(stream, make_header(KIND_CONFIG, 1'b0, TARGET_COLUMN, 10'd0, 12'd1), 0);
      7: begin
        load_codeword(SOURCE_A_SHORT, 0);
        void'(queue_codeword(stream, 1'b1, CODE_A, 1'b1, 200));
      end
      8: begin
        load_codeword(SOURCE_A_CW, 9);
        void'(queue_codeword(stream, 1'b0, CODE_A, 1'b1, PAYLOAD_BEATS, 9));
      end
      9: begin
        // Early end of a column frame: the 100 beats are written and the
        // commit with the intended 128 must fail.
        header = make_header(KIND_CONFIG, 1'b0, TARGET_COLUMN, 10'd0, 12'd128);
        push_beat(stream, header, 1'b0, 1'b1);
        for (int i = 0; i < 100; i++)
          push_beat(stream, code_a_config[1 + i], i == 99);
        queue_commit(stream, 128);
        queue_config(stream, CODE_A);
      end
      10: begin
        // Late end of a shift frame: 16 beats are counted, the extra 4 dropped
        header = make_header(KIND_CONFIG, 1'b0, TARGET_SHIFT, 10'd0, 12'd16);
        push_beat(stream, header, 1'b0, 1'b1);
        for (int i = 0; i < 20; i++)
          push_beat(stream, i < 16 ? code_a_config[128 + 1 + 1024 + 1 + 1 + i] : trap_word(i - 16),
                    i == 19);
        queue_commit(stream, 16);
      end
      11: begin
        header = make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd256);
        header[42] = 1'b1;
        queue_raw_frame(stream, with_parity(header), 256);
      end
      12: queue_raw_frame(stream, make_header(KIND_CODEWORD, 1'b0, TARGET_COLUMN, 10'd0, 12'd255), 255);
      13: queue_raw_frame(stream, make_header(KIND_CONFIG, 1'b0, TARGET_SHIFT, 10'd0, 12'd0), 1);
      14: queue_raw_frame(stream, make_header(KIND_CONFIG, 1'b0, TARGET_COMMIT, 10'd1, 12'd1), 1);
      default: begin
        header = make_header(KIND_CONFIG, 1'b0, TARGET_COLUMN, 10'd0, 12'd128);
        header[63] = ~header[63];
        queue_raw_frame(stream, with_parity(header), 128);
      end
    endcase
  endtask

  // Each stream sends eight malformed frames a round, each followed by a good
  // codeword, so that every case meets every decoder over the two rounds.
  // The rounds are separated by rst_n, which clears the sticky bits.
  task automatic run_malformed();
    logic [35:0] status;
    logic [7:0] discard;
    rr_mode = 1;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        note("rst_n between rounds");
        pulse_rst();
        wait_cycles(RESET_ACCEPT_EDGES);
      end
      load_all(CODE_A);
      discard = '0;
      for (int k = 0; k < stream_count; k++)
        for (int j = 0; j < 8; j++) begin
          int number;
          number = (k + j + 8 * round) % 16;
          if (number == 9)
            discard[k] = 1'b1;
          queue_malformed(number, k);
          void'(queue_vector_codeword(k, 1'(j), SOURCE_A_CW, (k + j + round) % 16));
        end
      wait_drain($sformatf("malformed round %0d", round), 30000);
      read_status(status);
      check_status($sformatf("malformed round %0d", round), status, 8'hFF, discard, 8'hFF);
    end
    run_frame_clear_traffic();
  endtask

  task automatic run_reset_traffic();
    rr_mode = 1;
    for (int k = 0; k < stream_count; k++)
      input_stall_percent[k] = 10;
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      for (int i = 0; i < 2; i++)
        void'(queue_vector_codeword(k, 1'(i), SOURCE_A_CW, k + i));
    wait_drain("before reset");

    // rst_n in mid-traffic, hosts keep sending the current frame
    for (int k = 0; k < stream_count; k++)
      for (int i = 0; i < 3; i++)
        void'(queue_vector_codeword(k, 1'(i + k), SOURCE_A_CW, (k + 2 * i) % 16));
    wait_cycles(300 + $urandom_range(200));
    for (int k = 0; k < stream_count; k++)
      input_stall_percent[k] = 0;
    note("rst_n in mid-traffic");
    pulse_rst();
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k + 5));
    wait_drain("after mid-traffic reset");

    // rst_n with stream 0 at payload beat 100, hosts 4 to 7 reset as well.
    // Stream 0's payload carries a column frame and a commit after beat 150,
    // which would load code B's column 0 if the decoder took them as frames.
    load_codeword(SOURCE_A_CW, 3);
    for (int i = 0; i < 4; i++)
      scratch[150 + i] = code_a_column0_bad[i];
    void'(queue_codeword(0, 1'b1, CODE_A, 1'b0));
    for (int k = 1; k < stream_count; k++)
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 3));
    begin
      int start;
      start = accepted_beats[0];
      wait (accepted_beats[0] >= start + 101);
    end
    note("rst_n in mid-frame");
    @(negedge clk);
    rst_n = 1'b0;
    truncate_streams(1'b1);
    for (int k = 4; k < stream_count; k++) begin
      if (in_valid[k])
        drop_presented[k] = 1;
      stream_queue[k].delete();
    end
    flush_outputs();

    // Headers of the reload are waiting on streams 4 to 7 at release
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++) begin
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k + 8));
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 1));
    end
    repeat (RST_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_drain("after mid-frame reset");
    run_frame_clear_rst();
  endtask

  // A March request with one reset placed relative to its Update-DR cycle.
  // Origin 0 counts clk cycles from the falling TCK edge in Update-DR, where
  // IEEE 1149.1 updates, origin 1 from the rising edge that leaves it, and
  // origin 2 counts TCK cycles from the falling edge.
  task automatic reset_during_request(int kind, int origin, int offset, bit done_required,
                                      bit done_allowed);
    logic [35:0] status;
    string label;
    label = $sformatf("%s at %0d %s after the request", kind == RESET_RST ? "rst_n" :
                      kind == RESET_TRST ? "trst_n" : "rst_n and trst_n", offset,
                      origin == 0 ? "clk from the falling edge" : origin == 1 ? "clk from the rising edge" : "tck");
    note(label);

    // Start each case from a cleared clk side
    pulse_rst();
    wait_cycles(RESET_ACCEPT_EDGES);

    reset_process_done = 0;
    fork
      begin
        @(request_update_event);
        if (origin == 1)
          @(posedge tck);
        if (origin == 2)
          repeat (offset) @(posedge tck);
        else
          repeat (offset) @(posedge clk);
        #(period_ns / 4.0);
        if (kind != RESET_TRST)
          assert_rst();
        if (kind != RESET_RST)
          assert_trst();
        if (kind == RESET_RST) begin
          #(RST_MIN_CYCLES * period_ns);
          rst_n = 1'b1;
        end else if (kind == RESET_TRST) begin
          #(TRST_MIN_TCK * 2.0 * TCK_HALF_NS);
          release_trst();
        end else begin
          #(RST_MIN_CYCLES * period_ns);
          rst_n = 1'b1;
          #(TRST_MIN_TCK * 2.0 * TCK_HALF_NS - RST_MIN_CYCLES * period_ns);
          release_trst();
        end
        reset_process_done = 1;
      end
    join_none
    request_march();
    wait (reset_process_done);

    // A March that should not run would still be running at the capture,
    // which comes about 800 cycles later
    wait_cycles(100);
    read_status(status, 12);
    // An allowed March that is not required is cut short by the next case
    if (status[0]) begin
      if (!done_allowed)
        fail($sformatf("%s: a March started after the reset", label));
      if (!done_required)
        return;
      wait_march(6, status);
    end
    if (status[0])
      fail($sformatf("%s: BIST still running", label));
    if (status[2] || status[11:4] != 0)
      fail($sformatf("%s: BIST fail set", label));
    if (done_required && !status[1])
      fail($sformatf("%s: the running March did not finish", label));
    if (!done_allowed && status[1])
      fail($sformatf("%s: a March ran after the reset", label));
  endtask

  task automatic trst_with_traffic(string label);
    logic [35:0] status;
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      for (int i = 0; i < 2; i++)
        void'(queue_vector_codeword(k, 1'(i), SOURCE_A_CW, (k + i) % 16));
    wait_cycles(CODE_A_CONFIG_WORDS + 200);
    note($sformatf("trst_n alone %s", label));
    pulse_trst();
    wait_drain(label);
    read_status(status);
    if (status[0])
      fail($sformatf("trst_n %s: a March started", label));
    check_status($sformatf("trst_n %s", label), status, 8'h00, 8'h00, 8'hFF);
  endtask

  // A request held behind a running March has not been served, so trst_n or a
  // write of 0 withdraws it and only the running March finishes. A second
  // March would start as the first ends and still be running at the capture.
  task automatic withdraw_held_request(bit by_trst);
    logic [35:0] status;
    logic [1:0] previous;
    int first_update;
    string label;
    label = by_trst ? "trst_n on a request held behind a March" : "bit 0 written to 0 over a request held behind a March";
    note(label);
    pulse_rst();
    wait_cycles(RESET_ACCEPT_EDGES);
    request_march();
    first_update = cycle;
    wait_cycles(800);
    write_control(1'b1, gap_stress_setting, previous);
    if (by_trst)
      pulse_trst();
    else
      write_control(1'b0, gap_stress_setting, previous);

    // Read after the first March has ended, inside the time that a second one would take
    wait (cycle >= first_update + 3400);
    read_status(status, 12);
    if (status[0] || !status[1])
      fail($sformatf("%s: running %b done %b after the first March, so the withdrawn request started a second one", label, status[0], status[1]));
    wait_cycles(3000);
    read_status(status, 12);
    if (status[0] || !status[1])
      fail($sformatf("%s: running %b done %b, a March after the withdrawn request", label, status[0], status[1]));
  endtask

  task automatic run_reset_tap();
    logic [35:0] status;
    rr_mode = 1;

    // trst_n alone after zero, one and two requests
    trst_with_traffic("after no request");
    for (int requests = 1; requests <= 2; requests++) begin
      request_march();
      wait_march(6, status);
      if (status[2])
        fail("BIST failed without a fault");
      trst_with_traffic($sformatf("after %0d requests", requests));
    end

    // rst_n alone while STATUS is captured, shifted and updated
    for (int phase = 0; phase < 3; phase++) begin
      reset_process_done = 0;
      note($sformatf("rst_n during a STATUS transfer, phase %0d", phase));
      fork
        begin
          @(status_capture_event);
          repeat (phase * 18 + (phase == 2 ? 1 : 0)) @(posedge tck);
          #(period_ns / 4.0);
          assert_rst();
          repeat (RST_MIN_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          reset_process_done = 1;
        end
      join_none
      read_status(status);
      wait (reset_process_done);
      wait_cycles(RESET_ACCEPT_EDGES);
      read_status(status);
      check_status("after rst_n", status, 8'h00, 8'h00, 8'h00);
      if (status[1:0] != 0)
        fail("BIST status not cleared by rst_n");
    end

    // trst_n alone in the middle of a STATUS shift
    begin
      reset_process_done = 0;
      load_all(CODE_A);
      wait_streams();
      note("trst_n during a STATUS transfer");
      fork
        begin
          @(status_capture_event);
          repeat (10) @(posedge tck);
          pulse_trst();
          reset_process_done = 1;
        end
      join_none
      read_status(status);
      wait (reset_process_done);
      read_idcode();
      read_status(status);
      check_status("after trst_n", status, 8'h00, 8'h00, 8'hFF);
    end

    // Each reset alone and both, in each cycle of the two crossings. A TAP
    // that updates on the rising edge takes a request after a reset that
    // came on the falling edge, so a March is allowed there.
    for (int kind = RESET_RST; kind <= RESET_BOTH; kind++)
      for (int origin = 0; origin < 3; origin++)
        for (int offset = 0; offset < 4; offset++) begin
          bit done_required;
          bit done_allowed;
          if (origin == 2 && offset < 2)
            continue;
          done_allowed = (kind == RESET_TRST) || (kind == RESET_RST && origin == 0);
          done_required = (kind == RESET_TRST && origin == 2);
          reset_during_request(kind, origin, offset, done_required, done_allowed);
        end
    reset_during_request(RESET_RST, 1, 1500, 1'b0, 1'b0);

    // A held request withdrawn by trst_n and by a write of 0
    withdraw_held_request(1'b1);
    withdraw_held_request(1'b0);

    // A clean request still runs one March
    note("final March");
    pulse_rst();
    wait_cycles(RESET_ACCEPT_EDGES);
    request_march();
    wait_march(6, status);
    if (status[2])
      fail("final March failed");
    run_frame_clear_trst();
  endtask

  task automatic run_bist();
    logic [35:0] status;
    logic [63:0] captured;
    rr_mode = 1;

    // IDCODE after reset, then BYPASS by its code and by an unused one
    tap_shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %h, expected %h", captured[31:0], IDCODE_VALUE));
    for (int code = 0; code < 2; code++) begin
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_shift_ir(code == 0 ? IR_BYPASS : 4'b0101);
      tap_shift_dr(17, pattern, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern[15:0])
        fail($sformatf("BYPASS with IR %0d shifted %h for %h", code, captured[16:0], pattern[15:0]));
    end
    note("IDCODE and BYPASS checked");

    // Pause and Exit2 in both scans, and Capture straight to Exit1
    tap_walk({"1100sx0010sx0110"}, 64'(IR_IDCODE), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR scan through Pause-IR captured %b", captured[3:0]));
    tap_walk({"100", {15{"s"}}, "x0010", {15{"s"}}, "x0110"}, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR read %h", captured[31:0]));
    tap_walk("10110110110", 64'd0, captured);
    tap_walk("1110", 64'd0, captured);
    current_ir = IR_IDCODE;
    read_idcode();

    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, k));
    wait_drain("before BIST");

    // March over clean SRAMs
    request_march();
    wait_march(6, status);
    if (status[2] || status[11:4] != 0)
      fail("BIST failed without a fault");
    check_status("after BIST", status, 8'h00, 8'h00, 8'h00);

    // Codewords before the reload are discarded
    for (int k = 0; k < stream_count; k++) begin
      tables_valid[k] = 0;
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 1));
    end
    wait_drain("after BIST, before reload");
    read_status(status);
    check_status("after BIST, before reload", status, 8'h00, 8'hFF, 8'h00);

    // And encoded after it
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, k + 2));
    wait_drain("after reload");
    read_status(status);
    check_status("after reload", status, 8'h00, 8'hFF, 8'hFF);
  endtask

  task automatic run_bist_fault();
    logic [35:0] status;
    request_march();
    wait_march(6, status);
    if (!status[2])
      fail("BIST passed with a fault at address 255");
    if (status[11:4] !== 8'hFF)
      fail($sformatf("per-partition fail bits %b, expected all set", status[11:4]));
  endtask

  task automatic run_bist_traffic();
    logic [35:0] status;
    logic [1:0] previous;
    rr_mode = 1;
    write_control(1'b0, 1'b0, previous);
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      for (int i = 0; i < 6; i++)
        void'(queue_vector_codeword(k, 1'(i), SOURCE_A_CW, (k + i) % 16));
    wait_cycles(CODE_A_CONFIG_WORDS + 200);

    // Codewords not yet started at the request may be discarded
    optional_marked = 0;
    fork
      begin
        @(request_update_event);
        for (int t = 0; t < POOL_SIZE; t++)
          if (!expected_started[t])
            expected_optional[t] = 1;
        optional_marked = 1;
      end
    join_none
    // Partitions 5 and 7 are held by their channels, which delays the drain
    for (int n = 10; n < 16; n++)
      if (n / 2 != 6)
        output_stall_percent[n] = 100;
    note("BIST requested in mid-traffic, partitions 5 and 7 stalled");
    write_control(1'b1, 1'b0, previous);
    wait (optional_marked);

    // Queue one more codeword on every stream once the request has reached
    // the partitions. It must wait for the March and then be dropped, since
    // the March leaves the tables invalid.
    wait_cycles(100);
    for (int k = 0; k < stream_count; k++) begin
      tables_valid[k] = 0;
      void'(queue_vector_codeword(k, 1'b1, SOURCE_A_CW, (k + 11) % 16));
    end
    note("codewords queued behind the request");
    wait_cycles(1400);
    for (int n = 10; n < 16; n++)
      output_stall_percent[n] = 0;
    wait_march(8, status);
    if (status[2])
      fail("BIST failed without a fault");
    wait_drain("after BIST in traffic", 30000);
    read_status(status);
    check_status("after BIST in traffic", status, 8'h00, 8'hFF, 8'h00);

    // Reload and send again
    load_all(CODE_A);
    for (int k = 0; k < stream_count; k++)
      void'(queue_vector_codeword(k, 1'b0, SOURCE_A_CW, (k + 7) % 16));
    wait_drain("after reload");
    read_status(status);
    if (status[35:28] !== 8'hFF)
      fail($sformatf("configuration-valid %b after reload", status[35:28]));
    run_frame_clear_bist();
  endtask

  task automatic run_random();
    rr_mode = 1;
    for (int k = 0; k < stream_count; k++)
      input_stall_percent[k] = $urandom_range(40);
    for (int n = 0; n < channel_count; n++)
      output_stall_percent[n] = $urandom_range(40);
    for (int k = 0; k < stream_count; k++) begin
      int code;
      code = $urandom_range(1);
      queue_config(k, code);
      for (int i = 0; i < 4; i++) begin
        case ($urandom_range(3))
          0: begin
            make_random_payload();
            void'(queue_codeword(k, 1'($urandom), tables_code[k], 1'b0));
          end
          1: begin
            code = 1 - tables_code[k];
            queue_config(k, code);
            void'(queue_vector_codeword(k, 1'($urandom), code == CODE_A ? SOURCE_A_CW : SOURCE_B_CW,
                                        $urandom_range(3)));
          end
          default:
            void'(queue_vector_codeword(k, 1'($urandom),
                                        tables_code[k] == CODE_A ? SOURCE_A_CW : SOURCE_B_CW,
                                        $urandom_range(3)));
        endcase
      end
    end
    wait_drain("random", 40000);
  endtask

  // Malformed frames that touch no table, for traffic beside a clear
  function automatic int traffic_frame(int index);
    int numbers [12];
    numbers = '{0, 1, 2, 3, 4, 5, 6, 11, 12, 13, 14, 15};
    return numbers[index % 12];
  endfunction

  task automatic queue_clear_traffic(int skip, int round);
    for (int k = 0; k < stream_count; k++) begin
      if (k == skip || stream_queue[k].size() > 300)
        continue;
      queue_malformed(traffic_frame(k + round), k);
      if ((k + round) % 4 == 0)
        void'(queue_vector_codeword(k, 1'(round), SOURCE_A_CW, (k + round) % 16));
    end
  endtask

  // Idle in Run-Test/Idle until a FRAME_CLEAR scan started now would pass
  // Update-DR in the given eighth of the clk period, and return that time
  task automatic align_update(input int bin, output realtime predicted);
    realtime start;
    int best;
    tap_select(IR_FRAME_CLEAR);
    @(posedge tck);
    start = $realtime;
    best = 0;
    for (int idle = 0; idle < 2 * PHASE_BINS; idle++)
      if (phase_bin(start + (2 * idle + 1 + 2 * CLEAR_UPDATE_STEP) * TCK_HALF_NS) == bin) begin
        best = idle;
        break;
      end
    repeat (best) @(posedge tck);
    predicted = start + (2 * best + 1 + 2 * CLEAR_UPDATE_STEP) * TCK_HALF_NS;
  endtask

  // Clear one stream while bad frames and codewords run on the others.
  // With inject set, every capture of the wait puts a bad frame on the
  // stream, and the one after the capture that reads pending at 0 must be
  // kept.
  task automatic clear_trial(input int trial, input int stream, input int bin, input int delay, input bit inject,
                             ref bit seen_one [PHASE_BINS][64], ref bit seen_zero [PHASE_BINS][64]);
    logic [8:0] captured;
    logic [35:0] status;
    logic [7:0] prior;
    logic [7:0] mask;
    realtime predicted;
    string label;
    string kind;
    int reads;
    int offset;
    kind = inject ? ", bad frames at every capture" : "";
    label = $sformatf("clear %0d of stream %0d, phase bin %0d, %0d tck to the first read%s", trial, stream, bin,
                      delay, kind);
    mask = 8'(1 << stream);

    // Quiet the stream, then give it codewords only
    queue_clear_traffic(stream, trial);
    while (stream_queue[stream].size() > 0)
      @(posedge clk);
    wait_cycles(100);
    void'(queue_vector_codeword(stream, 1'(trial), SOURCE_A_CW, trial % 16));

    // Write the mask in the chosen phase
    align_update(bin, predicted);
    write_clear(label, mask, captured);
    prior = captured[7:0];
    if (update_ns - predicted > 0.001 || predicted - update_ns > 0.001)
      fail($sformatf("bench: Update-DR at %0.3f ns, predicted %0.3f ns", update_ns, predicted));
    if (phase_bin(update_ns) != bin)
      fail($sformatf("bench: Update-DR in phase bin %0d, expected %0d", phase_bin(update_ns), bin));

    // Capture until pending reads 0, noting each capture's distance in tck
    repeat (delay) @(posedge tck);
    injected_frames = 0;
    inject_stream = stream;
    inject_on_capture = inject;
    reads = 0;
    do begin
      frame_clear_scan(8'h00, captured);
      reads++;
      offset = int'($floor((capture_ns - update_ns) / (2.0 * TCK_HALF_NS)));
      if (offset < 64) begin
        if (captured[8])
          seen_one[bin][offset] = 1;
        else
          seen_zero[bin][offset] = 1;
      end
    end while (captured[8] !== 1'b0 && reads < PENDING_READS);
    inject_on_capture = 0;
    if (captured[8] !== 1'b0)
      fail($sformatf("%s: pending still 1 after %0d reads", label, reads));

    if (!inject) begin
      check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, prior | mask);
      if (reads == 1) begin
        read_status(status, 20);
        check_errors({label, ", STATUS"}, status[19:12], prior & ~mask, prior | mask);
      end
      note($sformatf("%s: pending 0 at %0d tck after Update-DR, bits %b", label, offset, captured[7:0]));
    end else begin
      // The frame after the last capture, or one sent now, must be kept
      if (injected_frames == 0 || stream_queue[stream].size() == 0)
        queue_bad_header(stream);
      while (stream_queue[stream].size() > 0)
        @(posedge clk);
      wait_cycles(ERROR_SETTLE_CYCLES);
      read_status(status, 20);
      check_errors({label, ", STATUS after the bad frame"}, status[19:12], prior | mask, prior | mask);
      frame_clear_scan(8'h00, captured);
      check_errors({label, ", FRAME_CLEAR after the bad frame"}, captured[7:0], prior | mask, prior | mask);
      note($sformatf("%s: pending 0 at %0d tck after Update-DR, %0d bad frames, bits %b", label, offset,
                     injected_frames, captured[7:0]));
    end
  endtask

  // A second write while pending, with clk stopped at the given cycle after
  // the first Update-DR (before the write when negative), so that the clk
  // side takes the mask only after the second write
  task automatic second_write(int stop_cycle, int first, int second);
    logic [8:0] captured;
    logic [8:0] again;
    logic [7:0] expected;
    string label;
    int reads;
    if (stop_cycle < 0)
      label = "second write with clk stopped before the first";
    else
      label = $sformatf("second write with clk stopped %0d cycles after the first", stop_cycle);
    set_errors(label, 8'hFF, 8'hFF);

    reset_process_done = 0;
    if (stop_cycle < 0) begin
      stop_clk();
      reset_process_done = 1;
    end else
      fork
        begin
          @(request_update_event);
          repeat (stop_cycle) @(posedge clk);
          stop_clk();
          reset_process_done = 1;
        end
      join_none
    write_clear(label, 8'(1 << first), captured);
    wait (reset_process_done);
    frame_clear_scan(8'(1 << second), again);
    frame_clear_scan(8'h00, captured);
    if (again[8] && !captured[8])
      fail($sformatf("%s: pending fell with clk stopped", label));
    start_clk();

    // Pending at the second write decides whether it counts
    expected = 8'hFF & ~8'(1 << first);
    if (!again[8])
      expected &= ~8'(1 << second);
    wait_clear(label, captured, reads);
    check_errors(label, captured[7:0], expected);
    wait_cycles(200);
    frame_clear_scan(8'h00, captured);
    check_errors({label, ", later"}, captured[7:0], expected);
    note($sformatf("%s: pending %b at the second write, bits %b", label, again[8], captured[7:0]));
  endtask

  task automatic run_frame_clear_traffic();
    logic [8:0] captured;
    logic [7:0] after;
    bit seen_one [PHASE_BINS][64];
    bit seen_zero [PHASE_BINS][64];
    int second_stops [6];
    int trial;
    second_stops = '{-1, 0, 5, 16, 80, 160};
    note("frame clear with traffic");
    for (int b = 0; b < PHASE_BINS; b++)
      for (int i = 0; i < 64; i++) begin
        seen_one[b][i] = 0;
        seen_zero[b][i] = 0;
      end

    // Sweep the phase of Update-DR against clk and the distance of the
    // first read from the fall of pending
    trial = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++)
      for (int delay = 0; delay < 2; delay++) begin
        clear_trial(trial, trial % stream_count, bin, delay, 1'b0, seen_one, seen_zero);
        trial++;
      end
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      int first;
      first = -1;
      for (int i = 1; i < 64; i++)
        if (seen_zero[bin][i] && seen_one[bin][i - 1] && first < 0)
          first = i;
      if (first < 0)
        fail($sformatf("bench: phase bin %0d never read pending at 0 in the first tck cycle after it fell", bin));
      else
        note($sformatf("phase bin %0d: pending first reads 0 at %0d tck after Update-DR", bin, first));
    end

    // New errors from the first capture on
    for (int bin = 0; bin < PHASE_BINS; bin += 3) begin
      clear_trial(trial, trial % stream_count, bin, bin % 2, 1'b1, seen_one, seen_zero);
      trial++;
    end
    wait_drain("frame clear with traffic", 30000);

    // Streams with no error
    clear_and_check("clear of every stream", 8'hFF, after);
    check_errors("clear of every stream", after, 8'h00);
    set_errors("streams 1, 2 and 6 set", 8'h46, 8'h46);
    clear_and_check("clear of streams 0 and 2, only 2 set", 8'h05, after);
    check_errors("clear of streams 0 and 2", after, 8'h42);

    // Writes while pending
    for (int i = 0; i < 6; i++)
      second_write(second_stops[i], i % 8, (i + 3) % 8);

    // Clears with clk stopped between the acknowledgement and the status
    for (int bin = 0; bin < PHASE_BINS; bin += 4)
      for (int stop = 6; stop <= 8; stop += 2)
        for (int restart = 3; restart <= 5; restart += 2)
          clear_with_stop(bin, stop, restart, (stop + restart + bin) % 8);

    if ($test$plusargs("frame_clear_held"))
      for (int k = 0; k < stream_count; k++)
        clear_behind_padding(k);
  endtask

  // A bad header taken on the port before Update-DR while the decoder pads
  // a short codeword, so that the decoder reads it only after the clear.
  // This runs only with +frame_clear_held, because the release 1.1 RTL
  // keeps such an error where the interface's FRAME_CLEAR section has the
  // named bits show the clear.
  task automatic clear_behind_padding(int stream);
    logic [8:0] captured;
    logic [7:0] prior;
    logic [7:0] mask;
    realtime predicted;
    string label;
    int reads;
    int needed;
    bit taken;
    label = $sformatf("clear of stream %0d with a bad header behind a padded codeword", stream);
    mask = 8'(1 << stream);
    while (stream_queue[stream].size() > 0)
      @(posedge clk);
    wait_cycles(100);

    // Queue the codeword and the header 40 cycles ahead of Update-DR
    align_update(0, predicted);
    taken = 0;
    fork
      begin
        #(predicted - $realtime - 40 * period_ns);
        make_random_payload();
        needed = accepted_beats[stream] + 3;
        void'(queue_codeword(stream, 1'b0, CODE_A, 1'b0, 1));
        queue_bad_header(stream);
        @(request_update_event);
        taken = accepted_beats[stream] >= needed;
      end
    join_none
    write_clear(label, mask, captured);
    prior = captured[7:0];
    if (!taken)
      fail($sformatf("bench: %s: the bad header was not taken before Update-DR", label));
    wait_clear(label, captured, reads);
    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], prior & ~mask, mask);
    wait_cycles(400);
    frame_clear_scan(8'h00, captured);
    check_errors({label, ", FRAME_CLEAR later"}, captured[7:0], prior & ~mask, mask);
  endtask

  // A clear with clk stopped from the given cycle after Update-DR for four
  // tck cycles, started again the given number of clk cycles before a tck
  // rising edge. The first poll captures two tck cycles after that edge,
  // which is the first capture that can read pending at 0 if the
  // acknowledgement has overtaken the status return, so that only a
  // stopped clk can show the order of the two at the port.
  task automatic clear_with_stop(int bin, int stop_cycle, int restart_cycles, int stream);
    logic [8:0] captured;
    logic [7:0] prior;
    logic [7:0] mask;
    realtime predicted;
    string label;
    int reads;
    label = {$sformatf("clear of stream %0d in phase bin %0d with clk stopped %0d cycles after Update-DR", stream,
                       bin, stop_cycle), $sformatf(" and started %0d cycles before a tck edge", restart_cycles)};
    mask = 8'(1 << stream);
    set_errors(label, 8'hFF, 8'hFF);

    reset_process_done = 0;
    fork
      begin
        @(request_update_event);
        repeat (stop_cycle) @(posedge clk);
        stop_clk();
        reset_process_done = 1;
      end
    join_none
    align_update(bin, predicted);
    write_clear(label, mask, captured);
    prior = captured[7:0];
    wait (reset_process_done);

    // Restart clk just ahead of the rising edge before the first capture
    repeat (4) @(posedge tck);
    fork
      begin
        #(2.0 * TCK_HALF_NS - restart_cycles * period_ns);
        start_clk();
      end
    join_none
    wait_clear(label, captured, reads);
    check_errors(label, captured[7:0], prior & ~mask, prior | mask);
    note($sformatf("%s: pending 0 after %0d reads, bits %b", label, reads, captured[7:0]));
  endtask

  // rst_n alone during a clear of the given mask. With a negative cycle
  // rst_n is already low at the write and rises that many cycles after
  // Update-DR, else it falls that many cycles after it. A bad frame waits on
  // every stream through the reset and is taken as soon as the ports open,
  // so a clear that reached a decoder after the reset would erase it.
  task automatic clear_with_rst(int cycle_offset, logic [7:0] mask);
    logic [8:0] captured;
    string label;
    string edge_name;
    int reads;
    edge_name = cycle_offset < 0 ? "rising" : "falling";
    label = $sformatf("rst_n %s %0d cycles after the clear of %b", edge_name,
                      cycle_offset < 0 ? -cycle_offset : cycle_offset, mask);

    reset_process_done = 0;
    if (cycle_offset < 0) begin
      @(negedge clk);
      assert_rst();
      for (int k = 0; k < stream_count; k++)
        queue_bad_header(k);
    end
    fork
      begin
        @(request_update_event);
        if (cycle_offset >= 0) begin
          repeat (cycle_offset) @(posedge clk);
          #(period_ns / 4.0);
          assert_rst();
          for (int k = 0; k < stream_count; k++)
            queue_bad_header(k);
          repeat (RST_MIN_CYCLES) @(negedge clk);
        end else
          repeat (-cycle_offset) @(negedge clk);
        rst_n = 1'b1;
        reset_process_done = 1;
      end
    join_none
    frame_clear_scan(mask, captured, 1'b1);
    if (captured[8] !== 1'b0)
      fail($sformatf("%s: pending %b before the write", label, captured[8]));
    wait (reset_process_done);

    // Pending falls, and the frames after the reset keep their errors
    wait_clear(label, captured, reads);
    settle_errors();
    wait_cycles(100);
    frame_clear_scan(8'h00, captured);
    check_errors(label, captured[7:0], 8'hFF);
    note($sformatf("%s: pending 0 after %0d reads, bits %b", label, reads, captured[7:0]));
  endtask

  // trst_n alone during a clear of the given mask, placed in quarter clk
  // cycles after Update-DR, with every error bit set. The clear is issued
  // whole or not at all, pending reads 0 after trst_n, and a frame sent
  // after that read keeps its error. With first_access set, the first
  // access after trst_n writes the mask again, which must then be served.
  task automatic clear_with_trst(int quarters, logic [7:0] mask, bit first_access);
    logic [8:0] captured;
    string label;
    string kind;
    kind = first_access ? ", written again at once" : "";
    label = $sformatf("trst_n %0d.%02d cycles after the clear of %b%s", quarters / 4, 25 * (quarters % 4), mask,
                      kind);

    reset_process_done = 0;
    fork
      begin
        @(request_update_event);
        #(quarters * period_ns / 4.0);
        assert_trst();
        #(TRST_MIN_TCK * 2.0 * TCK_HALF_NS);
        release_trst();
        reset_process_done = 1;
      end
    join_none
    frame_clear_scan(mask, captured, 1'b1);
    wait (reset_process_done);

    // Whole mask or nothing
    frame_clear_scan(first_access ? mask : 8'h00, captured);
    if (captured[8] !== 1'b0)
      fail($sformatf("%s: pending %b after trst_n", label, captured[8]));
    if (captured[7:0] !== 8'hFF && captured[7:0] !== ~mask)
      fail($sformatf("%s: frame error bits %b, expected %b or %b", label, captured[7:0], 8'hFF, ~mask));
    note($sformatf("%s: bits %b after the reset", label, captured[7:0]));
    if (first_access) begin
      int reads;
      wait_clear(label, captured, reads);
      check_errors({label, ", second write"}, captured[7:0], ~mask);
    end

    // Errors sent from here on stay
    for (int k = 0; k < stream_count; k++)
      if (mask[k])
        queue_bad_header(k);
    settle_errors();
    frame_clear_scan(8'h00, captured);
    check_errors({label, ", after new errors"}, captured[7:0], 8'hFF);
  endtask

  function automatic int trst_quarters(int index);
    int cycles [8];
    cycles = '{2, 4, 8, 14, 40, 100, 160, 220};
    return index < 5 ? index : 4 * cycles[index - 5];
  endfunction

  // A clear written in the first clk cycles after rst_n rises, with the
  // write already under way when the reset falls. Its outcome on the bits
  // that rst_n cleared is trivial, so the check is that the handshake ends
  // and the next clear is served.
  task automatic clear_after_rst(int cycles_before);
    logic [8:0] captured;
    logic [7:0] after;
    realtime predicted;
    string label;
    int reads;
    label = $sformatf("clear %0d cycles after rst_n rises", cycles_before);
    align_update(0, predicted);
    reset_process_done = 0;
    fork
      begin
        @(negedge clk);
        assert_rst();
        #(predicted - $realtime - cycles_before * period_ns - period_ns / 4.0);
        rst_n = 1'b1;
        reset_process_done = 1;
      end
    join_none
    frame_clear_scan(8'h0F, captured, 1'b1);
    wait (reset_process_done);
    wait_clear(label, captured, reads);
    set_errors(label, 8'hFF, 8'hFF);
    clear_and_check(label, 8'h3C, after);
    check_errors(label, after, 8'hC3);
  endtask

  task automatic run_frame_clear_rst();
    logic [7:0] masks [6];
    int rst_cycles [10];
    masks = '{8'hFF, 8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'h3C};
    rst_cycles = '{0, 1, 2, 4, 8, 14, 40, 100, 160, 220};
    note("frame clear with rst_n");
    for (int i = 0; i < 2; i++)
      clear_with_rst(-1 - 24 * i, masks[i % 6]);
    for (int i = 0; i < 10; i++)
      clear_with_rst(rst_cycles[i], masks[i % 6]);
    for (int i = 0; i < 3; i++)
      clear_after_rst(i);
  endtask

  task automatic run_frame_clear_trst();
    logic [7:0] masks [6];
    masks = '{8'hFF, 8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'h3C};
    note("frame clear with trst_n");
    set_errors("before trst_n", 8'hFF, 8'hFF);
    for (int i = 0; i < 13; i++)
      clear_with_trst(trst_quarters(i), masks[i % 6], i % 5 == 4);
  endtask

  // A clear and a BIST request outstanding together, with clk stopped at
  // the given cycle after the BIST Update-DR so that both wait for clk
  task automatic clear_with_request(int stop_cycle, bit clear_first, logic [7:0] mask);
    logic [8:0] captured;
    logic [35:0] status;
    logic [1:0] previous;
    string label;
    int reads;
    if (clear_first)
      label = $sformatf("clear of %b and a BIST request, clear first, clk stopped before both", mask);
    else
      label = $sformatf("clear of %b and a BIST request, request first, clk stopped %0d cycles after it", mask,
                        stop_cycle);
    note(label);
    set_errors(label, 8'hFF, 8'hFF);
    write_control(1'b0, gap_stress_setting, previous);

    if (clear_first) begin
      stop_clk();
      write_clear(label, mask, captured);
      write_control(1'b1, gap_stress_setting, previous);
    end else begin
      reset_process_done = 0;
      fork
        begin
          @(request_update_event);
          repeat (stop_cycle) @(posedge clk);
          stop_clk();
          reset_process_done = 1;
        end
      join_none
      write_control(1'b1, gap_stress_setting, previous);
      wait (reset_process_done);
      write_clear(label, mask, captured);
    end
    frame_clear_scan(8'h00, captured);
    if (captured[8] !== 1'b1)
      fail($sformatf("%s: pending %b with clk stopped", label, captured[8]));
    start_clk();

    // Both are served
    wait_clear(label, captured, reads);
    check_errors({label, ", FRAME_CLEAR"}, captured[7:0], ~mask);
    wait_march(8, status);
    if (status[2])
      fail($sformatf("%s: BIST failed without a fault", label));
    check_errors({label, ", STATUS"}, status[19:12], ~mask);
  endtask

  task automatic run_frame_clear_bist();
    logic [8:0] captured;
    logic [35:0] status;
    logic [1:0] previous;
    logic [7:0] after;
    int stop_cycles [3];
    stop_cycles = '{0, 0, 160};
    note("frame clear beside BIST");

    // A clear while a March runs, then another while a second one runs
    set_errors("before the March", 8'hFF, 8'hFF);
    request_march();
    clear_and_check("clear during a March", 8'h81, after);
    check_errors("clear during a March", after, 8'h7E);
    read_status(status, 12);
    write_control(1'b1, gap_stress_setting, previous);
    clear_and_check("clear during a second March", 8'h18, after);
    check_errors("clear during a second March", after, 8'h66);
    wait_march(8, status);
    read_status(status, 12);
    if (status[0])
      wait_march(8, status);
    read_status(status);
    if (status[2])
      fail("BIST failed without a fault");
    check_errors("after two Marches", status[19:12], 8'h66);

    // Both outstanding together, each first, in each phase of the request
    for (int i = 0; i < 3; i++)
      clear_with_request(stop_cycles[i], i == 0, 8'(8'h11 << i));
  endtask

  // Main

  initial begin
    // Reset every bench variable before time moves
    stream_count = STREAMS;
    channel_count = CHANNELS;
    partition_count = PARTITIONS;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_valid = '0;
    in_last = '0;
    ch_ready = '0;
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    for (int k = 0; k < stream_count; k++) begin
      in_data[k] = '0;
      stream_queue[k].delete();
      drop_presented[k] = 0;
      input_stall_percent[k] = 0;
      accepted_beats[k] = 0;
      tables_valid[k] = 0;
      tables_code[k] = CODE_A;
      pending_at_release[k] = 0;
    end
    for (int n = 0; n < channel_count; n++) begin
      hold_after_beats[n] = -1;
      channel_held[n] = 0;
      channel_beats[n] = 0;
      channel_codewords[n] = 0;
    end
    for (int n = 0; n < channel_count; n++) begin
      output_stall_percent[n] = 0;
      received_count[n] = 0;
      parity_seen[n] = 0;
      parity_cycle[n] = 0;
      parity_stalls[n] = 0;
      expected_queue[n].delete();
    end
    for (int p = 0; p < partition_count; p++) begin
      stall_cycles[p] = 0;
      partition_starts[p].delete();
    end
    for (int t = 0; t < POOL_SIZE; t++) begin
      expected_optional[t] = 0;
      expected_started[t] = 0;
      expected_accepted[t] = 0;
    end
    for (int i = 0; i < 3; i++)
      rr_history[i] = '0;
    next_ticket = 0;
    last_output_cycle = 0;
    codewords_checked = 0;
    worst_latency = 0;
    latency_measured = 0;
    rr_mode = 0;
    rr_words_checked = 0;
    cycle = 0;
    edges_since_release = 0;
    current_ir = IR_IDCODE;
    tap_abort = 0;
    tap_in_reset_state = 1;
    tap_request_kind = 0;
    gap_stress_setting = 1'b0;
    request_served = 0;
    error_count = 0;
    update_ns = 0;
    capture_ns = 0;
    inject_stream = 0;
    inject_on_capture = 0;
    injected_frames = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus_workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    load_vectors();

    // Both resets from time 0, rst_n for its minimum length after trst_n
    repeat (TRST_MIN_TCK) @(negedge tck);
    release_trst();
    repeat (RST_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < channel_count; n++)
      ch_ready[n] = 1'b1;
    wait_cycles(RESET_ACCEPT_EDGES);
    note("out of reset");

    case (test_name)
      "virus_workload": run_virus_workload();
      "channels": run_channels();
      "config": run_config();
      "malformed": run_malformed();
      "reset_traffic": run_reset_traffic();
      "reset_tap": run_reset_tap();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_traffic": run_bist_traffic();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Summary
    if (latency_measured) begin
      note("parity latency excludes the top pipeline and the cycles in which a channel held the output");
      $display("FIGURE parity_latency %0d", worst_latency);
    end
    note($sformatf("%0d codewords checked, %0d read-return words checked, %0d errors",
                   codewords_checked, rr_words_checked, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
