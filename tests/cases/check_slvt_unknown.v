module enc_part(clk, in_valid, in_ready);
  input clk;
  input in_valid;
  output in_ready;
  wire _0_;
  BUFx2_ASAP7_75t_R _1_ ( .A(in_valid), .Y(_0_) );
  BUFx2_ASAP7_75t_XL _2_ ( .A(_0_), .Y(in_ready) );
endmodule
