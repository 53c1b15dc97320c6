// Payload buffer
module enc_payload_buffer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [63:0]       write_data,
  input  logic              read_request,
  output logic              readable,
  output logic [63:0]       read_data,

  output logic [1:0]        sram_chip_enable,
  output logic [1:0]        sram_write_enable,
  output logic [1:0][7:0]   sram_address,
  output logic [1:0][63:0]  sram_write_data,
  input  logic [1:0][63:0]  sram_read_data
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  available;
  logic        staged;
  logic [8:0]  staged_address;
  logic [63:0] staged_data;
  logic        staged_commit;
  logic        direct_commit;
  logic        read_bank_q;

  // Give a read its bank. A write that meets it waits in the staging register
  // and goes in the next cycle, when reads and writes have both moved on to
  // the other bank.
  assign staged_commit = staged && !(read_request && read_pointer[0] == staged_address[0]);
  assign direct_commit = write_valid && !(read_request && read_pointer[0] == write_pointer[0])
                         && !(staged_commit && staged_address[0] == write_pointer[0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else if (write_valid && !direct_commit)
      staged <= 1'b1;
    else if (staged_commit)
      staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_valid && !direct_commit) begin
      staged_address <= write_pointer;
      staged_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 9'd1;
      if (read_request)
        read_pointer <= read_pointer + 9'd1;
    end
  end

  // Count the beats written to the SRAMs and not yet read. The count and the
  // readable flag are chosen from sums and compares made ahead, to keep the
  // read request out of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 9'd0;
      readable <= 1'b0;
    end else begin
      case ({staged_commit, direct_commit, read_request})
        3'b001: begin
          available <= available - 9'd1;
          readable <= available != 9'd1;
        end
        3'b010,
        3'b100,
        3'b111: begin
          available <= available + 9'd1;
          readable <= 1'b1;
        end
        3'b110: begin
          available <= available + 9'd2;
          readable <= 1'b1;
        end
        default: begin
          readable <= available != 9'd0;
        end
      endcase
    end
  end

  // Drive both banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic staged_here;
    logic direct_here;
    logic read_here;

    assign staged_here = staged_commit && staged_address[0] == 1'(b);
    assign direct_here = direct_commit && write_pointer[0] == 1'(b);
    assign read_here = read_request && read_pointer[0] == 1'(b);

    assign sram_chip_enable[b] = staged_here || direct_here || read_here;
    assign sram_write_enable[b] = staged_here || direct_here;
    assign sram_address[b] = staged_here ? staged_address[8:1] : (direct_here ? write_pointer[8:1] : read_pointer[8:1]);
    assign sram_write_data[b] = staged_here ? staged_data : write_data;
  end

  // Select the bank read last cycle
  always_ff @(posedge clk) begin
    if (read_request)
      read_bank_q <= read_pointer[0];
  end

  assign read_data = sram_read_data[read_bank_q];

endmodule
