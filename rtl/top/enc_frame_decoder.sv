// Frame decoder

module enc_frame_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [63:0] stream_data,
  input  logic        stream_last,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic        in_channel,
  output logic        in_last,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [1:0]  cfg_target,
  output logic [9:0]  cfg_address,
  output logic [63:0] cfg_data,

  input  logic        frame_clear,
  output logic        frame_error
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_CODEWORD,
    STATE_PAD,
    STATE_CONFIG,
    STATE_DISCARD
  } state_t;

  localparam int BEAT_WIDTH = 79;

  logic                  local_rst_n;
  logic                  parity_ok;
  logic                  codeword_ok;
  logic                  config_form_ok;
  logic                  config_range_ok;
  logic                  beat_valid;
  logic                  beat_ready;
  logic [68:0]           beat;
  logic [63:0]           beat_data;
  logic                  beat_last;
  logic                  beat_codeword_ok;
  logic                  beat_config_ok;

  state_t                state;
  logic [7:0]            beat_index;
  logic                  channel;
  logic [1:0]            target;
  logic [9:0]            address;
  logic [11:0]           remaining;
  logic                  final_payload;
  logic                  final_config;
  logic                  frame_set;

  logic                  emit_valid;
  logic                  emit_ready;
  logic [BEAT_WIDTH-1:0] emit_beat;
  logic                  emit;
  logic                  take;

  logic                  send_valid;
  logic                  send_ready;
  logic [BEAT_WIDTH-1:0] send_beat;
  logic                  send_config;

  // Check every beat as a header ahead of the input register. The parity and range terms are ANDed in
  // after the register, so that neither the XOR tree nor the adder shares a cycle with the other checks.
  enc_header_check u_header_check (
    .header          (stream_data),
    .parity_ok       (parity_ok),
    .codeword_ok     (codeword_ok),
    .config_form_ok  (config_form_ok),
    .config_range_ok (config_range_ok)
  );

  enc_skid_buffer #(
    .WIDTH(69)
  ) u_input_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stream_valid),
    .in_ready  (stream_ready),
    .in_data   ({parity_ok, config_range_ok, config_form_ok, codeword_ok, stream_last, stream_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  assign beat_data = beat[63:0];
  assign beat_last = beat[64];
  assign beat_codeword_ok = beat[68] & beat[65];
  assign beat_config_ok = beat[68] & beat[66] & beat[67];

  assign final_payload = (beat_index == 8'd255);
  assign final_config = (remaining == 12'd1);

  // Select the beat for the partition
  always_comb begin
    emit_valid = 1'b0;
    take = 1'b0;
    case (state)
      STATE_HEADER: take = beat_valid;
      STATE_CODEWORD: begin
        emit_valid = beat_valid;
        take = beat_valid & emit_ready;
      end
      STATE_PAD: emit_valid = 1'b1;
      STATE_CONFIG: begin
        emit_valid = beat_valid;
        take = beat_valid & emit_ready;
      end
      default: take = beat_valid;
    endcase
  end

  assign beat_ready = take;
  assign emit = emit_valid & emit_ready;

  // Pack as {config, last, channel, target, address, data}
  always_comb begin
    if (state == STATE_CONFIG) begin
      emit_beat = {1'b1, 1'b0, 1'b0, target, address, beat_data};
    end else if (state == STATE_PAD) begin
      emit_beat = {1'b0, final_payload, channel, 2'd0, 10'd0, 64'd0};
    end else begin
      emit_beat = {1'b0, final_payload, channel, 2'd0, 10'd0, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Step the frame state. A clear takes the error bit down unless a set in the same cycle keeps it.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= STATE_HEADER;
      frame_error <= 1'b0;
    end else begin
      if (frame_clear) begin
        frame_error <= 1'b0;
      end
      case (state)
        STATE_HEADER: begin
          if (take) begin
            if (beat_last || (!beat_codeword_ok && !beat_config_ok)) begin
              frame_error <= 1'b1;
            end
            if (beat_last) begin
              state <= STATE_HEADER;
            end else if (beat_codeword_ok) begin
              state <= STATE_CODEWORD;
            end else if (beat_config_ok) begin
              state <= STATE_CONFIG;
            end else begin
              state <= STATE_DISCARD;
            end
          end
        end
        STATE_CODEWORD: begin
          if (take) begin
            if (final_payload && beat_last) begin
              state <= STATE_HEADER;
            end else if (final_payload) begin
              state <= STATE_DISCARD;
              frame_error <= 1'b1;
            end else if (beat_last) begin
              state <= STATE_PAD;
              frame_error <= 1'b1;
            end
          end
        end
        STATE_PAD: begin
          if (emit && final_payload) begin
            state <= STATE_HEADER;
          end
        end
        STATE_CONFIG: begin
          if (take) begin
            if (final_config && beat_last) begin
              state <= STATE_HEADER;
            end else if (final_config) begin
              state <= STATE_DISCARD;
              frame_error <= 1'b1;
            end else if (beat_last) begin
              state <= STATE_HEADER;
              frame_error <= 1'b1;
            end
          end
        end
        default: begin
          if (take && beat_last) begin
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // Check that a set in the cycle of a clear wins
  always_comb begin
    case (state)
      STATE_HEADER: frame_set = take & (beat_last | (~beat_codeword_ok & ~beat_config_ok));
      STATE_CODEWORD: frame_set = take & (final_payload ^ beat_last);
      STATE_CONFIG: frame_set = take & (final_config ^ beat_last);
      default: frame_set = 1'b0;
    endcase
  end

  assert property (@(posedge clk) disable iff (!local_rst_n) frame_clear && frame_set |=> frame_error);

  // Load the header fields and count beats
  always_ff @(posedge clk) begin
    if (state == STATE_HEADER && take) begin
      beat_index <= 8'd0;
      channel <= beat_data[43];
      target <= beat_data[41:40];
      address <= beat_data[39:30];
      remaining <= beat_data[29:18];
    end else if (emit) begin
      beat_index <= beat_index + 8'd1;
      address <= address + 10'd1;
      remaining <= remaining - 12'd1;
    end
  end

  // Register the beat next to the partition
  enc_skid_buffer #(
    .WIDTH(BEAT_WIDTH)
  ) u_output_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (emit_valid),
    .in_ready  (emit_ready),
    .in_data   (emit_beat),
    .out_valid (send_valid),
    .out_ready (send_ready),
    .out_data  (send_beat)
  );

  assign send_config = send_beat[78];
  assign send_ready = send_config ? cfg_ready : in_ready;

  assign in_valid = send_valid & ~send_config;
  assign in_last = send_beat[77];
  assign in_channel = send_beat[76];
  assign in_data = send_beat[63:0];

  assign cfg_valid = send_valid & send_config;
  assign cfg_target = send_beat[75:74];
  assign cfg_address = send_beat[73:64];
  assign cfg_data = send_beat[63:0];

endmodule
