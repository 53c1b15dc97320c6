// JTAG test access port

module enc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic [35:0] status,
  output logic        bist_request,
  output logic        gap_stress,

  input  logic        clear_acknowledge,
  output logic        clear_request,
  output logic [7:0]  clear_mask
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  BIST_CONTROL = 4'b0010;
  localparam logic [3:0]  STATUS = 4'b0011;
  localparam logic [3:0]  FRAME_CLEAR = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_3001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [35:0] data_shift;
  logic        served;
  logic        clear_pending;

  assign served = status[3];

  // A clear is pending from its Update-DR until the acknowledgement has fallen again
  assign clear_pending = clear_request | clear_acknowledge;

  // Follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        default: ;
      endcase
    end
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 36'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= {4'd0, IDCODE_VALUE};
        BIST_CONTROL: data_shift <= {34'd0, gap_stress, bist_request};
        STATUS: data_shift <= status;
        FRAME_CLEAR: data_shift <= {27'd0, clear_pending, status[19:12]};
        default: data_shift <= 36'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= {tdi, data_shift[31:1]};
        BIST_CONTROL: data_shift[1:0] <= {tdi, data_shift[1]};
        STATUS: data_shift <= {tdi, data_shift[35:1]};
        FRAME_CLEAR: data_shift[8:0] <= {tdi, data_shift[8:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // Write BIST_CONTROL on the falling edge in Update-DR, then withdraw the
  // request once the clk side has served it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      gap_stress <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CONTROL) begin
      bist_request <= data_shift[0];
      gap_stress <= data_shift[1];
    end else if (served) begin
      bist_request <= 1'b0;
    end
  end

  // Raise the clear request on the falling edge in Update-DR, then withdraw it once acknowledged. A write
  // while a clear is pending, or with no stream named, is ignored.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      clear_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == FRAME_CLEAR && !clear_pending && |data_shift[7:0]) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge) begin
      clear_request <= 1'b0;
    end
  end

  // Hold the mask through trst_n. It loads only with pending at 0, so the clk side never samples it
  // while it changes.
  always_ff @(negedge tck) begin
    if (state == UPDATE_DR && instruction == FRAME_CLEAR && !clear_pending && |data_shift[7:0]) begin
      clear_mask <= data_shift[7:0];
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
