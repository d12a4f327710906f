// =============================================================================
// host_interface.sv
// Host command and event ports with clock crossing
// =============================================================================

module host_interface (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_enable,

  input  logic [127:0] host_cmd_tdata,
  input  logic         host_cmd_tvalid,
  input  logic         host_cmd_tlast,
  output logic         host_cmd_tready,

  output logic [63:0]  host_event_tdata,
  output logic         host_event_tvalid,
  input  logic         host_event_tready,

  input  logic         core_ready,
  output logic         command_reset,

  output logic         command_valid,
  output logic [127:0] command_data,
  output logic         command_last,
  output logic         command_too_long,
  input  logic         command_ready,

  input  logic         notify_valid,
  input  logic [63:0]  notify_data,
  output logic         notify_ready,
  input  logic         list_done_valid,
  input  logic [63:0]  list_done_data,
  output logic         list_done_ready,
  input  logic         discard_valid,
  input  logic [63:0]  discard_data,
  output logic         discard_ready
);

  // ---------------------------------------------------------------------------
  // Host reset and core status
  // ---------------------------------------------------------------------------
  logic host_rst_n_sync;
  logic host_close;
  logic host_reset;
  logic core_ready_host;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_reset_sync (
    .clk (host_clk),
    .d   (host_rst_n),
    .q   (host_rst_n_sync)
  );

  // The synchronized reset first closes the command port, and the host side
  // is reset a cycle later, so no beat is taken by logic that is in reset.
  assign host_close = ~host_rst_n_sync;

  always_ff @(posedge host_clk) begin
    host_reset <= host_close;
  end

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_ready_sync (
    .clk (host_clk),
    .d   (core_ready),
    .q   (core_ready_host)
  );

  // ---------------------------------------------------------------------------
  // Command pin register
  // ---------------------------------------------------------------------------
  logic         beat_take;
  logic         beat_clk;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  assign beat_take = host_cmd_tvalid && host_cmd_tready;

  clock_gate u_beat_gate (
    .clk         (host_clk),
    .enable      (beat_take || host_reset),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= host_cmd_tdata;
    beat_last <= host_cmd_tlast;
  end

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Command receive
  // ---------------------------------------------------------------------------
  // beat_count holds the beats of the open command that stand in the FIFO. At
  // eight the command is over-long: its entries are rewound, further beats are
  // dropped, and its last beat writes one too_long entry with the opcode.
  logic [3:0]   beat_count;
  logic [3:0]   opcode;
  logic         in_packet;
  logic         packet_open;
  logic         skip;
  logic         over_long;
  logic         beat_keep;

  logic         command_write;
  logic [129:0] command_entry;
  logic         command_rewind;
  logic         command_active;
  logic         command_open;
  logic [3:0]   command_free;
  logic         command_space;
  logic         drop_pending;

  logic         command_read_active;
  logic [129:0] command_word;

  assign over_long      = beat_count[3];
  assign beat_keep      = beat_valid && command_active && !skip;
  assign command_write  = beat_keep && (!over_long || beat_last);
  assign command_rewind = beat_keep && over_long;
  assign command_entry  = {over_long, beat_last, beat_data[127:4], over_long ? opcode : beat_data[3:0]};
  assign packet_open    = beat_valid ? !beat_last : in_packet;

  always_ff @(posedge host_clk) begin
    if (!command_active) begin
      beat_count <= '0;
    end else if (beat_keep) begin
      if (beat_last) begin
        beat_count <= '0;
      end else if (!over_long) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (beat_keep && beat_count == 4'd0) begin
      opcode <= beat_data[3:0];
    end
  end

  // The in-packet flag sees a reset from the core side only through the
  // FIFO, so the rest of a command cut by it is skipped up to its last beat.
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      in_packet <= 1'b0;
      skip <= 1'b0;
    end else begin
      in_packet <= packet_open;
      if (!command_active) begin
        skip <= packet_open;
      end else if (beat_valid && beat_last) begin
        skip <= 1'b0;
      end
    end
  end

  // Ready one cycle ahead. The beat in the pin register and a beat that may be
  // taken now both count against the free entries. An over-long command with
  // nothing in flight is taken into the drop path without space.
  assign command_space = command_free > ({3'b000, beat_valid} + {3'b000, host_cmd_tready});
  assign drop_pending  = over_long && !beat_valid && !host_cmd_tready;

  // The port closes as soon as either reset reaches the host side, a cycle
  // before the FIFO's write side is reset.
  always_ff @(posedge host_clk) begin
    if (host_close) begin
      host_cmd_tready <= 1'b0;
    end else begin
      host_cmd_tready <= command_open && core_ready_host && (command_space || drop_pending);
    end
  end

  // ---------------------------------------------------------------------------
  // Command FIFO
  // ---------------------------------------------------------------------------
  async_fifo #(
    .WIDTH (130)
  ) u_command_fifo (
    .scan_enable    (scan_enable),
    .write_clk      (host_clk),
    .write_reset    (host_reset),
    .write_valid    (command_write),
    .write_data     (command_entry),
    .write_commit   (beat_last),
    .write_rewind   (command_rewind),
    .write_active   (command_active),
    .write_open     (command_open),
    .write_free     (command_free),
    .read_clk       (core_clk),
    .read_reset     (core_reset),
    .read_active    (command_read_active),
    .read_valid     (command_valid),
    .read_data      (command_word),
    .read_ready     (command_ready)
  );

  assign command_too_long = command_word[129];
  assign command_last     = command_word[128];
  assign command_data     = command_word[127:0];
  assign command_reset    = core_reset | !command_read_active;

  // ---------------------------------------------------------------------------
  // Event merge
  // ---------------------------------------------------------------------------
  // Round robin over NOTIFY, LIST_DONE and DISCARD; turn names the source that
  // has priority in this cycle.
  logic [2:0]  event_grant;
  logic [1:0]  event_turn;
  logic        event_valid;
  logic [63:0] event_data;
  logic        event_load;
  logic        event_clk;
  logic        event_write;
  logic        event_active;
  logic [3:0]  event_free;
  logic        unused_event_read_active;

  always_comb begin
    event_grant = 3'b000;
    case (event_turn)
      2'd1: begin
        if (list_done_valid) begin
          event_grant = 3'b010;
        end else if (discard_valid) begin
          event_grant = 3'b100;
        end else if (notify_valid) begin
          event_grant = 3'b001;
        end
      end
      2'd2: begin
        if (discard_valid) begin
          event_grant = 3'b100;
        end else if (notify_valid) begin
          event_grant = 3'b001;
        end else if (list_done_valid) begin
          event_grant = 3'b010;
        end
      end
      default: begin
        if (notify_valid) begin
          event_grant = 3'b001;
        end else if (list_done_valid) begin
          event_grant = 3'b010;
        end else if (discard_valid) begin
          event_grant = 3'b100;
        end
      end
    endcase
  end

  assign event_write     = event_valid && event_active && (event_free != 4'd0);
  assign event_load      = (!event_valid || event_write) && (notify_valid || list_done_valid || discard_valid);
  assign notify_ready    = (!event_valid || event_write) && event_grant[0];
  assign list_done_ready = (!event_valid || event_write) && event_grant[1];
  assign discard_ready   = (!event_valid || event_write) && event_grant[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
      event_turn <= 2'd0;
    end else if (event_load) begin
      event_valid <= 1'b1;
      if (event_grant[0]) begin
        event_turn <= 2'd1;
      end else if (event_grant[1]) begin
        event_turn <= 2'd2;
      end else begin
        event_turn <= 2'd0;
      end
    end else if (event_write) begin
      event_valid <= 1'b0;
    end
  end

  clock_gate u_event_gate (
    .clk         (core_clk),
    .enable      (event_load || core_reset),
    .test_enable (scan_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= ({64{event_grant[0]}} & notify_data)
                | ({64{event_grant[1]}} & list_done_data)
                | ({64{event_grant[2]}} & discard_data);
  end

  // ---------------------------------------------------------------------------
  // Event FIFO
  // ---------------------------------------------------------------------------
  logic        event_open;
  logic        event_skid_valid;
  logic        fifo_event_valid;
  logic [63:0] fifo_event_data;
  logic        unused_event_open;

  async_fifo #(
    .WIDTH (64)
  ) u_event_fifo (
    .scan_enable    (scan_enable),
    .write_clk      (core_clk),
    .write_reset    (core_reset),
    .write_valid    (event_write),
    .write_data     (event_data),
    .write_commit   (1'b1),
    .write_rewind   (1'b0),
    .write_active   (event_active),
    .write_open     (unused_event_open),
    .write_free     (event_free),
    .read_clk       (host_clk),
    .read_reset     (host_reset),
    .read_active    (unused_event_read_active),
    .read_valid     (fifo_event_valid),
    .read_data      (fifo_event_data),
    .read_ready     (!event_skid_valid)
  );

  // ---------------------------------------------------------------------------
  // Host event port
  // ---------------------------------------------------------------------------
  // The port register and a skid register behind it are reset by host_rst_n
  // alone, so a core reset never withdraws an offered beat. The FIFO output
  // moves on whenever the skid register is empty, and host_event_tready loads
  // only the port register and the skid flag.
  logic        event_fill;
  logic        event_skid_load;
  logic        event_port_clk;
  logic        event_skid_clk;
  logic [63:0] event_skid_data;

  assign event_open      = !host_event_tvalid || host_event_tready;
  assign event_fill      = event_open && (event_skid_valid || fifo_event_valid);
  assign event_skid_load = fifo_event_valid && !event_skid_valid;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_event_tvalid <= 1'b0;
      event_skid_valid <= 1'b0;
    end else begin
      event_skid_valid <= !event_open && (event_skid_valid || fifo_event_valid);
      if (event_open) begin
        host_event_tvalid <= event_skid_valid || fifo_event_valid;
      end
    end
  end

  clock_gate u_event_skid_gate (
    .clk         (host_clk),
    .enable      (event_skid_load || host_reset),
    .test_enable (scan_enable),
    .gated_clk   (event_skid_clk)
  );

  always_ff @(posedge event_skid_clk) begin
    event_skid_data <= fifo_event_data;
  end

  clock_gate u_event_port_gate (
    .clk         (host_clk),
    .enable      (event_fill || host_reset),
    .test_enable (scan_enable),
    .gated_clk   (event_port_clk)
  );

  always_ff @(posedge event_port_clk) begin
    if (event_skid_valid) begin
      host_event_tdata <= event_skid_data;
    end else begin
      host_event_tdata <= fifo_event_data;
    end
  end

endmodule
