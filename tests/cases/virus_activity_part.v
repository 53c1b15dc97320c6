module enc_part (clk, gap_stress);
  input clk;
  input gap_stress;

  wire stress_n;
  wire address_n;
  wire read_enable0;
  wire read_enable1;
  wire write_enable;
  wire data00;
  wire data01;
  wire data10;
  wire data11;
  wire leaf0;
  wire leaf1;
  wire leaf2;
  wire leaf3;
  wire partial0_n;
  wire partial1_n;
  wire partial2_n;
  wire partial3_n;
  wire fold0;
  wire fold1;

  fakeram7_64x256 \u_gap0.u_sram  (.we_in(write_enable),
    .ce_in(read_enable0),
    .clk(clk),
    .addr_in({address_n,
    stress_n}),
    .wd_in({write_enable,
    write_enable}),
    .rd_out({data01,
    data00}));
  fakeram7_64x256 \u_gap1.u_sram  (.we_in(write_enable),
    .ce_in(read_enable1),
    .clk(clk),
    .addr_in({address_n,
    stress_n}),
    .wd_in({write_enable,
    write_enable}),
    .rd_out({data11,
    data10}));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.stress$_SDFF_PP0_  (.CLK(clk),
    .D(gap_stress),
    .QN(stress_n),
    .SE(write_enable),
    .SI(write_enable));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.address[0]$_DFF_P_  (.CLK(clk),
    .D(address_n),
    .QN(address_n),
    .SE(write_enable),
    .SI(write_enable));
  INVx1_ASAP7_75t_R _1001_ (.A(stress_n),
    .Y(read_enable0));
  INVx1_ASAP7_75t_R _1002_ (.A(stress_n),
    .Y(read_enable1));
  TIELOx1_ASAP7_75t_R _1003_ (.L(write_enable));
  AND2x2_ASAP7_75t_R _1004_ (.A(data00),
    .B(data10),
    .Y(leaf0));
  XOR2xp5_ASAP7_75t_R _1005_ (.A(data00),
    .B(data11),
    .Y(leaf1));
  XOR2xp5_ASAP7_75t_R _1006_ (.A(data01),
    .B(data10),
    .Y(leaf2));
  AND2x2_ASAP7_75t_R _1007_ (.A(data01),
    .B(data11),
    .Y(leaf3));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[0]$_DFF_P_  (.CLK(clk),
    .D(leaf0),
    .QN(partial0_n),
    .SE(write_enable),
    .SI(write_enable));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[1]$_DFF_P_  (.CLK(clk),
    .D(leaf1),
    .QN(partial1_n),
    .SE(write_enable),
    .SI(write_enable));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[2]$_DFF_P_  (.CLK(clk),
    .D(leaf2),
    .QN(partial2_n),
    .SE(write_enable),
    .SI(write_enable));
  SDFHx1_ASAP7_75t_R \u_gap_multiplier.partial[3]$_DFF_P_  (.CLK(clk),
    .D(leaf3),
    .QN(partial3_n),
    .SE(write_enable),
    .SI(write_enable));
  XNOR2xp5_ASAP7_75t_R _1008_ (.A(partial0_n),
    .B(partial1_n),
    .Y(fold0));
  XNOR2xp5_ASAP7_75t_R _1009_ (.A(partial2_n),
    .B(partial3_n),
    .Y(fold1));
endmodule
