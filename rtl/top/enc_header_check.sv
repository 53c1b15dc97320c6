// Frame header check

module enc_header_check (
  input  logic [63:0] header,
  output logic        parity_ok,
  output logic        codeword_ok,
  output logic        config_form_ok,
  output logic        config_range_ok
);

  logic        fields_ok;
  logic [3:0]  kind;
  logic [1:0]  target;
  logic [9:0]  address;
  logic [11:0] count;
  logic [12:0] end_address;
  logic [12:0] limit;
  logic        alignment_ok;

  assign kind = header[47:44];
  assign target = header[41:40];
  assign address = header[39:30];
  assign count = header[29:18];

  // Check marker, reserved bits and even parity
  assign fields_ok = (header[63:48] == 16'hC5A3) & ~header[42] & (header[17:1] == 17'd0);
  assign parity_ok = ~(^header);

  assign codeword_ok = fields_ok & (kind == 4'h1) & (target == 2'd0) & (address == 10'd0) & (count == 12'd256);

  // Check the range. The limit of 1 for a commit also forces address 0 and count 1.
  assign end_address = {3'd0, address} + {1'd0, count};

  always_comb begin
    case (target)
      2'd0: limit = 13'd128;
      2'd1: limit = 13'd1024;
      2'd2: limit = 13'd16;
      default: limit = 13'd1;
    endcase
  end

  assign config_range_ok = (count != 12'd0) & (end_address <= limit);
  assign alignment_ok = (target != 2'd1) | ((address[1:0] == 2'd0) & (count[1:0] == 2'd0));

  assign config_form_ok = fields_ok & (kind == 4'h2) & alignment_ok;

endmodule
