// Output steering for one partition

module enc_output_steering (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_rst_n,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_channel,
  input  logic        out_last,

  output logic        even_valid,
  input  logic        even_ready,
  output logic [63:0] even_data,
  output logic        even_last,

  output logic        odd_valid,
  input  logic        odd_ready,
  output logic [63:0] odd_data,
  output logic        odd_last
);

  logic even_slice_ready;
  logic odd_slice_ready;
  logic valid_last;
  logic transfer;
  logic local_rst_n;
  logic head_known;
  logic head_channel;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Predict the channel of the next beat from the registered one. The tag is constant over a codeword and
  // the partition output arrives late in the cycle, so out_ready must not wait for out_channel.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      head_known <= 1'b0;
    end else begin
      head_known <= out_valid & ~(out_ready & out_last);
    end
  end

  always_ff @(posedge clk) begin
    head_channel <= out_channel;
  end

  // Check the prediction against the live tag
  // The check also waits for the block's rst_n port, because from a random
  // start the local reset flops can read released before reset has acted.
  always_ff @(posedge clk) begin
    if (check_rst_n && local_rst_n && head_known && out_valid) begin
      assert (out_channel == head_channel);
    end
  end

  // Stall on the addressed channel, or on either one at a codeword start
  always_comb begin
    if (!head_known) begin
      out_ready = even_slice_ready & odd_slice_ready;
    end else if (head_channel) begin
      out_ready = odd_slice_ready;
    end else begin
      out_ready = even_slice_ready;
    end
  end

  // Hand a beat to a slice only when the partition sees it taken. At a codeword start out_ready waits
  // for both slices, so the addressed slice can be ready while the beat stays.
  assign transfer = out_valid & out_ready;

  // Clear last while no beat is offered, so that ch_last is known from reset on
  assign valid_last = out_valid & out_last;

  enc_skid_buffer #(
    .WIDTH(65)
  ) u_even_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (transfer & ~out_channel),
    .in_ready  (even_slice_ready),
    .in_data   ({valid_last, out_data}),
    .out_valid (even_valid),
    .out_ready (even_ready),
    .out_data  ({even_last, even_data})
  );

  enc_skid_buffer #(
    .WIDTH(65)
  ) u_odd_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (transfer & out_channel),
    .in_ready  (odd_slice_ready),
    .in_data   ({valid_last, out_data}),
    .out_valid (odd_valid),
    .out_ready (odd_ready),
    .out_data  ({odd_last, odd_data})
  );

endmodule
