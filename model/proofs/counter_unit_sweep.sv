// =============================================================================
// counter_unit_sweep.sv
// Counter unit against its sweep_row bit 3 mutant
// =============================================================================

module counter_unit_sweep (
  input  logic        reset_request,
  input  logic [31:0] counter_event_data_in,
  input  logic        counter_event_valid_in,
  input  logic [31:0] ack_data_in,
  input  logic        ack_valid_in,
  input  logic        host_update_valid_in,
  input  logic        host_update_arm_in,
  input  logic [8:0]  host_update_counter_in,
  input  logic [23:0] host_update_value_in,
  input  logic [8:0]  host_update_head_in,
  input  logic        host_update_notify_in,
  input  logic        nack_ready_in,
  input  logic        fire_ready_in,
  input  logic        notify_ready_in
);

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Inputs change only after a rising edge, and the first cycle is a reset
  // cycle. Resets of any length are allowed, also during a sweep.
  (* gclk *) logic formal_clock;

  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic        reset = 1'b1;
  logic [31:0] counter_event_data;
  logic        counter_event_valid;
  logic [31:0] ack_data;
  logic        ack_valid;
  logic        host_update_valid;
  logic        host_update_arm;
  logic [8:0]  host_update_counter;
  logic [23:0] host_update_value;
  logic [8:0]  host_update_head;
  logic        host_update_notify;
  logic        nack_ready;
  logic        fire_ready;
  logic        notify_ready;

  always_ff @(posedge clk) begin
    reset <= reset_request;
    counter_event_data <= counter_event_data_in;
    counter_event_valid <= counter_event_valid_in;
    ack_data <= ack_data_in;
    ack_valid <= ack_valid_in;
    host_update_valid <= host_update_valid_in;
    host_update_arm <= host_update_arm_in;
    host_update_counter <= host_update_counter_in;
    host_update_value <= host_update_value_in;
    host_update_head <= host_update_head_in;
    host_update_notify <= host_update_notify_in;
    nack_ready <= nack_ready_in;
    fire_ready <= fire_ready_in;
    notify_ready <= notify_ready_in;
  end

  // started is set by the first formal step, checked by the first clock edge
  logic started = 1'b0;
  logic checked = 1'b0;

  always @(posedge formal_clock) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    checked <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Two units
  // ---------------------------------------------------------------------------
  logic [1:0]        port_counter_event_ready;
  logic [1:0]        port_ack_ready;
  logic [1:0]        port_host_update_ready;
  logic [1:0]        port_nack_valid;
  logic [1:0][8:0]   port_nack_descriptor;
  logic [1:0][8:0]   port_nack_rank;
  logic [1:0][8:0]   port_nack_index;
  logic [1:0]        port_fire_valid;
  logic [1:0][8:0]   port_fire_head;
  logic [1:0][8:0]   port_fire_counter;
  logic [1:0]        port_notify_valid;
  logic [1:0][63:0]  port_notify_data;
  logic [1:0]        port_ready;

  counter_unit gold (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (1'b0),
    .counter_event_data  (counter_event_data),
    .counter_event_valid (counter_event_valid),
    .counter_event_ready (port_counter_event_ready[0]),
    .ack_data            (ack_data),
    .ack_valid           (ack_valid),
    .ack_ready           (port_ack_ready[0]),
    .host_update_valid   (host_update_valid),
    .host_update_arm     (host_update_arm),
    .host_update_counter (host_update_counter),
    .host_update_value   (host_update_value),
    .host_update_head    (host_update_head),
    .host_update_notify  (host_update_notify),
    .host_update_ready   (port_host_update_ready[0]),
    .nack_valid          (port_nack_valid[0]),
    .nack_descriptor     (port_nack_descriptor[0]),
    .nack_rank           (port_nack_rank[0]),
    .nack_index          (port_nack_index[0]),
    .nack_ready          (nack_ready),
    .fire_valid          (port_fire_valid[0]),
    .fire_head           (port_fire_head[0]),
    .fire_counter        (port_fire_counter[0]),
    .fire_ready          (fire_ready),
    .notify_valid        (port_notify_valid[0]),
    .notify_data         (port_notify_data[0]),
    .notify_ready        (notify_ready),
    .ready               (port_ready[0])
  );

  counter_unit_mutant mutant (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (1'b0),
    .counter_event_data  (counter_event_data),
    .counter_event_valid (counter_event_valid),
    .counter_event_ready (port_counter_event_ready[1]),
    .ack_data            (ack_data),
    .ack_valid           (ack_valid),
    .ack_ready           (port_ack_ready[1]),
    .host_update_valid   (host_update_valid),
    .host_update_arm     (host_update_arm),
    .host_update_counter (host_update_counter),
    .host_update_value   (host_update_value),
    .host_update_head    (host_update_head),
    .host_update_notify  (host_update_notify),
    .host_update_ready   (port_host_update_ready[1]),
    .nack_valid          (port_nack_valid[1]),
    .nack_descriptor     (port_nack_descriptor[1]),
    .nack_rank           (port_nack_rank[1]),
    .nack_index          (port_nack_index[1]),
    .nack_ready          (nack_ready),
    .fire_valid          (port_fire_valid[1]),
    .fire_head           (port_fire_head[1]),
    .fire_counter        (port_fire_counter[1]),
    .fire_ready          (fire_ready),
    .notify_valid        (port_notify_valid[1]),
    .notify_data         (port_notify_data[1]),
    .notify_ready        (notify_ready),
    .ready               (port_ready[1])
  );

  // ---------------------------------------------------------------------------
  // Sweep order
  // ---------------------------------------------------------------------------
  // The mutant sweeps row n ^ 8 at each even step n and row n at each odd
  // step, so both sweeps clear every row once and end on row 127 together.
  function automatic logic [6:0] mutant_row(input logic [6:0] step);
    return step[0] ? step : step ^ 7'd8;
  endfunction

  logic [6:0] step;

  assign step = gold.sweep_row;

  // ---------------------------------------------------------------------------
  // State comparison
  // ---------------------------------------------------------------------------
  logic same_unit;

  assign same_unit =
       gold.sweep_active == mutant.sweep_active
    && gold.ready == mutant.ready
    && gold.port_reset == mutant.port_reset
    && gold.counter_event_ready == mutant.counter_event_ready
    && gold.event_count == mutant.event_count
    && gold.event_write_pointer == mutant.event_write_pointer
    && gold.event_read_pointer == mutant.event_read_pointer
    && gold.event_entry == mutant.event_entry
    && gold.ack_ready == mutant.ack_ready
    && gold.ack_count == mutant.ack_count
    && gold.ack_write_pointer == mutant.ack_write_pointer
    && gold.ack_read_pointer == mutant.ack_read_pointer
    && gold.ack_entry == mutant.ack_entry
    && gold.host_valid == mutant.host_valid
    && gold.host_update_ready == mutant.host_update_ready
    && gold.host_arm == mutant.host_arm
    && gold.host_counter == mutant.host_counter
    && gold.host_value == mutant.host_value
    && gold.host_head == mutant.host_head
    && gold.host_notify == mutant.host_notify
    && gold.u_host_gate.u_cell.enable_latch == mutant.u_host_gate.u_cell.enable_latch
    && gold.queue_count == mutant.queue_count
    && gold.queue_write_pointer == mutant.queue_write_pointer
    && gold.queue_read_pointer == mutant.queue_read_pointer
    && gold.fire_pointer == mutant.fire_pointer
    && gold.fire_done == mutant.fire_done
    && gold.notify_done == mutant.notify_done;

  logic [15:0] same_entry;

  for (genvar i = 0; i < 16; i++) begin : gen_entry_check
    assign same_entry[i] =
         gold.gen_queue_entry[i].entry == mutant.gen_queue_entry[i].entry
      && gold.gen_queue_entry[i].u_gate.u_cell.enable_latch == mutant.gen_queue_entry[i].u_gate.u_cell.enable_latch;
  end

  logic [3:0] same_bank;
  logic [3:0] same_rows;
  logic [3:0] cleared_rows;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_check
    assign same_bank[b] =
         gold.gen_bank[b].priority_pointer == mutant.gen_bank[b].priority_pointer
      && gold.gen_bank[b].u_bank.request_valid == mutant.gen_bank[b].u_bank.request_valid
      && gold.gen_bank[b].u_bank.request_kind == mutant.gen_bank[b].u_bank.request_kind
      && gold.gen_bank[b].u_bank.request_row == mutant.gen_bank[b].u_bank.request_row
      && gold.gen_bank[b].u_bank.request_amount == mutant.gen_bank[b].u_bank.request_amount
      && gold.gen_bank[b].u_bank.request_head == mutant.gen_bank[b].u_bank.request_head
      && gold.gen_bank[b].u_bank.request_notify == mutant.gen_bank[b].u_bank.request_notify
      && gold.gen_bank[b].u_bank.address_valid == mutant.gen_bank[b].u_bank.address_valid
      && gold.gen_bank[b].u_bank.address_kind == mutant.gen_bank[b].u_bank.address_kind
      && gold.gen_bank[b].u_bank.address_row == mutant.gen_bank[b].u_bank.address_row
      && gold.gen_bank[b].u_bank.address_amount == mutant.gen_bank[b].u_bank.address_amount
      && gold.gen_bank[b].u_bank.address_head == mutant.gen_bank[b].u_bank.address_head
      && gold.gen_bank[b].u_bank.address_notify == mutant.gen_bank[b].u_bank.address_notify
      && gold.gen_bank[b].u_bank.address_from_sum == mutant.gen_bank[b].u_bank.address_from_sum
      && gold.gen_bank[b].u_bank.address_from_write == mutant.gen_bank[b].u_bank.address_from_write
      && gold.gen_bank[b].u_bank.sum_valid == mutant.gen_bank[b].u_bank.sum_valid
      && gold.gen_bank[b].u_bank.sum_row == mutant.gen_bank[b].u_bank.sum_row
      && gold.gen_bank[b].u_bank.sum_word == mutant.gen_bank[b].u_bank.sum_word
      && gold.gen_bank[b].u_bank.write_back_dirty == mutant.gen_bank[b].u_bank.write_back_dirty
      && gold.gen_bank[b].u_bank.write_back_fire == mutant.gen_bank[b].u_bank.write_back_fire
      && gold.gen_bank[b].u_bank.write_back_row == mutant.gen_bank[b].u_bank.write_back_row
      && gold.gen_bank[b].u_bank.write_back_word == mutant.gen_bank[b].u_bank.write_back_word
      && gold.gen_bank[b].u_bank.u_request_gate.u_cell.enable_latch == mutant.gen_bank[b].u_bank.u_request_gate.u_cell.enable_latch
      && gold.gen_bank[b].u_bank.u_address_gate.u_cell.enable_latch == mutant.gen_bank[b].u_bank.u_address_gate.u_cell.enable_latch
      && gold.gen_bank[b].u_bank.u_sum_gate.u_cell.enable_latch == mutant.gen_bank[b].u_bank.u_sum_gate.u_cell.enable_latch
      && gold.gen_bank[b].u_bank.u_write_back_gate.u_cell.enable_latch == mutant.gen_bank[b].u_bank.u_write_back_gate.u_cell.enable_latch;

    // RAM pins of both copies
    logic       gold_enable;
    logic       gold_write;
    logic [6:0] gold_address;
    logic [63:0] gold_data;
    logic       mutant_enable;
    logic       mutant_write;
    logic [6:0] mutant_address;
    logic [63:0] mutant_data;

    assign gold_enable    = gold.gen_bank[b].u_bank.u_ram.enable;
    assign gold_write     = gold.gen_bank[b].u_bank.u_ram.write_enable;
    assign gold_address   = gold.gen_bank[b].u_bank.u_ram.address;
    assign gold_data      = gold.gen_bank[b].u_bank.u_ram.write_data;
    assign mutant_enable  = mutant.gen_bank[b].u_bank.u_ram.enable;
    assign mutant_write   = mutant.gen_bank[b].u_bank.u_ram.write_enable;
    assign mutant_address = mutant.gen_bank[b].u_bank.u_ram.address;
    assign mutant_data    = mutant.gen_bank[b].u_bank.u_ram.write_data;

    // The RAM outputs are cut. They are assumed equal, because the two RAMs
    // hold equal words whenever they are read: outside a sweep their pins
    // are equal, a sweep only writes zero, and it clears every row of both.
    always_comb begin
      assume (gold.gen_bank[b].u_bank.u_ram.read_data == mutant.gen_bank[b].u_bank.u_ram.read_data);
    end

    // Rows written with zero since the last reset
    logic [127:0] gold_cleared;
    logic [127:0] mutant_cleared;

    always_ff @(posedge clk) begin
      if (reset) begin
        gold_cleared <= '0;
        mutant_cleared <= '0;
      end else begin
        if (gold_enable && gold_write && gold_data == 64'd0) begin
          gold_cleared[gold_address] <= 1'b1;
        end
        if (mutant_enable && mutant_write && mutant_data == 64'd0) begin
          mutant_cleared[mutant_address] <= 1'b1;
        end
      end
    end

    always_comb begin
      same_rows[b] = gold_enable == mutant_enable && gold_write == mutant_write
                  && gold_address == mutant_address && gold_data == mutant_data;
      cleared_rows[b] = 1'b1;
      for (int r = 0; r < 128; r++) begin
        if (gold_cleared[r] != (7'(r) < step)) begin
          cleared_rows[b] = 1'b0;
        end
        if (mutant_cleared[r] != (mutant_row(7'(r)) < step)) begin
          cleared_rows[b] = 1'b0;
        end
      end
    end

    always_comb begin
      if (checked) begin
        if (gold.sweep_active) begin
          assert (gold_enable && gold_write && gold_data == 64'd0 && gold_address == step);
          assert (mutant_enable && mutant_write && mutant_data == 64'd0 && mutant_address == mutant_row(step));
          if (!reset) begin
            assert (cleared_rows[b]);
          end
        end else begin
          assert (same_rows[b]);
          assert (gold_cleared == '1 && mutant_cleared == '1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!started) begin
      assume (reset && !checked && !clk);
      assume (same_unit && same_entry == '1 && same_bank == '1);
      assume (gold.sweep_row == mutant.sweep_state);
    end
    if (started) begin
      assert (checked || reset);
    end
    if (started && !checked) begin
      assert (same_unit && same_entry == '1 && same_bank == '1);
      assert (gold.sweep_row == mutant.sweep_state);
    end
    if (checked) begin
      assert (same_unit);
      assert (same_entry == '1);
      assert (same_bank == '1);
      assert (mutant.sweep_row == mutant_row(step));

      // Ports
      assert (port_counter_event_ready[0] == port_counter_event_ready[1]);
      assert (port_ack_ready[0] == port_ack_ready[1]);
      assert (port_host_update_ready[0] == port_host_update_ready[1]);
      assert (port_nack_valid[0] == port_nack_valid[1]);
      assert (port_nack_descriptor[0] == port_nack_descriptor[1]);
      assert (port_nack_rank[0] == port_nack_rank[1]);
      assert (port_nack_index[0] == port_nack_index[1]);
      assert (port_fire_valid[0] == port_fire_valid[1]);
      assert (port_fire_head[0] == port_fire_head[1]);
      assert (port_fire_counter[0] == port_fire_counter[1]);
      assert (port_notify_valid[0] == port_notify_valid[1]);
      assert (port_notify_data[0] == port_notify_data[1]);
      assert (port_ready[0] == port_ready[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------
  // A sweep well under way
  always_comb begin
    cover (checked && gold.sweep_active && !reset && step == 7'd10);
  end

endmodule
