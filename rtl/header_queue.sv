// =============================================================================
// header_queue.sv
// Lane-to-bank arbiter, fence epochs and two queue banks
// =============================================================================

module header_queue (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic [3:0]        header_valid,
  input  logic [3:0][127:0] header_data,
  input  logic [3:0]        header_fence,
  output logic [3:0]        header_ready,

  output logic [127:0]      tx0_data,
  output logic              tx0_valid,
  input  logic              tx0_ready,

  output logic [127:0]      tx1_data,
  output logic              tx1_valid,
  input  logic              tx1_ready
);

  // ---------------------------------------------------------------------------
  // Bank signals
  // ---------------------------------------------------------------------------
  logic [1:0]            bank_write_valid;
  logic [1:0][1:0]       bank_write_class;
  logic [1:0][61:0]      bank_write_header;
  logic [1:0][1:0]       bank_write_epoch;
  logic [1:0]            bank_write_ready;
  logic [1:0][6:0]       bank_write_entry;
  logic [1:0][7:0]       bank_entry_count;
  logic [1:0][3:0][6:0]  bank_head_entry;
  logic [1:0][3:0]       bank_class_held;
  logic [1:0]            bank_leave_valid;
  logic [1:0][1:0]       bank_leave_epoch;
  logic [1:0][127:0]     bank_tx_data;
  logic [1:0]            bank_tx_valid;
  logic [1:0]            bank_tx_ready;

  // ---------------------------------------------------------------------------
  // Fence epochs
  // ---------------------------------------------------------------------------
  // Every fenced header opens a new epoch and every other header joins the
  // newest one, so a fenced header may leave once its epoch is the oldest
  // with headers still in the block. A header written in the same cycle as a
  // fenced one joins the epoch before it. Four epochs are kept in a ring, and
  // a fenced header waits at the arbiter while all four are in use.
  logic [1:0]       epoch_now;
  logic [1:0]       epoch_oldest;
  logic [1:0]       epoch_next;
  logic             epoch_free;
  logic [3:0][8:0]  epoch_count;
  logic [3:0]       opener_pending;
  logic [3:0]       opener_bank;
  logic [3:0][1:0]  opener_class;
  logic [3:0][6:0]  opener_entry;
  logic             oldest_done;
  logic             fence_write;
  logic             fence_bank;

  assign epoch_next  = epoch_now + 2'd1;
  assign epoch_free  = epoch_next != epoch_oldest;
  assign oldest_done = epoch_count[epoch_oldest] == 9'd0 && epoch_oldest != epoch_now;

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------
  // Round robin picks up to two lanes a cycle, one for each bank. At most one
  // fenced header is taken in a cycle. A single header goes to the bank with
  // fewer entries.
  logic [3:0] request;
  logic [1:0] turn;
  logic       first_found;
  logic [1:0] first_lane;
  logic       second_found;
  logic [1:0] second_lane;
  logic       first_grant;
  logic       second_grant;
  logic       first_bank;
  logic       balance_bank;
  logic [1:0] bank_lane [2];

  assign request = header_valid & (~header_fence | {4{epoch_free}});

  always_comb begin
    first_found = 1'b0;
    first_lane = turn;
    second_found = 1'b0;
    second_lane = turn;
    for (int k = 0; k < 4; k++) begin
      if (request[2'(turn + 2'(k))]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_lane = 2'(turn + 2'(k));
        end else if (!second_found && !(header_fence[2'(turn + 2'(k))] && header_fence[first_lane])) begin
          second_found = 1'b1;
          second_lane = 2'(turn + 2'(k));
        end
      end
    end
  end

  assign balance_bank = bank_entry_count[1] < bank_entry_count[0];

  assign first_grant  = first_found && (bank_write_ready != 2'b00);
  assign second_grant = second_found && (bank_write_ready == 2'b11);
  assign first_bank   = (bank_write_ready == 2'b11) ? balance_bank : bank_write_ready[1];

  always_comb begin
    header_ready = 4'b0000;
    if (first_grant) begin
      header_ready[first_lane] = 1'b1;
    end
    if (second_grant) begin
      header_ready[second_lane] = 1'b1;
    end
  end

  always_comb begin
    bank_write_valid = 2'b00;
    bank_lane[0] = first_lane;
    bank_lane[1] = first_lane;
    if (first_grant) begin
      bank_write_valid[first_bank] = 1'b1;
      bank_lane[first_bank] = first_lane;
    end
    if (second_grant) begin
      bank_write_valid[!first_bank] = 1'b1;
      bank_lane[!first_bank] = second_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
    end else if (second_grant) begin
      turn <= second_lane + 2'd1;
    end else if (first_grant) begin
      turn <= first_lane + 2'd1;
    end
  end

  // Write fields
  for (genvar bank = 0; bank < 2; bank++) begin : gen_write
    logic fenced;

    assign fenced                  = header_fence[bank_lane[bank]];
    assign bank_write_class[bank]  = header_data[bank_lane[bank]][26:25];
    assign bank_write_header[bank] = header_data[bank_lane[bank]][61:0];
    assign bank_write_epoch[bank]  = fenced ? epoch_next : epoch_now;
  end

  assign fence_write = (bank_write_valid[0] && header_fence[bank_lane[0]]) || (bank_write_valid[1] && header_fence[bank_lane[1]]);
  assign fence_bank  = !(bank_write_valid[0] && header_fence[bank_lane[0]]);

  // Header bits 127:62 are zero by format
  logic unused_header_bits;

  assign unused_header_bits = ^{header_data[0][127:62], header_data[1][127:62], header_data[2][127:62], header_data[3][127:62]};

  // ---------------------------------------------------------------------------
  // Epoch bookkeeping
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_now <= 2'd0;
      epoch_oldest <= 2'd0;
      opener_pending <= 4'b0000;
    end else begin
      if (fence_write) begin
        epoch_now <= epoch_next;
        opener_pending[epoch_next] <= 1'b1;
      end
      if (oldest_done) begin
        epoch_oldest <= epoch_oldest + 2'd1;
        opener_pending[epoch_oldest + 2'd1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fence_write) begin
      opener_bank[epoch_next] <= fence_bank;
      opener_class[epoch_next] <= bank_write_class[fence_bank];
      opener_entry[epoch_next] <= bank_write_entry[fence_bank];
    end
  end

  for (genvar epoch = 0; epoch < 4; epoch++) begin : gen_epoch
    logic [2:0] arrivals;
    logic [2:0] departures;

    always_comb begin
      arrivals = 3'd0;
      departures = 3'd0;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write_valid[bank] && bank_write_epoch[bank] == 2'(epoch)) begin
          arrivals = arrivals + 3'd1;
        end
        if (bank_leave_valid[bank] && bank_leave_epoch[bank] == 2'(epoch)) begin
          departures = departures + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        epoch_count[epoch] <= 9'd0;
      end else begin
        epoch_count[epoch] <= epoch_count[epoch] + {6'd0, arrivals} - {6'd0, departures};
      end
    end
  end

  // A class head is held while it opens an epoch that is not yet the oldest
  always_comb begin
    bank_class_held = '0;
    for (int epoch = 0; epoch < 4; epoch++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int class_index = 0; class_index < 4; class_index++) begin
          if (opener_pending[epoch]
              && opener_bank[epoch] == 1'(bank)
              && opener_class[epoch] == 2'(class_index)
              && opener_entry[epoch] == bank_head_entry[bank][class_index]) begin
            bank_class_held[bank][class_index] = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue banks
  // ---------------------------------------------------------------------------
  assign bank_tx_ready = {tx1_ready, tx0_ready};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    queue_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_enable  (scan_enable),
      .write_valid  (bank_write_valid[bank]),
      .write_class  (bank_write_class[bank]),
      .write_header (bank_write_header[bank]),
      .write_epoch  (bank_write_epoch[bank]),
      .write_ready  (bank_write_ready[bank]),
      .write_entry  (bank_write_entry[bank]),
      .entry_count  (bank_entry_count[bank]),
      .head_entry   (bank_head_entry[bank]),
      .class_held   (bank_class_held[bank]),
      .leave_valid  (bank_leave_valid[bank]),
      .leave_epoch  (bank_leave_epoch[bank]),
      .tx_data      (bank_tx_data[bank]),
      .tx_valid     (bank_tx_valid[bank]),
      .tx_ready     (bank_tx_ready[bank])
    );
  end

  assign tx0_data  = bank_tx_data[0];
  assign tx0_valid = bank_tx_valid[0];
  assign tx1_data  = bank_tx_data[1];
  assign tx1_valid = bank_tx_valid[1];

endmodule
