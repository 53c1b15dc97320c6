// Frame-error clear handshake

module enc_frame_clear #(
  parameter int ROUND_TRIP = 11
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tck_request,
  input  logic [7:0] tck_mask,
  output logic       acknowledge,
  output logic [7:0] clear
);

  typedef enum logic [1:0] {
    CLEAR_RESUME,
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_DONE
  } clear_state_t;

  clear_state_t state;
  logic         request;
  logic [3:0]   count;
  logic         issue;

  // Bring the request into clk without reset, so that the level is true as reset ends
  enc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tck_request),
    .q     (request)
  );

  assign issue = (state == CLEAR_IDLE) & request;

  // Step the handshake. After reset a request still high is acknowledged without a clear, because
  // the reset has cleared every error bit and a late clear would erase a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_RESUME;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        CLEAR_RESUME: begin
          state <= request ? CLEAR_DONE : CLEAR_IDLE;
          acknowledge <= request;
        end
        CLEAR_IDLE: begin
          if (request) begin
            state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (count == 4'd0) begin
            state <= request ? CLEAR_DONE : CLEAR_IDLE;
            acknowledge <= request;
          end
        end
        default: begin
          if (!request) begin
            state <= CLEAR_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Count the clear out to the decoders and the status back to the east edge
  always_ff @(posedge clk) begin
    if (issue) begin
      count <= 4'(ROUND_TRIP);
    end else if (state == CLEAR_WAIT) begin
      count <= count - 4'd1;
    end
  end

  // Take the mask once, in the cycle after the synchronized request rises. The mask has been stable
  // since before the request rose.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 8'd0;
    end else begin
      clear <= issue ? tck_mask : 8'd0;
    end
  end

endmodule
