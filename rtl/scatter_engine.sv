// =============================================================================
// scatter_engine.sv
// Triggered-operation scatter engine, top level
// =============================================================================

module scatter_engine #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic [127:0] host_cmd_tdata,
  input  logic         host_cmd_tvalid,
  input  logic         host_cmd_tlast,
  output logic         host_cmd_tready,

  output logic [63:0]  host_event_tdata,
  output logic         host_event_tvalid,
  input  logic         host_event_tready,

  input  logic [31:0]  counter_event_data,
  input  logic         counter_event_valid,
  output logic         counter_event_ready,

  input  logic [31:0]  ack_data,
  input  logic         ack_valid,
  output logic         ack_ready,

  output logic [127:0] tx0_data,
  output logic         tx0_valid,
  input  logic         tx0_ready,

  output logic [127:0] tx1_data,
  output logic         tx1_valid,
  input  logic         tx1_ready,

  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_rst_n_sync;
  logic core_reset;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Host side and command decoder
  // ---------------------------------------------------------------------------
  logic         core_ready;
  logic         command_reset;
  logic         command_valid;
  logic [127:0] command_data;
  logic         command_last;
  logic         command_too_long;
  logic         command_ready;

  logic         notify_valid;
  logic [63:0]  notify_data;
  logic         notify_ready;
  logic         list_done_valid;
  logic [63:0]  list_done_data;
  logic         list_done_ready;
  logic         discard_valid;
  logic [63:0]  discard_data;
  logic         discard_ready;

  host_interface u_host_interface (
    .host_clk          (host_clk),
    .host_rst_n        (host_rst_n),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_enable       (scan_enable),
    .host_cmd_tdata    (host_cmd_tdata),
    .host_cmd_tvalid   (host_cmd_tvalid),
    .host_cmd_tlast    (host_cmd_tlast),
    .host_cmd_tready   (host_cmd_tready),
    .host_event_tdata  (host_event_tdata),
    .host_event_tvalid (host_event_tvalid),
    .host_event_tready (host_event_tready),
    .core_ready        (core_ready),
    .command_reset     (command_reset),
    .command_valid     (command_valid),
    .command_data      (command_data),
    .command_last      (command_last),
    .command_too_long  (command_too_long),
    .command_ready     (command_ready),
    .notify_valid      (notify_valid),
    .notify_data       (notify_data),
    .notify_ready      (notify_ready),
    .list_done_valid   (list_done_valid),
    .list_done_data    (list_done_data),
    .list_done_ready   (list_done_ready),
    .discard_valid     (discard_valid),
    .discard_data      (discard_data),
    .discard_ready     (discard_ready)
  );

  logic         list_write_valid;
  logic [8:0]   list_write_address;
  logic [127:0] list_write_data;
  logic         list_write_ready;
  logic         rank_write_valid;
  logic [6:0]   rank_write_address;
  logic [63:0]  rank_write_data;
  logic         payload_write_valid;
  logic [3:0]   payload_write_entry;
  logic [56:0]  payload_write_data;
  logic [15:0]  resend_delay;
  logic         host_update_valid;
  logic         host_update_arm;
  logic [8:0]   host_update_counter;
  logic [23:0]  host_update_value;
  logic [8:0]   host_update_head;
  logic         host_update_notify;
  logic         host_update_ready;

  command_decoder u_command_decoder (
    .clk                 (core_clk),
    .reset               (command_reset),
    .core_reset          (core_reset),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_last        (command_last),
    .command_too_long    (command_too_long),
    .command_ready       (command_ready),
    .list_write_valid    (list_write_valid),
    .list_write_address  (list_write_address),
    .list_write_data     (list_write_data),
    .list_write_ready    (list_write_ready),
    .rank_write_valid    (rank_write_valid),
    .rank_write_address  (rank_write_address),
    .rank_write_data     (rank_write_data),
    .payload_write_valid (payload_write_valid),
    .payload_write_entry (payload_write_entry),
    .payload_write_data  (payload_write_data),
    .resend_delay        (resend_delay),
    .host_update_valid   (host_update_valid),
    .host_update_arm     (host_update_arm),
    .host_update_counter (host_update_counter),
    .host_update_value   (host_update_value),
    .host_update_head    (host_update_head),
    .host_update_notify  (host_update_notify),
    .host_update_ready   (host_update_ready),
    .discard_valid       (discard_valid),
    .discard_data        (discard_data),
    .discard_ready       (discard_ready)
  );

  // ---------------------------------------------------------------------------
  // Counters and resends
  // ---------------------------------------------------------------------------
  logic       nack_valid;
  logic [8:0] nack_descriptor;
  logic [8:0] nack_rank;
  logic [8:0] nack_index;
  logic       nack_ready;
  logic       fire_valid;
  logic [8:0] fire_head;
  logic [8:0] fire_counter;
  logic       fire_ready;

  counter_unit u_counter_unit (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_enable         (scan_enable),
    .counter_event_data  (counter_event_data),
    .counter_event_valid (counter_event_valid),
    .counter_event_ready (counter_event_ready),
    .ack_data            (ack_data),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .host_update_valid   (host_update_valid),
    .host_update_arm     (host_update_arm),
    .host_update_counter (host_update_counter),
    .host_update_value   (host_update_value),
    .host_update_head    (host_update_head),
    .host_update_notify  (host_update_notify),
    .host_update_ready   (host_update_ready),
    .nack_valid          (nack_valid),
    .nack_descriptor     (nack_descriptor),
    .nack_rank           (nack_rank),
    .nack_index          (nack_index),
    .nack_ready          (nack_ready),
    .fire_valid          (fire_valid),
    .fire_head           (fire_head),
    .fire_counter        (fire_counter),
    .fire_ready          (fire_ready),
    .notify_valid        (notify_valid),
    .notify_data         (notify_data),
    .notify_ready        (notify_ready),
    .ready               (core_ready)
  );

  logic       resend_valid;
  logic [8:0] resend_descriptor;
  logic [8:0] resend_rank;
  logic [8:0] resend_index;
  logic       resend_ready;

  resend_unit u_resend_unit (
    .clk               (core_clk),
    .reset             (core_reset),
    .resend_delay      (resend_delay),
    .nack_valid        (nack_valid),
    .nack_descriptor   (nack_descriptor),
    .nack_rank         (nack_rank),
    .nack_index        (nack_index),
    .nack_ready        (nack_ready),
    .resend_valid      (resend_valid),
    .resend_descriptor (resend_descriptor),
    .resend_rank       (resend_rank),
    .resend_index      (resend_index),
    .resend_ready      (resend_ready)
  );

  // ---------------------------------------------------------------------------
  // List scheduler, payload table and crossbar
  // ---------------------------------------------------------------------------
  logic [1:0]          job_valid;
  logic [1:0][127:0]   job_descriptor;
  logic [1:0][8:0]     job_address;
  logic [1:0]          job_resend;
  logic [1:0][8:0]     job_rank;
  logic [1:0][8:0]     job_index;
  logic [1:0][56:0]    job_payload;
  logic [1:0]          job_ready;

  list_scheduler u_list_scheduler (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .list_write_valid   (list_write_valid),
    .list_write_address (list_write_address),
    .list_write_data    (list_write_data),
    .list_write_ready   (list_write_ready),
    .fire_valid         (fire_valid),
    .fire_head          (fire_head),
    .fire_counter       (fire_counter),
    .fire_ready         (fire_ready),
    .resend_valid       (resend_valid),
    .resend_descriptor  (resend_descriptor),
    .resend_rank        (resend_rank),
    .resend_index       (resend_index),
    .resend_ready       (resend_ready),
    .job_valid          (job_valid),
    .job_descriptor     (job_descriptor),
    .job_address        (job_address),
    .job_resend         (job_resend),
    .job_rank           (job_rank),
    .job_index          (job_index),
    .job_ready          (job_ready),
    .list_done_valid    (list_done_valid),
    .list_done_data     (list_done_data),
    .list_done_ready    (list_done_ready)
  );

  logic [3:0]          lane_valid;
  logic [3:0][127:0]   lane_descriptor;
  logic [3:0][8:0]     lane_address;
  logic [3:0]          lane_resend;
  logic [3:0][8:0]     lane_rank;
  logic [3:0][8:0]     lane_index;
  logic [3:0][56:0]    lane_payload;
  logic [3:0]          lane_ready;
  logic [3:0]          lane_idle;

  // Each job slot reads its entry in the cycle in which the crossbar hands
  // it to a lane, so the lane gets the entry as it stands then. A write in
  // that cycle lands at the same edge, and the lane takes the old entry.
  logic [1:0][3:0]     payload_read_entry;

  assign payload_read_entry[0] = job_descriptor[0][18:15];
  assign payload_read_entry[1] = job_descriptor[1][18:15];

  payload_table u_payload_table (
    .clk         (core_clk),
    .scan_enable (scan_enable),
    .write_valid (payload_write_valid),
    .write_entry (payload_write_entry),
    .write_data  (payload_write_data),
    .read_entry  (payload_read_entry),
    .read_data   (job_payload)
  );

  lane_crossbar #(
    .LANES (LANES)
  ) u_lane_crossbar (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .job_valid       (job_valid),
    .job_descriptor  (job_descriptor),
    .job_address     (job_address),
    .job_resend      (job_resend),
    .job_rank        (job_rank),
    .job_index       (job_index),
    .job_payload     (job_payload),
    .job_ready       (job_ready),
    .lane_valid      (lane_valid),
    .lane_descriptor (lane_descriptor),
    .lane_address    (lane_address),
    .lane_resend     (lane_resend),
    .lane_rank       (lane_rank),
    .lane_index      (lane_index),
    .lane_payload    (lane_payload),
    .lane_ready      (lane_ready),
    .lane_idle       (lane_idle)
  );

  // ---------------------------------------------------------------------------
  // Expansion lanes and rank replicas
  // ---------------------------------------------------------------------------
  // With LANES = 3 the fourth lane takes only resend jobs, so all four
  // replicas are always read.
  logic [3:0]          rank_read_enable;
  logic [3:0][6:0]     rank_read_address;
  logic [3:0][63:0]    rank_read_data;
  logic                rank_read_grant;

  logic [3:0]          header_valid;
  logic [3:0][127:0]   header_data;
  logic [3:0]          header_fence;
  logic [3:0]          header_ready;

  // Rank writes go to every replica at once, ahead of lane lookups
  assign rank_read_grant = ~rank_write_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    expansion_lane u_lane (
      .clk               (core_clk),
      .reset             (core_reset),
      .scan_enable       (scan_enable),
      .job_valid         (lane_valid[lane]),
      .job_descriptor    (lane_descriptor[lane]),
      .job_address       (lane_address[lane]),
      .job_resend        (lane_resend[lane]),
      .job_rank          (lane_rank[lane]),
      .job_index         (lane_index[lane]),
      .job_payload       (lane_payload[lane]),
      .job_ready         (lane_ready[lane]),
      .idle              (lane_idle[lane]),
      .rank_read_enable  (rank_read_enable[lane]),
      .rank_read_address (rank_read_address[lane]),
      .rank_read_grant   (rank_read_grant),
      .rank_read_data    (rank_read_data[lane]),
      .header_valid      (header_valid[lane]),
      .header_data       (header_data[lane]),
      .header_fence      (header_fence[lane]),
      .header_ready      (header_ready[lane])
    );
  end

  for (genvar replica = 0; replica < 4; replica++) begin : gen_rank
    logic       rank_enable;
    logic [6:0] rank_address;

    assign rank_enable  = rank_write_valid | rank_read_enable[replica];
    assign rank_address = rank_write_valid ? rank_write_address : rank_read_address[replica];

    rank_ram u_rank_ram (
      .clk          (core_clk),
      .enable       (rank_enable),
      .write_enable (rank_write_valid),
      .address      (rank_address),
      .write_data   (rank_write_data),
      .read_data    (rank_read_data[replica])
    );
  end

  // ---------------------------------------------------------------------------
  // Header queue and transmit ports
  // ---------------------------------------------------------------------------
  header_queue u_header_queue (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_enable  (scan_enable),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_fence (header_fence),
    .header_ready (header_ready),
    .lane_idle    (lane_idle),
    .tx0_data     (tx0_data),
    .tx0_valid    (tx0_valid),
    .tx0_ready    (tx0_ready),
    .tx1_data     (tx1_data),
    .tx1_valid    (tx1_valid),
    .tx1_ready    (tx1_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The flow stitches the chains after placement and rewires these ports.
  assign scan_out = '0;

endmodule
