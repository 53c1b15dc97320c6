// BIST request at a partition's reset release

module partition_request_release (
  input  logic clk,
  input  logic rst_n,
  input  logic partition_rst_n,
  input  logic bist_request
);

  logic [3:0] age;
  logic       partition_rst_n_q;

  initial age = 4'd0;

  always_ff @(posedge clk) begin
    if (age != 4'd15)
      age <= age + 4'd1;
    partition_rst_n_q <= partition_rst_n;
  end

  // Start with eight cycles of reset, which fill the reset pipeline, then
  // let rst_n do anything
  always_comb
    if (age < 4'd8)
      assume (!rst_n);

  // The partition sees no BIST request in its first cycle out of reset
  always_comb
    if (age >= 4'd10 && partition_rst_n && !partition_rst_n_q)
      assert (!bist_request);

endmodule

bind enc_top partition_request_release u_partition_request_release (
  .clk             (clk),
  .rst_n           (rst_n),
  .partition_rst_n (rst_part_n[5]),
  .bist_request    (part_bist_request[5])
);
