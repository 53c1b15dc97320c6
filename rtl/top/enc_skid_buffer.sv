// Register slice with registered ready

module enc_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_load;

  // Gate the handshakes in reset
  assign in_ready = rst_n & ~skid_valid;
  assign out_valid = rst_n & main_valid;

  assign accept = in_valid & in_ready;
  assign main_load = ~main_valid | out_ready;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Move data without reset
  always_ff @(posedge clk) begin
    if (main_load && skid_valid) begin
      out_data <= skid_data;
    end else if (main_load && accept) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
