module enc_top (clk, rr_in_valid, rr_in_data, rr_out_data, in0_valid, in0_ready, in0_data, in0_last, in1_valid, in1_ready, in1_data, in1_last);
  input clk;
  input rr_in_valid;
  input [3:0] rr_in_data;
  output [3:0] rr_out_data;
  input in0_valid;
  output in0_ready;
  input [1:0] in0_data;
  input in0_last;
  input in1_valid;
  output in1_ready;
  input [1:0] in1_data;
  input in1_last;

  wire scan_enable;
  wire west_n0;
  wire middle0;
  wire out_n0;
  wire west_n1;
  wire middle1;
  wire out_n1;
  wire west_n2;
  wire middle2;
  wire out_n2;
  wire west_n3;
  wire middle3;
  wire out_n3;
  wire ready_next0;
  wire ready_n0;
  wire skid0_0_0;
  wire data0_0_0;
  wire skid0_0_1;
  wire data0_0_1;
  wire skid0_0_2;
  wire data0_0_2;
  wire ready_next1;
  wire ready_n1;
  wire skid1_0_0;
  wire data1_0_0;
  wire skid1_0_1;
  wire data1_0_1;
  wire skid1_0_2;
  wire data1_0_2;
  wire skid1_1_0;
  wire data1_1_0;
  wire skid1_1_1;
  wire data1_1_1;
  wire skid1_1_2;
  wire data1_1_2;

  TIELOx1_ASAP7_75t_R _2001_ (.L(scan_enable));
  SDFHx1_ASAP7_75t_R \u_read_return.west_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(rr_in_data[0]),
    .QN(west_n0),
    .SE(scan_enable),
    .SI(west_n0));
  SDFHx1_ASAP7_75t_R \u_read_return.middle_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(west_n0),
    .QN(middle0),
    .SE(scan_enable),
    .SI(middle0));
  SDFHx1_ASAP7_75t_R \u_read_return.out_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(middle0),
    .QN(out_n0),
    .SE(scan_enable),
    .SI(out_n0));
  INVx1_ASAP7_75t_R _2002_ (.A(out_n0),
    .Y(rr_out_data[0]));
  SDFHx1_ASAP7_75t_R \u_read_return.west_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(rr_in_data[1]),
    .QN(west_n1),
    .SE(scan_enable),
    .SI(west_n1));
  SDFHx1_ASAP7_75t_R \u_read_return.middle_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(west_n1),
    .QN(middle1),
    .SE(scan_enable),
    .SI(middle1));
  SDFHx1_ASAP7_75t_R \u_read_return.out_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(middle1),
    .QN(out_n1),
    .SE(scan_enable),
    .SI(out_n1));
  INVx1_ASAP7_75t_R _2003_ (.A(out_n1),
    .Y(rr_out_data[1]));
  SDFHx1_ASAP7_75t_R \u_read_return.west_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(rr_in_data[2]),
    .QN(west_n2),
    .SE(scan_enable),
    .SI(west_n2));
  SDFHx1_ASAP7_75t_R \u_read_return.middle_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(west_n2),
    .QN(middle2),
    .SE(scan_enable),
    .SI(middle2));
  SDFHx1_ASAP7_75t_R \u_read_return.out_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(middle2),
    .QN(out_n2),
    .SE(scan_enable),
    .SI(out_n2));
  INVx1_ASAP7_75t_R _2004_ (.A(out_n2),
    .Y(rr_out_data[2]));
  SDFHx1_ASAP7_75t_R \u_read_return.west_data[3]$_DFFE_PP_  (.CLK(clk),
    .D(rr_in_data[3]),
    .QN(west_n3),
    .SE(scan_enable),
    .SI(west_n3));
  SDFHx1_ASAP7_75t_R \u_read_return.middle_data[3]$_DFFE_PP_  (.CLK(clk),
    .D(west_n3),
    .QN(middle3),
    .SE(scan_enable),
    .SI(middle3));
  SDFHx1_ASAP7_75t_R \u_read_return.out_data[3]$_DFFE_PP_  (.CLK(clk),
    .D(middle3),
    .QN(out_n3),
    .SE(scan_enable),
    .SI(out_n3));
  INVx1_ASAP7_75t_R _2005_ (.A(out_n3),
    .Y(rr_out_data[3]));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.in_ready$_DFF_P_  (.CLK(clk),
    .D(ready_next0),
    .QN(ready_n0),
    .SE(scan_enable),
    .SI(ready_n0));
  INVx1_ASAP7_75t_R _2006_ (.A(ready_n0),
    .Y(in0_ready));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.skid_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(in0_data[0]),
    .QN(skid0_0_0),
    .SE(scan_enable),
    .SI(skid0_0_0));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.out_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(in0_data[0]),
    .QN(data0_0_0),
    .SE(scan_enable),
    .SI(data0_0_0));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.skid_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(in0_data[1]),
    .QN(skid0_0_1),
    .SE(scan_enable),
    .SI(skid0_0_1));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.out_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(in0_data[1]),
    .QN(data0_0_1),
    .SE(scan_enable),
    .SI(data0_0_1));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.skid_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(in0_last),
    .QN(skid0_0_2),
    .SE(scan_enable),
    .SI(skid0_0_2));
  SDFHx1_ASAP7_75t_R \g_stream[0].u_ingest.g_stage[0].u_slice.out_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(in0_last),
    .QN(data0_0_2),
    .SE(scan_enable),
    .SI(data0_0_2));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.in_ready$_DFF_P_  (.CLK(clk),
    .D(ready_next1),
    .QN(ready_n1),
    .SE(scan_enable),
    .SI(ready_n1));
  INVx1_ASAP7_75t_R _2007_ (.A(ready_n1),
    .Y(in1_ready));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.skid_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(in1_data[0]),
    .QN(skid1_0_0),
    .SE(scan_enable),
    .SI(skid1_0_0));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.out_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(in1_data[0]),
    .QN(data1_0_0),
    .SE(scan_enable),
    .SI(data1_0_0));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.skid_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(in1_data[1]),
    .QN(skid1_0_1),
    .SE(scan_enable),
    .SI(skid1_0_1));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.out_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(in1_data[1]),
    .QN(data1_0_1),
    .SE(scan_enable),
    .SI(data1_0_1));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.skid_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(in1_last),
    .QN(skid1_0_2),
    .SE(scan_enable),
    .SI(skid1_0_2));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[0].u_slice.out_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(in1_last),
    .QN(data1_0_2),
    .SE(scan_enable),
    .SI(data1_0_2));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.skid_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_0),
    .QN(skid1_1_0),
    .SE(scan_enable),
    .SI(skid1_1_0));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.out_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_0),
    .QN(data1_1_0),
    .SE(scan_enable),
    .SI(data1_1_0));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.skid_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_1),
    .QN(skid1_1_1),
    .SE(scan_enable),
    .SI(skid1_1_1));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.out_data[1]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_1),
    .QN(data1_1_1),
    .SE(scan_enable),
    .SI(data1_1_1));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.skid_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_2),
    .QN(skid1_1_2),
    .SE(scan_enable),
    .SI(skid1_1_2));
  SDFHx1_ASAP7_75t_R \g_stream[1].u_ingest.g_stage[1].u_slice.out_data[2]$_DFFE_PP_  (.CLK(clk),
    .D(data1_0_2),
    .QN(data1_1_2),
    .SE(scan_enable),
    .SI(data1_1_2));
endmodule
