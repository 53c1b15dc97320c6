// Memory BIST sequencer

module enc_bist_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_request,
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic       served,

  output logic       bist_request,
  input  logic [7:0] bist_granted,
  output logic       command_valid,
  output logic       command_write,
  output logic [7:0] command_address,
  output logic       command_data,
  output logic       command_last,
  input  logic [7:0] bist_done,
  input  logic [7:0] bist_fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_GRANT,
    STATE_MARCH,
    STATE_FINISH,
    STATE_RELEASE
  } state_t;

  logic       local_rst_n;
  state_t     state;
  logic       request_seen;
  logic       pending;
  logic       start;
  logic [2:0] element;
  logic [7:0] counter;
  logic       phase;
  logic       single_operation;
  logic       element_end;
  logic       march_end;
  logic       step_write;
  logic       step_data;
  logic       step_down;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Copy the request without reset. The copy loads in reset too, so only a later rise starts a March.
  always_ff @(posedge clk) begin
    request_seen <= start_request;
  end

  assign start = pending & (state == STATE_IDLE);

  // Acknowledge the request. In reset served takes the request level, so that a request left over
  // from before rst_n reads as served and the TAP withdraws it instead of holding it. A request held
  // behind a running March follows the level, so trst_n or a write of 0 withdraws it.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pending <= 1'b0;
      served <= start_request;
    end else begin
      if (start) begin
        pending <= 1'b0;
      end else if (start_request && !request_seen) begin
        pending <= 1'b1;
      end else if (!start_request) begin
        pending <= 1'b0;
      end
      if (start) begin
        served <= 1'b1;
      end else if (!start_request) begin
        served <= 1'b0;
      end
    end
  end

  // Decode March C- elements
  //   0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign step_write = (element == 3'd0) | (~single_operation & phase);
  assign step_data = ((element == 3'd1) | (element == 3'd3)) ? phase : (((element == 3'd2) | (element == 3'd4)) ? ~phase : 1'b0);
  assign step_down = (element == 3'd3) | (element == 3'd4);
  assign element_end = (counter == 8'd255) & (single_operation | phase);
  assign march_end = element_end & (element == 3'd5);

  // Run the March
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= STATE_IDLE;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_GRANT;
            running <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            bist_request <= 1'b1;
          end
        end
        STATE_GRANT: begin
          if (&bist_granted) begin
            state <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (&bist_done) begin
            state <= STATE_RELEASE;
            running <= 1'b0;
            done <= 1'b1;
            fail <= |bist_fail;
            bist_request <= 1'b0;
          end
        end
        default: begin
          if (bist_granted == 8'd0) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Step address and operation
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      element <= 3'd0;
      counter <= 8'd0;
      phase <= 1'b0;
    end else if (element_end) begin
      element <= element + 3'd1;
      counter <= 8'd0;
      phase <= 1'b0;
    end else if (single_operation || phase) begin
      counter <= counter + 8'd1;
      phase <= 1'b0;
    end else begin
      phase <= 1'b1;
    end
  end

  // Register the command bus
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= (state == STATE_MARCH);
    end
  end

  always_ff @(posedge clk) begin
    command_write <= step_write;
    command_address <= step_down ? ~counter : counter;
    command_data <= step_data;
    command_last <= march_end;
  end

endmodule
