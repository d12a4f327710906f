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
  input  logic [3:0]        lane_idle,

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
  logic [1:0][125:0]     bank_write_header;
  logic [1:0][1:0]       bank_write_epoch;
  logic [1:0]            bank_write_ready;
  logic [1:0][7:0]       bank_entry_count;
  logic [1:0][3:0][7:0]  bank_class_count;
  logic [1:0]            bank_read_valid;
  logic [1:0][1:0]       bank_read_class;
  logic [1:0]            bank_leave_valid;
  logic [1:0][1:0]       bank_leave_epoch;
  logic [1:0][127:0]     bank_tx_data;
  logic [1:0]            bank_tx_valid;
  logic [1:0]            bank_tx_ready;

  // ---------------------------------------------------------------------------
  // Fence epochs
  // ---------------------------------------------------------------------------
  // The first fenced header of a descriptor opens a new epoch and every
  // other header joins the newest one, so the fenced descriptor's own headers
  // share its epoch. A fenced header may leave once its epoch is the oldest
  // with headers still in the block. A header written in the same cycle as an
  // opening one joins the epoch before it. Four epochs are kept in a ring,
  // and an opening header waits at the arbiter while all four are in use.
  //
  // The crossbar hands a fenced descriptor to the lanes only when every lane
  // is idle, and the lanes are not idle again until all of its headers are
  // written. The first fenced header after all lanes were idle therefore
  // opens the epoch, and the rest of its descriptor, from either half of a
  // split stride, joins it.
  logic [1:0]           epoch_now;
  logic [1:0]           epoch_oldest;
  logic [1:0]           epoch_next;
  logic                 fence_opens;
  logic                 fence_room;
  logic [8:0]           epoch_count [4];
  logic [3:0][1:0]      epoch_class;
  logic [3:0]           released;
  logic [3:0][1:0]      lead_pending;
  logic [3:0][1:0][6:0] lead_ahead;
  logic [3:0][1:0]      lead_at_head;
  logic                 oldest_done;
  logic [1:0]           bank_opening;
  logic                 epoch_open;

  assign epoch_next  = epoch_now + 2'd1;
  assign oldest_done = epoch_count[epoch_oldest] == 9'd0 && epoch_oldest != epoch_now;

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------
  // Round robin picks up to two lanes a cycle, one for each bank. A single
  // header goes to the bank with fewer entries. Two fenced headers taken in
  // one cycle always belong to the same descriptor.
  logic [3:0]      request;
  logic [3:0]      priority_mask;
  logic [3:0]      first_pool;
  logic [3:0]      first_pick;
  logic [3:0]      second_request;
  logic [3:0]      second_pool;
  logic [3:0]      second_pick;
  logic [2:0]      last_pick;
  logic            first_grant;
  logic            second_grant;
  logic            first_bank;
  logic            balance_bank;
  logic [3:0]      first_use;
  logic [3:0]      second_use;
  logic [1:0][3:0] bank_pick;
  logic [1:0]      bank_fenced;

  function automatic logic [3:0] lowest(input logic [3:0] lanes);
    lowest[0] = lanes[0];
    lowest[1] = lanes[1] && !lanes[0];
    lowest[2] = lanes[2] && lanes[1:0] == 2'b00;
    lowest[3] = lanes[3] && lanes[2:0] == 3'b000;
  endfunction

  // priority_mask marks the lanes after the last one granted
  assign request        = header_valid & (~header_fence | {4{fence_room}});
  assign first_pool     = (request & priority_mask) != 4'b0000 ? request & priority_mask : request;
  assign first_pick     = lowest(first_pool);
  assign second_request = request & ~first_pick;
  assign second_pool    = (second_request & priority_mask) != 4'b0000 ? second_request & priority_mask : second_request;
  assign second_pick    = lowest(second_pool);

  assign first_grant  = request != 4'b0000 && bank_write_ready != 2'b00;
  assign second_grant = second_request != 4'b0000 && bank_write_ready == 2'b11;
  assign first_bank   = bank_write_ready == 2'b11 ? balance_bank : bank_write_ready[1];
  assign last_pick    = second_grant ? second_pick[2:0] : first_pick[2:0];

  assign first_use    = first_grant ? first_pick : 4'b0000;
  assign second_use   = second_grant ? second_pick : 4'b0000;
  assign bank_pick[0] = first_bank ? second_use : first_use;
  assign bank_pick[1] = first_bank ? first_use : second_use;

  assign header_ready = bank_pick[0] | bank_pick[1];

  // The bank compare is a cycle old, which only shifts the balance
  always_ff @(posedge clk) begin
    balance_bank <= bank_entry_count[1] < bank_entry_count[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 4'b0000;
    end else if (first_grant) begin
      priority_mask <= {last_pick[2:0] != 3'b000, last_pick[1:0] != 2'b00, last_pick[0], 1'b0};
    end
  end

  // Write fields. The class goes to the bank apart from the rest of the
  // header, which takes the fence epoch in its place.
  logic [1:0]   lane_class [4];
  logic [125:0] lane_header [4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_fields
    assign lane_class[lane]  = header_data[lane][26:25];
    assign lane_header[lane] = {header_data[lane][127:27], header_data[lane][24:0]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_write
    always_comb begin
      bank_write_class[bank] = 2'b00;
      bank_write_header[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_write_class[bank] = bank_write_class[bank] | ({2{bank_pick[bank][lane]}} & lane_class[lane]);
        bank_write_header[bank] = bank_write_header[bank] | ({126{bank_pick[bank][lane]}} & lane_header[lane]);
      end
    end

    assign bank_write_valid[bank] = bank_pick[bank] != 4'b0000;
    assign bank_fenced[bank]      = (bank_pick[bank] & header_fence) != 4'b0000;
    assign bank_opening[bank]     = bank_fenced[bank] && fence_opens;
    assign bank_write_epoch[bank] = bank_opening[bank] ? epoch_next : epoch_now;
  end

  assign epoch_open = bank_opening != 2'b00;

  // ---------------------------------------------------------------------------
  // Epoch bookkeeping
  // ---------------------------------------------------------------------------
  logic [1:0] now_next;
  logic [1:0] oldest_next;
  logic       opens_next;

  assign now_next    = epoch_open ? epoch_next : epoch_now;
  assign oldest_next = oldest_done ? epoch_oldest + 2'd1 : epoch_oldest;
  assign opens_next  = lane_idle == 4'b1111 || (fence_opens && !epoch_open);

  // Ring space is registered from the next state, so the arbiter sees it
  // without the epoch compare. Only an opening header needs it.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_now <= 2'd0;
      epoch_oldest <= 2'd0;
      fence_opens <= 1'b1;
      fence_room <= 1'b1;
    end else begin
      epoch_now <= now_next;
      epoch_oldest <= oldest_next;
      fence_opens <= opens_next;
      fence_room <= !opens_next || now_next + 2'd1 != oldest_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lead headers
  // ---------------------------------------------------------------------------
  // The first fenced header of an epoch in each bank is its lead there. The
  // epoch keeps its class, and for each bank the number of headers ahead of
  // the lead in that class queue, so the hold on a class head comes from
  // registers. Fenced headers behind a lead wait behind it, and one written
  // once its epoch is the oldest needs no hold. The banks choose their class
  // a cycle ahead, so the holds are given for the next cycle. A class that
  // takes a lead is held for that next cycle whatever its place, which costs
  // at most one cycle and keeps the entry count off this path.
  logic [1:0]      opening_class;
  logic [6:0]      class_ahead [8];
  logic [7:0]      class_clear;
  logic [3:0][1:0] lead_taken;
  logic [1:0]      bank_lead;
  logic [7:0]      lead_held_after_read;
  logic [7:0]      lead_held_after_idle;

  // Headers ahead of one written now, by bank and class
  for (genvar bank = 0; bank < 2; bank++) begin : gen_class_state
    for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_state
      logic leaving;

      assign leaving = bank_read_valid[bank] && bank_read_class[bank] == 2'(class_index);

      assign class_ahead[bank * 4 + class_index] = bank_class_count[bank][class_index][6:0] - {6'd0, leaving};
      assign class_clear[bank * 4 + class_index] = bank_class_count[bank][class_index] == 8'd0 || (bank_class_count[bank][class_index] == 8'd1 && leaving);
    end
  end

  assign opening_class = bank_opening[0] ? bank_write_class[0] : bank_write_class[1];

  for (genvar epoch = 0; epoch < 4; epoch++) begin : gen_lead
    logic opening;
    logic waiting;

    assign opening         = epoch_open && epoch_next == 2'(epoch);
    assign released[epoch] = oldest_done && epoch_oldest + 2'd1 == 2'(epoch);
    assign waiting         = epoch_now == 2'(epoch) && epoch_oldest != 2'(epoch) && !released[epoch];

    always_ff @(posedge clk) begin
      if (opening) begin
        epoch_class[epoch] <= opening_class;
      end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_lead
      logic advance;

      // The opening epoch is never the oldest and has no lead yet
      assign lead_taken[epoch][bank] = bank_fenced[bank] &&
                                       (fence_opens ? epoch_next == 2'(epoch) : waiting && !lead_pending[epoch][bank]);

      assign advance = bank_read_valid[bank] && bank_read_class[bank] == epoch_class[epoch] && !lead_at_head[epoch][bank];

      assign lead_held_after_idle[epoch * 2 + bank] = lead_pending[epoch][bank] && !released[epoch] && lead_at_head[epoch][bank];
      assign lead_held_after_read[epoch * 2 + bank] = lead_pending[epoch][bank] && !released[epoch] &&
                                                      (bank_read_class[bank] == epoch_class[epoch] ? lead_ahead[epoch][bank] <= 7'd1 : lead_at_head[epoch][bank]);

      always_ff @(posedge clk) begin
        if (reset) begin
          lead_pending[epoch][bank] <= 1'b0;
        end else if (lead_taken[epoch][bank]) begin
          lead_pending[epoch][bank] <= 1'b1;
        end else if (released[epoch]) begin
          lead_pending[epoch][bank] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (lead_taken[epoch][bank]) begin
          lead_ahead[epoch][bank] <= class_ahead[{1'(bank), bank_write_class[bank]}];
          lead_at_head[epoch][bank] <= class_clear[{1'(bank), bank_write_class[bank]}];
        end else if (advance) begin
          lead_ahead[epoch][bank] <= lead_ahead[epoch][bank] - 7'd1;
          lead_at_head[epoch][bank] <= lead_ahead[epoch][bank] == 7'd1;
        end
      end
    end
  end

  assign bank_lead = lead_taken[0] | lead_taken[1] | lead_taken[2] | lead_taken[3];

  // Headers of each epoch still in the block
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

  // A class head is held while it is the lead of an epoch that is not yet
  // the oldest. Each bank gets its holds for a read in this cycle and for
  // none, indexed here by bank and class.
  logic [7:0] held_after_read;
  logic [7:0] held_after_idle;

  always_comb begin
    held_after_read = 8'd0;
    held_after_idle = 8'd0;
    for (int epoch = 0; epoch < 4; epoch++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (lead_held_after_read[epoch * 2 + bank]) begin
          held_after_read[{1'(bank), epoch_class[epoch]}] = 1'b1;
        end
        if (lead_held_after_idle[epoch * 2 + bank]) begin
          held_after_idle[{1'(bank), epoch_class[epoch]}] = 1'b1;
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_lead[bank]) begin
        held_after_read[{1'(bank), bank_write_class[bank]}] = 1'b1;
        held_after_idle[{1'(bank), bank_write_class[bank]}] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue banks
  // ---------------------------------------------------------------------------
  assign bank_tx_ready = {tx1_ready, tx0_ready};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    queue_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_enable     (scan_enable),
      .write_valid     (bank_write_valid[bank]),
      .write_class     (bank_write_class[bank]),
      .write_header    (bank_write_header[bank]),
      .write_epoch     (bank_write_epoch[bank]),
      .write_ready     (bank_write_ready[bank]),
      .entry_count     (bank_entry_count[bank]),
      .class_count     (bank_class_count[bank]),
      .held_after_read (held_after_read[bank * 4 +: 4]),
      .held_after_idle (held_after_idle[bank * 4 +: 4]),
      .read_valid      (bank_read_valid[bank]),
      .read_class      (bank_read_class[bank]),
      .leave_valid     (bank_leave_valid[bank]),
      .leave_epoch     (bank_leave_epoch[bank]),
      .tx_data         (bank_tx_data[bank]),
      .tx_valid        (bank_tx_valid[bank]),
      .tx_ready        (bank_tx_ready[bank])
    );
  end

  assign tx0_data  = bank_tx_data[0];
  assign tx0_valid = bank_tx_valid[0];
  assign tx1_data  = bank_tx_data[1];
  assign tx1_valid = bank_tx_valid[1];

endmodule
