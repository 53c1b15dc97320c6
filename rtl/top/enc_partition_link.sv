// BIST and status pipeline to one partition

module enc_partition_link #(
  parameter int STAGES = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_request,
  input  logic       command_valid,
  input  logic       command_write,
  input  logic [7:0] command_address,
  input  logic       command_data,
  input  logic       command_last,
  input  logic       gap_stress,
  input  logic       bist_granted,
  input  logic       bist_done,
  input  logic       bist_fail,
  input  logic       frame_error,
  input  logic       discard,
  input  logic       config_valid,

  output logic       part_bist_request,
  output logic       part_command_valid,
  output logic       part_command_write,
  output logic [7:0] part_command_address,
  output logic       part_command_data,
  output logic       part_command_last,
  output logic       part_gap_stress,
  output logic       spine_bist_granted,
  output logic       spine_bist_done,
  output logic       spine_bist_fail,
  output logic       spine_frame_error,
  output logic       spine_discard,
  output logic       spine_config_valid
);

  logic       local_rst_n;
  logic [3:0] control [STAGES+1];
  logic [9:0] command [STAGES+1];
  logic [5:0] status [STAGES+1];

  assign control[0] = {bist_request, command_valid, command_last, gap_stress};
  assign command[0] = {command_write, command_address, command_data};
  assign status[0] = {bist_granted, bist_done, bist_fail, frame_error, discard, config_valid};

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Clear the control and status bits in reset, leave the command fields free
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        control[i+1] <= 4'd0;
        status[i+1] <= 6'd0;
      end else begin
        control[i+1] <= control[i];
        status[i+1] <= status[i];
      end
    end

    always_ff @(posedge clk) begin
      command[i+1] <= command[i];
    end
  end

  assign {part_bist_request, part_command_valid, part_command_last, part_gap_stress} = control[STAGES];
  assign {part_command_write, part_command_address, part_command_data} = command[STAGES];
  assign {spine_bist_granted, spine_bist_done, spine_bist_fail, spine_frame_error, spine_discard, spine_config_valid} = status[STAGES];

endmodule
