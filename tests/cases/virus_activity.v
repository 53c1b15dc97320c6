module enc_part (clk, gap_stress);
  input clk;
  input gap_stress;

  wire sram_clock;
  wire chip_enable;
  wire write_enable;
  wire _0001_;
  wire _0002_;
  wire _0003_;
  wire _0004_;
  wire _0005_;
  wire _0006_;
  wire _0007_;
  wire _0008_;
  wire _0009_;
  wire _0010_;
  wire stress_q;

  BUFx10_ASAP7_75t_R u_gap0_u_sram_clock_driver (.A(clk),
    .Y(sram_clock));
  fakeram7_64x256 \u_gap0.u_sram  (.we_in(write_enable),
    .ce_in(chip_enable),
    .clk(sram_clock),
    .addr_in({_0001_,
    _0002_}),
    .wd_in({_0003_,
    _0003_}),
    .rd_out({_0004_,
    _0005_}));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.stress$_SDFF_PP0_  (.CLK(clk),
    .D(gap_stress),
    .QN(stress_q),
    .SE(_0003_),
    .SI(_0003_));
  INVx1_ASAP7_75t_R _1001_ (.A(stress_q),
    .Y(chip_enable));
  TIELOx1_ASAP7_75t_R _1002_ (.L(write_enable));
  AND2x2_ASAP7_75t_R _1003_ (.A(_0004_),
    .B(_0005_),
    .Y(_0006_));
  XOR2xp5_ASAP7_75t_R _1004_ (.A(_0004_),
    .B(_0005_),
    .Y(_0007_));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[0]$_DFF_P_  (.CLK(clk),
    .D(_0006_),
    .QN(_0008_),
    .SE(_0003_),
    .SI(_0003_));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[1]$_DFF_P_  (.CLK(clk),
    .D(_0007_),
    .QN(_0009_),
    .SE(_0003_),
    .SI(_0003_));
  XNOR2xp5_ASAP7_75t_R _1005_ (.A(_0008_),
    .B(_0009_),
    .Y(_0010_));
  assign _0001_ = stress_q;
  assign _0002_ = stress_q;
endmodule
