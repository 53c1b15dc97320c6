// Encoder partition
module enc_part #(
  parameter int CONTEXTS     = 2,
  parameter int UNSENT_LIMIT = 92
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_channel,
  input  logic        in_last,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [1:0]  cfg_target,
  input  logic [9:0]  cfg_address,
  input  logic [63:0] cfg_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_channel,
  output logic        out_last,

  input  logic        bist_request,
  output logic        bist_granted,
  input  logic        bist_command_valid,
  input  logic        bist_command_write,
  input  logic [7:0]  bist_command_address,
  input  logic        bist_command_data,
  input  logic        bist_command_last,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        gap_stress,
  output logic        status_config_valid,
  output logic        status_discard,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Configuration
  logic                column_write;
  logic [6:0]          column_write_address;
  logic [63:0]         column_write_data;
  logic [3:0]          gap_write;
  logic [5:0]          gap_write_address;
  logic [255:0]        gap_write_data;
  logic [13:1][6:0]    t_shift;
  logic [13:0]         b0_valid;
  logic [13:0][6:0]    b0_shift;
  logic                b1_valid;
  logic [6:0]          b1_shift;
  logic [1:0]          e_valid;
  logic [1:0][6:0]     e_shift;
  logic                config_valid;
  logic                commit_mismatch;
  logic                config_write_pending;
  logic                config_allowed;

  // Intake and accumulation
  logic                intake_idle;
  logic                unsent_empty;
  logic                tag_write;
  logic                tag_channel;
  logic                tag_full;
  logic                tag_empty;
  logic                discard_event;
  logic                buffer_write;
  logic [63:0]         buffer_write_data;
  logic                table_read;
  logic [6:0]          table_address;
  logic [127:0]        column;
  logic [23:0]         entry_pair;
  logic [1:0][2:0][6:0] shift_copy;
  logic                mac_valid;
  logic                mac_context;
  logic [CONTEXTS-1:0] context_busy;
  logic [CONTEXTS-1:0] context_clear;
  logic [CONTEXTS-1:0] context_release;
  logic                accumulated;
  logic                accumulated_context;

  // Parity
  logic                parity_full;
  logic                parity_consumed;
  logic                sequencer_running;
  logic                read_context;
  logic [3:0]          fetch_row;
  logic                op_valid;
  logic [1:0]          side_kind;
  logic                base_feedback;
  logic                loop_enable;
  logic                loop_first;
  logic [1:0]          gap_row_write;
  logic                parity_write;
  logic                gap_read;
  logic [5:0]          gap_read_address;
  logic [3:0]          shift_first;
  logic [3:0]          shift_second;
  logic [3:0]          accumulator_row;
  logic [127:0]        accumulator;
  logic [255:0]        g;
  logic [127:0]        result;
  logic [13:0]         result_write;
  logic [3:0]          p1_bits;
  logic [127:0]        p1_first;
  logic [127:0]        p1_second;

  // Output
  logic                readable;
  logic                payload_read;
  logic [63:0]         payload_data;
  logic [4:0]          parity_index;
  logic [63:0]         parity_data;
  logic                payload_sent;
  logic                codeword_sent;
  logic                output_idle;
  logic                drained;

  // SRAM ports, function side and macro side
  logic [1:0]          payload_chip_enable;
  logic [1:0]          payload_write_enable;
  logic [1:0][7:0]     payload_address;
  logic [1:0][63:0]    payload_write_data;
  logic [1:0]          payload_sram_chip_enable;
  logic [1:0]          payload_sram_write_enable;
  logic [1:0][7:0]     payload_sram_address;
  logic [1:0][63:0]    payload_sram_write_data;
  logic [1:0][63:0]    payload_read_data;
  logic [3:0]          gap_chip_enable;
  logic [3:0]          gap_write_enable;
  logic [3:0][5:0]     gap_address;
  logic [255:0]        gap_sram_data;
  logic [3:0]          gap_sram_chip_enable;
  logic [3:0]          gap_sram_write_enable;
  logic [3:0][5:0]     gap_sram_address;
  logic [3:0][255:0]   gap_sram_write_data;
  logic [3:0][255:0]   gap_read_data;
  logic                column_chip_enable;
  logic [6:0]          column_address;
  logic                column_sram_chip_enable;
  logic                column_sram_write_enable;
  logic [6:0]          column_sram_address;
  logic [63:0]         column_sram_write_data;
  logic [63:0]         column_read_data;

  // Tie off the chains, which the layout stitches
  assign scan_out = 8'd0;

  // Allow configuration only while idle. The flag is registered, so a
  // codeword start in this cycle is excluded explicitly, and nothing else
  // can make the partition busy in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      config_allowed <= 1'b0;
    else
      config_allowed <= intake_idle && !(|context_busy) && !sequencer_running
                        && !tag_write && !discard_event && !bist_request && !bist_granted;
  end

  enc_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_target      (cfg_target),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .allowed         (config_allowed && !bist_request),
    .bist_granted    (bist_granted),
    .column_write    (column_write),
    .column_address  (column_write_address),
    .column_data     (column_write_data),
    .gap_write       (gap_write),
    .gap_address     (gap_write_address),
    .gap_data        (gap_write_data),
    .t_shift         (t_shift),
    .b0_valid        (b0_valid),
    .b0_shift        (b0_shift),
    .b1_valid        (b1_valid),
    .b1_shift        (b1_shift),
    .e_valid         (e_valid),
    .e_shift         (e_shift),
    .config_valid    (config_valid),
    .commit_mismatch (commit_mismatch),
    .write_pending   (config_write_pending)
  );

  assign status_config_valid = config_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_discard <= 1'b0;
    else if (discard_event || commit_mismatch)
      status_discard <= 1'b1;
  end

  // Accept codewords
  enc_intake #(
    .CONTEXTS     (CONTEXTS),
    .UNSENT_LIMIT (UNSENT_LIMIT)
  ) u_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_channel          (in_channel),
    .in_last             (in_last),
    .cfg_valid           (cfg_valid),
    .start_hold          (bist_request),
    .config_valid        (config_valid),
    .tag_full            (tag_full),
    .payload_sent        (payload_sent),
    .context_release     (context_release),
    .tag_write           (tag_write),
    .tag_channel         (tag_channel),
    .discard_event       (discard_event),
    .buffer_write        (buffer_write),
    .buffer_write_data   (buffer_write_data),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_read_data     (column_read_data),
    .column              (column),
    .entry_pair          (entry_pair),
    .shift_copy          (shift_copy),
    .mac_valid           (mac_valid),
    .mac_context         (mac_context),
    .context_busy        (context_busy),
    .context_clear       (context_clear),
    .accumulated         (accumulated),
    .accumulated_context (accumulated_context),
    .idle                (intake_idle),
    .unsent_empty        (unsent_empty)
  );

  enc_tag_queue u_tag_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (tag_write),
    .write_channel (tag_channel),
    .pop           (codeword_sent),
    .head_channel  (out_channel),
    .full          (tag_full),
    .empty         (tag_empty)
  );

  // Share the column table port
  assign column_chip_enable = column_write || table_read;
  assign column_address = column_write ? column_write_address : table_address;

  // Accumulate the columns
  enc_mac #(
    .CONTEXTS (CONTEXTS)
  ) u_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .column        (column),
    .entry_pair    (entry_pair),
    .shift_copy    (shift_copy),
    .mac_valid     (mac_valid),
    .mac_context   (mac_context),
    .context_busy  (context_busy),
    .context_clear (context_clear),
    .read_context  (read_context),
    .read_row      (accumulator_row),
    .read_data     (accumulator)
  );

  // Compute the parity
  enc_parity_sequencer #(
    .CONTEXTS (CONTEXTS)
  ) u_parity_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .accumulated         (accumulated),
    .accumulated_context (accumulated_context),
    .parity_consumed     (parity_consumed),
    .parity_full         (parity_full),
    .running             (sequencer_running),
    .context_release     (context_release),
    .read_context        (read_context),
    .fetch_row           (fetch_row),
    .op_valid            (op_valid),
    .side_kind           (side_kind),
    .base_feedback       (base_feedback),
    .loop_enable         (loop_enable),
    .loop_first          (loop_first),
    .gap_row_write       (gap_row_write),
    .parity_write        (parity_write),
    .gap_read            (gap_read),
    .gap_address         (gap_read_address),
    .shift_first         (shift_first),
    .shift_second        (shift_second)
  );

  enc_back_substitution u_back_substitution (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_row       (fetch_row),
    .op_valid        (op_valid),
    .side_kind       (side_kind),
    .base_feedback   (base_feedback),
    .loop_enable     (loop_enable),
    .loop_first      (loop_first),
    .gap_row_write   (gap_row_write),
    .parity_write    (parity_write),
    .accumulator_row (accumulator_row),
    .accumulator     (accumulator),
    .t_shift         (t_shift),
    .b0_valid        (b0_valid),
    .b0_shift        (b0_shift),
    .b1_valid        (b1_valid),
    .b1_shift        (b1_shift),
    .e_valid         (e_valid),
    .e_shift         (e_shift),
    .p1_first        (p1_first),
    .p1_second       (p1_second),
    .g               (g),
    .result          (result),
    .result_write    (result_write)
  );

  enc_gap_multiplier u_gap_multiplier (
    .clk               (clk),
    .rst_n             (rst_n),
    .gap_read          (gap_read),
    .gap_address       (gap_read_address),
    .gap_stress        (gap_stress),
    .config_write      (gap_write),
    .config_address    (gap_write_address),
    .config_data       (gap_write_data),
    .g                 (g),
    .sram_chip_enable  (gap_chip_enable),
    .sram_write_enable (gap_write_enable),
    .sram_address      (gap_address),
    .sram_write_data   (gap_sram_data),
    .sram_read_data    (gap_read_data),
    .p1_bits           (p1_bits)
  );

  enc_parity_register u_parity_register (
    .clk          (clk),
    .shift_first  (shift_first),
    .shift_second (shift_second),
    .p1_bits      (p1_bits),
    .row_write    (result_write),
    .row_data     (result),
    .p1_first     (p1_first),
    .p1_second    (p1_second),
    .read_index   (parity_index),
    .read_data    (parity_data)
  );

  // Buffer and send the codewords
  enc_payload_buffer u_payload_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_valid       (buffer_write),
    .write_data        (buffer_write_data),
    .read_request      (payload_read),
    .readable          (readable),
    .read_data         (payload_data),
    .sram_chip_enable  (payload_chip_enable),
    .sram_write_enable (payload_write_enable),
    .sram_address      (payload_address),
    .sram_write_data   (payload_write_data),
    .sram_read_data    (payload_read_data)
  );

  enc_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .readable        (readable),
    .payload_read    (payload_read),
    .payload_data    (payload_data),
    .parity_full     (parity_full),
    .parity_index    (parity_index),
    .parity_data     (parity_data),
    .parity_consumed (parity_consumed),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .payload_sent    (payload_sent),
    .codeword_sent   (codeword_sent),
    .idle            (output_idle)
  );

  // Hand the SRAMs to the memory test
  assign drained = intake_idle && !(|context_busy) && !sequencer_running && !parity_full
                   && unsent_empty && tag_empty && output_idle && !config_write_pending;

  enc_bist_collar u_bist_collar (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .bist_request              (bist_request),
    .bist_granted              (bist_granted),
    .bist_command_valid        (bist_command_valid),
    .bist_command_write        (bist_command_write),
    .bist_command_address      (bist_command_address),
    .bist_command_data         (bist_command_data),
    .bist_command_last         (bist_command_last),
    .bist_done                 (bist_done),
    .bist_fail                 (bist_fail),
    .drained                   (drained),
    .payload_chip_enable       (payload_chip_enable),
    .payload_write_enable      (payload_write_enable),
    .payload_address           (payload_address),
    .payload_write_data        (payload_write_data),
    .payload_sram_chip_enable  (payload_sram_chip_enable),
    .payload_sram_write_enable (payload_sram_write_enable),
    .payload_sram_address      (payload_sram_address),
    .payload_sram_write_data   (payload_sram_write_data),
    .payload_read_data         (payload_read_data),
    .gap_chip_enable           (gap_chip_enable),
    .gap_write_enable          (gap_write_enable),
    .gap_address               (gap_address),
    .gap_write_data            (gap_sram_data),
    .gap_sram_chip_enable      (gap_sram_chip_enable),
    .gap_sram_write_enable     (gap_sram_write_enable),
    .gap_sram_address          (gap_sram_address),
    .gap_sram_write_data       (gap_sram_write_data),
    .gap_read_data             (gap_read_data),
    .column_chip_enable        (column_chip_enable),
    .column_write_enable       (column_write),
    .column_address            (column_address),
    .column_write_data         (column_write_data),
    .column_sram_chip_enable   (column_sram_chip_enable),
    .column_sram_write_enable  (column_sram_write_enable),
    .column_sram_address       (column_sram_address),
    .column_sram_write_data    (column_sram_write_data),
    .column_read_data          (column_read_data)
  );

  // Place the SRAMs
  enc_sram_payload u_payload_even (
    .clk          (clk),
    .chip_enable  (payload_sram_chip_enable[0]),
    .write_enable (payload_sram_write_enable[0]),
    .address      (payload_sram_address[0]),
    .write_data   (payload_sram_write_data[0]),
    .read_data    (payload_read_data[0])
  );

  enc_sram_payload u_payload_odd (
    .clk          (clk),
    .chip_enable  (payload_sram_chip_enable[1]),
    .write_enable (payload_sram_write_enable[1]),
    .address      (payload_sram_address[1]),
    .write_data   (payload_sram_write_data[1]),
    .read_data    (payload_read_data[1])
  );

  enc_sram_gap u_gap0 (
    .clk          (clk),
    .chip_enable  (gap_sram_chip_enable[0]),
    .write_enable (gap_sram_write_enable[0]),
    .address      (gap_sram_address[0]),
    .write_data   (gap_sram_write_data[0]),
    .read_data    (gap_read_data[0])
  );

  enc_sram_gap u_gap1 (
    .clk          (clk),
    .chip_enable  (gap_sram_chip_enable[1]),
    .write_enable (gap_sram_write_enable[1]),
    .address      (gap_sram_address[1]),
    .write_data   (gap_sram_write_data[1]),
    .read_data    (gap_read_data[1])
  );

  enc_sram_gap u_gap2 (
    .clk          (clk),
    .chip_enable  (gap_sram_chip_enable[2]),
    .write_enable (gap_sram_write_enable[2]),
    .address      (gap_sram_address[2]),
    .write_data   (gap_sram_write_data[2]),
    .read_data    (gap_read_data[2])
  );

  enc_sram_gap u_gap3 (
    .clk          (clk),
    .chip_enable  (gap_sram_chip_enable[3]),
    .write_enable (gap_sram_write_enable[3]),
    .address      (gap_sram_address[3]),
    .write_data   (gap_sram_write_data[3]),
    .read_data    (gap_read_data[3])
  );

  enc_sram_column u_column_table (
    .clk          (clk),
    .chip_enable  (column_sram_chip_enable),
    .write_enable (column_sram_write_enable),
    .address      (column_sram_address),
    .write_data   (column_sram_write_data),
    .read_data    (column_read_data)
  );

endmodule
