// Stitched partition with a broken scan enable on chain 2

module enc_part (clk,
    rst_n,
    in_valid,
    in_ready,
    in_data,
    in_channel,
    in_last,
    cfg_valid,
    cfg_ready,
    cfg_target,
    cfg_address,
    cfg_data,
    out_valid,
    out_ready,
    out_data,
    out_channel,
    out_last,
    bist_request,
    bist_granted,
    bist_command_valid,
    bist_command_write,
    bist_command_address,
    bist_command_data,
    bist_command_last,
    bist_done,
    bist_fail,
    gap_stress,
    status_config_valid,
    status_discard,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input in_valid;
 output in_ready;
 input [63:0] in_data;
 input in_channel;
 input in_last;
 input cfg_valid;
 output cfg_ready;
 input [1:0] cfg_target;
 input [9:0] cfg_address;
 input [63:0] cfg_data;
 output out_valid;
 input out_ready;
 output [63:0] out_data;
 output out_channel;
 output out_last;
 input bist_request;
 output bist_granted;
 input bist_command_valid;
 input bist_command_write;
 input [7:0] bist_command_address;
 input bist_command_data;
 input bist_command_last;
 output bist_done;
 output bist_fail;
 input gap_stress;
 output status_config_valid;
 output status_discard;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_low;
 wire [2:0] chain0;
 wire [2:0] chain1;
 wire [2:0] chain2;
 wire [2:0] chain3;
 wire [2:0] chain4;
 wire [2:0] chain5;
 wire [2:0] chain6;
 wire [2:0] chain7;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 assign in_ready = tie_low;
 assign cfg_ready = tie_low;
 assign out_valid = tie_low;
 assign out_channel = tie_low;
 assign out_last = tie_low;
 assign bist_granted = tie_low;
 assign bist_done = tie_low;
 assign bist_fail = tie_low;
 assign status_config_valid = tie_low;
 assign status_discard = tie_low;
 assign out_data = 64'h0;

 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk),
    .QN(chain0[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(clk),
    .QN(chain0[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0[0]));
 SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(clk),
    .QN(chain0[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0[2]),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(clk),
    .QN(chain1[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(clk),
    .QN(chain1[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1[0]));
 SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(clk),
    .QN(chain1[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1[2]),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(clk),
    .QN(chain2[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk),
    .QN(chain2[1]),
    .D(tie_low),
    .SE(tie_low),
    .SI(chain2[0]));
 SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(clk),
    .QN(chain2[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2[2]),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk),
    .QN(chain3[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(clk),
    .QN(chain3[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3[0]));
 SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(clk),
    .QN(chain3[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain3[2]),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(clk),
    .QN(chain4[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(clk),
    .QN(chain4[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4[0]));
 SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(clk),
    .QN(chain4[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(chain4[2]),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop_5_0 (.CLK(clk),
    .QN(chain5[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(clk),
    .QN(chain5[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5[0]));
 SDFHx1_ASAP7_75t_R flop_5_2 (.CLK(clk),
    .QN(chain5[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(chain5[2]),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(clk),
    .QN(chain6[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R flop_6_1 (.CLK(clk),
    .QN(chain6[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6[0]));
 SDFHx1_ASAP7_75t_R flop_6_2 (.CLK(clk),
    .QN(chain6[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(chain6[2]),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop_7_0 (.CLK(clk),
    .QN(chain7[0]),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R flop_7_1 (.CLK(clk),
    .QN(chain7[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7[0]));
 SDFHx1_ASAP7_75t_R flop_7_2 (.CLK(clk),
    .QN(chain7[2]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(chain7[2]),
    .Y(scan_out[7]));
endmodule
