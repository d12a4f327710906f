// =============================================================================
// counter_bank_write.sv
// Counter bank against its frozen write-back mutant
// =============================================================================

module counter_bank_write #(
  // The cover task starts after a finished sweep, because the sweep from
  // reset takes 128 cycles.
  parameter bit START_SWEPT = 1'b0
) (
  input  logic        reset_request,
  input  logic        update_valid_in,
  input  logic [1:0]  update_kind_in,
  input  logic [6:0]  update_row_in,
  input  logic [23:0] update_amount_in,
  input  logic [8:0]  update_head_in,
  input  logic        update_notify_in,
  input  logic        fire_ready_in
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

  logic        reset = !START_SWEPT;
  logic        update_valid;
  logic [1:0]  update_kind;
  logic [6:0]  update_row;
  logic [23:0] update_amount;
  logic [8:0]  update_head;
  logic        update_notify;
  logic        fire_ready;

  always_ff @(posedge clk) begin
    reset <= reset_request;
    update_valid <= update_valid_in;
    update_kind <= update_kind_in;
    update_row <= update_row_in;
    update_amount <= update_amount_in;
    update_head <= update_head_in;
    update_notify <= update_notify_in;
    fire_ready <= fire_ready_in;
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
  // Clear sweep after reset
  // ---------------------------------------------------------------------------
  logic       sweep_active;
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_row != 7'd127;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Two banks
  // ---------------------------------------------------------------------------
  logic [1:0]       port_accept_any;
  logic [1:0]       port_accept_same;
  logic [1:0][6:0]  port_request_row;
  logic [1:0]       port_fire_valid;
  logic [1:0][6:0]  port_fire_row;
  logic [1:0][8:0]  port_fire_head;
  logic [1:0]       port_fire_notify;

  counter_bank gold (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (1'b0),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .accept_any    (port_accept_any[0]),
    .accept_same   (port_accept_same[0]),
    .request_row   (port_request_row[0]),
    .update_valid  (update_valid),
    .update_kind   (update_kind),
    .update_row    (update_row),
    .update_amount (update_amount),
    .update_head   (update_head),
    .update_notify (update_notify),
    .fire_valid    (port_fire_valid[0]),
    .fire_row      (port_fire_row[0]),
    .fire_head     (port_fire_head[0]),
    .fire_notify   (port_fire_notify[0]),
    .fire_ready    (fire_ready)
  );

  counter_bank_mutant mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (1'b0),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .accept_any    (port_accept_any[1]),
    .accept_same   (port_accept_same[1]),
    .request_row   (port_request_row[1]),
    .update_valid  (update_valid),
    .update_kind   (update_kind),
    .update_row    (update_row),
    .update_amount (update_amount),
    .update_head   (update_head),
    .update_notify (update_notify),
    .fire_valid    (port_fire_valid[1]),
    .fire_row      (port_fire_row[1]),
    .fire_head     (port_fire_head[1]),
    .fire_notify   (port_fire_notify[1]),
    .fire_ready    (fire_ready)
  );

  // ---------------------------------------------------------------------------
  // State comparison
  // ---------------------------------------------------------------------------
  logic same_bank;

  assign same_bank =
       gold.request_valid == mutant.request_valid
    && gold.request_kind == mutant.request_kind
    && gold.request_row == mutant.request_row
    && gold.request_amount == mutant.request_amount
    && gold.request_head == mutant.request_head
    && gold.request_notify == mutant.request_notify
    && gold.address_valid == mutant.address_valid
    && gold.address_kind == mutant.address_kind
    && gold.address_row == mutant.address_row
    && gold.address_amount == mutant.address_amount
    && gold.address_head == mutant.address_head
    && gold.address_notify == mutant.address_notify
    && gold.address_from_sum == mutant.address_from_sum
    && gold.address_from_write == mutant.address_from_write
    && gold.sum_valid == mutant.sum_valid
    && gold.sum_row == mutant.sum_row
    && gold.sum_word == mutant.sum_word
    && gold.write_back_dirty == mutant.write_back_dirty
    && gold.write_back_fire == mutant.write_back_fire
    && gold.write_back_row == mutant.write_back_row
    && gold.write_back_word == mutant.write_back_word
    && gold.u_request_gate.u_cell.enable_latch == mutant.u_request_gate.u_cell.enable_latch
    && gold.u_address_gate.u_cell.enable_latch == mutant.u_address_gate.u_cell.enable_latch
    && gold.u_sum_gate.u_cell.enable_latch == mutant.u_sum_gate.u_cell.enable_latch
    && gold.u_write_back_gate.u_cell.enable_latch == mutant.u_write_back_gate.u_cell.enable_latch
    && gold.read_data == mutant.read_data;

  // The mutant writes a dirty word while the bank is frozen, the original
  // only on the edge that ends the freeze, so that row may differ until then.
  // A row the sweep has not yet cleared may differ after a reset.
  logic         frozen_write;
  logic [127:0] same_row;
  logic [127:0] row_allowed;

  assign frozen_write = !sweep_active && gold.write_back_dirty && !gold.ram_read && gold.fire_valid;

  for (genvar r = 0; r < 128; r++) begin : gen_row
    assign same_row[r] = gold.u_ram.u_macro.memory[r] == mutant.u_ram.u_macro.memory[r];
    assign row_allowed[r] = same_row[r]
                         || (sweep_active && 7'(r) >= sweep_row)
                         || (frozen_write && gold.write_back_row == 7'(r));
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!started) begin
      assume (!checked && !clk);
      assume (same_bank && same_row == '1);
    end
    if (!started && !START_SWEPT) begin
      assume (reset);
    end

    // State after a reset and a sweep without updates
    if (!started && START_SWEPT) begin
      assume (!reset && !sweep_active);
      assume (!gold.request_valid && !gold.address_valid && !gold.sum_valid);
      assume (!gold.write_back_dirty && !gold.write_back_fire);
      for (int r = 0; r < 128; r++) begin
        assume (gold.u_ram.u_macro.memory[r] == 64'd0);
      end
    end

    if (started && !START_SWEPT) begin
      assert (checked || reset);
    end
    if (started) begin
      assert (same_bank);
      assert (row_allowed == '1);
    end

    // Ports
    if (checked) begin
      assert (port_accept_any[0] == port_accept_any[1]);
      assert (port_accept_same[0] == port_accept_same[1]);
      assert (port_request_row[0] == port_request_row[1]);
      assert (port_fire_valid[0] == port_fire_valid[1]);
      assert (port_fire_row[0] == port_fire_row[1]);
      assert (port_fire_head[0] == port_fire_head[1]);
      assert (port_fire_notify[0] == port_fire_notify[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------
  // Frozen write of the mutant, and a row difference outside the sweep
  logic mutant_frozen_write;

  assign mutant_frozen_write = mutant.ram_enable && mutant.ram_write_enable && !mutant.sweep_active && !mutant.advance;

  always_comb begin
    cover (checked && !reset && mutant_frozen_write);
    cover (checked && !reset && !sweep_active && !same_row[gold.write_back_row]);
  end

endmodule
