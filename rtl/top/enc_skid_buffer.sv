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

  logic             local_rst_n;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_load;

  // Take a local copy of reset to keep the region reset net small
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign accept = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;

  // Track occupancy, ready stays low through reset
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (main_load) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      in_ready <= ~(skid_valid | accept);
    end
  end

  // Move data without reset, the valid bits qualify it
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Load the skid register while it is empty, so that in_ready drives no data enables
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
