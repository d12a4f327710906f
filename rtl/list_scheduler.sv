// =============================================================================
// list_scheduler.sv
// List RAMs, list and resend reads, job slots
// =============================================================================

module list_scheduler (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              list_write_valid,
  input  logic [8:0]        list_write_address,
  input  logic [127:0]      list_write_data,
  output logic              list_write_ready,

  input  logic              fire_valid,
  input  logic [8:0]        fire_head,
  input  logic [8:0]        fire_counter,
  output logic              fire_ready,

  input  logic              resend_valid,
  input  logic [8:0]        resend_descriptor,
  input  logic [8:0]        resend_rank,
  input  logic [8:0]        resend_index,
  output logic              resend_ready,

  output logic [1:0]        job_valid,
  output logic [1:0][127:0] job_descriptor,
  output logic [1:0][8:0]   job_address,
  output logic [1:0]        job_resend,
  output logic [1:0][8:0]   job_rank,
  output logic [1:0][8:0]   job_index,
  input  logic [1:0]        job_ready,

  output logic              list_done_valid,
  output logic [63:0]       list_done_data,
  input  logic              list_done_ready
);


  // ---------------------------------------------------------------------------
  // Fire and resend holding registers
  // ---------------------------------------------------------------------------
  logic       fire_held_valid;
  logic [8:0] fire_held_head;
  logic [8:0] fire_held_counter;
  logic       fire_pending;
  logic [8:0] fire_head_now;
  logic [8:0] fire_counter_now;
  logic       fire_take;

  logic       resend_held_valid;
  logic [8:0] resend_held_address;
  logic [8:0] resend_held_rank;
  logic [8:0] resend_held_index;

  // Both readies come from flip-flops. A fire that finds the scheduler idle
  // is read in the same cycle and never enters the holding register.
  assign fire_ready   = ~fire_held_valid;
  assign resend_ready = ~resend_held_valid;
  assign fire_take    = fire_valid & fire_ready;

  assign fire_pending     = fire_held_valid | fire_valid;
  assign fire_head_now    = fire_held_valid ? fire_held_head : fire_head;
  assign fire_counter_now = fire_held_valid ? fire_held_counter : fire_counter;

  // ---------------------------------------------------------------------------
  // List RAM output
  // ---------------------------------------------------------------------------
  // A list read takes addresses a and a + 1, one from each RAM, so the older
  // word comes from the RAM that bit 0 of a selects.
  logic [1:0]   read_count;
  logic         read_list;
  logic [8:0]   read_address;
  logic [8:0]   read_rank;
  logic [8:0]   read_index;
  logic [127:0] even_read_data;
  logic [127:0] odd_read_data;
  logic [127:0] first_data;
  logic [127:0] second_data;
  logic         first_valid;
  logic         second_valid;
  logic         first_end;
  logic         second_end;
  logic [1:0]   arrived_count;
  logic         list_ended;

  assign first_data  = read_address[0] ? odd_read_data : even_read_data;
  assign second_data = read_address[0] ? even_read_data : odd_read_data;

  // The word after a last descriptor was read ahead and is dropped
  assign first_valid  = (read_count != 2'd0);
  assign second_valid = (read_count == 2'd2) & ~first_data[2];
  assign first_end    = read_list & (first_data[2] | (read_address == 9'd511));
  assign second_end   = read_list & (second_data[2] | (read_address == 9'd510));

  assign arrived_count = {1'b0, first_valid} + {1'b0, second_valid};
  assign list_ended    = first_valid & (first_end | (second_valid & second_end));

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  // Reads are decided on registered state alone, so up to four words can be
  // outstanding when the crossbar stops taking. Every arriving word is written
  // at the tail, and words taken straight from the RAM output are skipped by
  // the head pointer.
  localparam int SKID_DEPTH = 4;

  logic [SKID_DEPTH-1:0][127:0] skid_descriptor;
  logic [SKID_DEPTH-1:0][8:0]   skid_address;
  logic [SKID_DEPTH-1:0]        skid_resend;
  logic [SKID_DEPTH-1:0][8:0]   skid_rank;
  logic [SKID_DEPTH-1:0][8:0]   skid_index;
  logic [SKID_DEPTH-1:0]        skid_end;
  logic [1:0]                   skid_head;
  logic [2:0]                   skid_count;
  logic [1:0]                   skid_tail;
  logic [1:0]                   skid_tail_second;
  logic [1:0]                   skid_second;
  logic [1:0]                   take_count;

  assign skid_tail        = skid_head + skid_count[1:0];
  assign skid_tail_second = skid_tail + 2'd1;
  assign skid_second      = skid_head + 2'd1;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid
    logic         entry_clk;
    logic         write_first;
    logic         write_second;
    logic [127:0] entry_descriptor;
    logic [8:0]   entry_address;
    logic         entry_resend;
    logic [8:0]   entry_rank;
    logic [8:0]   entry_index;
    logic         entry_end;

    assign write_first  = first_valid & (skid_tail == 2'(i));
    assign write_second = (read_count == 2'd2) & (skid_tail_second == 2'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_descriptor <= write_first ? first_data : second_data;
      entry_address    <= write_first ? read_address : read_address + 9'd1;
      entry_resend     <= ~read_list;
      entry_rank       <= read_rank;
      entry_index      <= read_index;
      entry_end        <= write_first ? first_end : second_end;
    end

    assign skid_descriptor[i] = entry_descriptor;
    assign skid_address[i]    = entry_address;
    assign skid_resend[i]     = entry_resend;
    assign skid_rank[i]       = entry_rank;
    assign skid_index[i]      = entry_index;
    assign skid_end[i]        = entry_end;
  end

  // ---------------------------------------------------------------------------
  // Reserved resends
  // ---------------------------------------------------------------------------
  // A resend whose descriptor is reserved sends no header. It is held at the
  // skid head until its NACK_RESERVED event is taken, and retired then.
  logic [SKID_DEPTH-1:0] skid_reserved;
  logic                  head_reserved;
  logic                  second_reserved;
  logic                  reserved_take;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_reserved
    assign skid_reserved[i] = skid_resend[i] & (skid_descriptor[i][1:0] == 2'd3);
  end

  assign head_reserved   = (skid_count != 3'd0) & skid_reserved[skid_head];
  assign second_reserved = (skid_count >= 3'd2) & skid_reserved[skid_second];

  // ---------------------------------------------------------------------------
  // Job slots
  // ---------------------------------------------------------------------------
  // A resend word is offered from the skid buffer only, one cycle after it
  // arrives, so that its kind is decoded from a register and not from the
  // list RAM output.
  logic [1:0] job_end;

  always_comb begin
    if (skid_count != 3'd0) begin
      job_valid[0]      = ~head_reserved;
      job_descriptor[0] = skid_descriptor[skid_head];
      job_address[0]    = skid_address[skid_head];
      job_resend[0]     = skid_resend[skid_head];
      job_rank[0]       = skid_rank[skid_head];
      job_index[0]      = skid_index[skid_head];
      job_end[0]        = skid_end[skid_head];
    end else begin
      job_valid[0]      = first_valid & read_list;
      job_descriptor[0] = first_data;
      job_address[0]    = read_address;
      job_resend[0]     = ~read_list;
      job_rank[0]       = read_rank;
      job_index[0]      = read_index;
      job_end[0]        = first_end;
    end
  end

  always_comb begin
    if (skid_count >= 3'd2) begin
      job_valid[1]      = ~head_reserved & ~second_reserved;
      job_descriptor[1] = skid_descriptor[skid_second];
      job_address[1]    = skid_address[skid_second];
      job_resend[1]     = skid_resend[skid_second];
      job_rank[1]       = skid_rank[skid_second];
      job_index[1]      = skid_index[skid_second];
      job_end[1]        = skid_end[skid_second];
    end else if (skid_count == 3'd1) begin
      job_valid[1]      = first_valid & read_list & ~head_reserved;
      job_descriptor[1] = first_data;
      job_address[1]    = read_address;
      job_resend[1]     = ~read_list;
      job_rank[1]       = read_rank;
      job_index[1]      = read_index;
      job_end[1]        = first_end;
    end else begin
      job_valid[1]      = second_valid;
      job_descriptor[1] = second_data;
      job_address[1]    = read_address + 9'd1;
      job_resend[1]     = 1'b0;
      job_rank[1]       = read_rank;
      job_index[1]      = read_index;
      job_end[1]        = second_end;
    end
  end

  logic       take_first;
  logic       take_second;
  logic [1:0] ends_taken;

  assign take_first  = (job_valid[0] & job_ready[0]) | reserved_take;
  assign take_second = take_first & job_valid[1] & job_ready[1];
  assign take_count  = {1'b0, take_first} + {1'b0, take_second};
  assign ends_taken  = {1'b0, take_first & job_end[0]} + {1'b0, take_second & job_end[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head  <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      skid_head  <= skid_head + take_count;
      skid_count <= skid_count + {1'b0, arrived_count} - {1'b0, take_count};
    end
  end

  // ---------------------------------------------------------------------------
  // List done and reserved resend events
  // ---------------------------------------------------------------------------
  // A list is entered when its end is read and posted once its last
  // descriptor has been taken. Four entries cover the lists that can be
  // between those two points, because a list only starts with two free.
  localparam int DONE_DEPTH = 4;

  logic [DONE_DEPTH-1:0][17:0] done_entry;
  logic [2:0]                  done_write;
  logic [2:0]                  done_taken;
  logic [2:0]                  done_read;
  logic [2:0]                  done_used;
  logic                        done_room;
  logic                        done_pending;
  logic [8:0]                  list_counter;
  logic [8:0]                  list_head;

  assign done_used = done_write - done_read;
  assign done_room = (done_used <= 3'd2);

  always_ff @(posedge clk) begin
    if (list_ended) begin
      done_entry[done_write[1:0]] <= {list_head, list_counter};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_write <= 3'd0;
      done_taken <= 3'd0;
      done_read  <= 3'd0;
    end else begin
      done_write <= done_write + {2'd0, list_ended};
      done_taken <= done_taken + {1'b0, ends_taken};
      done_read  <= done_read + {2'd0, done_pending & list_done_ready};
    end
  end

  // A waiting LIST_DONE goes first. The reserved resend cannot starve,
  // because no list end is taken while it holds the skid head.
  assign done_pending    = (done_read != done_taken);
  assign reserved_take   = head_reserved & ~done_pending & list_done_ready;
  assign list_done_valid = done_pending | head_reserved;

  // Only the fields and type bit 0 differ between the two events, so the
  // constant bits stay constants that synthesis removes from the event path.
  logic [17:0] event_fields;

  assign event_fields    = done_pending ? done_entry[done_read[1:0]] : {skid_rank[skid_head], skid_address[skid_head]};
  assign list_done_data  = {42'd0, event_fields, 3'd0, done_pending};

  // ---------------------------------------------------------------------------
  // Read decision
  // ---------------------------------------------------------------------------
  logic       list_active;
  logic [8:0] list_address;
  logic       list_continue;
  logic       list_wants;
  logic       space_ok;
  logic       resend_turn;
  logic       resend_go;
  logic       list_go;
  logic       list_start;
  logic [8:0] list_address_now;
  logic [8:0] list_address_next;
  logic       list_single;

  assign list_continue = list_active & ~list_ended;
  assign list_wants    = list_continue | (fire_pending & done_room);
  assign space_ok      = ({1'b0, skid_count} + {2'd0, read_count}) <= 4'd2;

  // Resends and lists take turns when both wait
  assign resend_go  = resend_held_valid & space_ok & (resend_turn | ~list_wants);
  assign list_go    = list_wants & space_ok & ~resend_go;
  assign list_start = list_go & ~list_continue;

  assign list_address_now  = list_continue ? list_address : fire_head_now;
  assign list_address_next = list_address_now + 9'd2;
  assign list_single       = (list_address_now == 9'd511);

  always_ff @(posedge clk) begin
    if (reset) begin
      list_active <= 1'b0;
    end else if (list_start) begin
      list_active <= 1'b1;
    end else if (list_ended) begin
      list_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_go) begin
      list_address <= list_address_next;
    end
    if (list_start) begin
      list_counter <= fire_counter_now;
      list_head    <= fire_head_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resend_turn <= 1'b0;
    end else if (resend_go) begin
      resend_turn <= 1'b0;
    end else if (list_go) begin
      resend_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fire_held_valid   <= 1'b0;
      resend_held_valid <= 1'b0;
    end else begin
      fire_held_valid   <= (fire_held_valid | fire_take) & ~list_start;
      resend_held_valid <= (resend_held_valid & ~resend_go) | (resend_valid & resend_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fire_take) begin
      fire_held_head    <= fire_head;
      fire_held_counter <= fire_counter;
    end
    if (resend_valid && resend_ready) begin
      resend_held_address <= resend_descriptor;
      resend_held_rank    <= resend_rank;
      resend_held_index   <= resend_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 2'd0;
      read_list  <= 1'b0;
    end else begin
      read_count <= resend_go ? 2'd1 : (list_go ? (list_single ? 2'd1 : 2'd2) : 2'd0);
      read_list  <= list_go;
    end
  end

  always_ff @(posedge clk) begin
    if (resend_go) begin
      read_address <= resend_held_address;
      read_rank    <= resend_held_rank;
      read_index   <= resend_held_index;
    end else if (list_go) begin
      read_address <= list_address_now;
    end
  end

  // ---------------------------------------------------------------------------
  // List RAMs
  // ---------------------------------------------------------------------------
  // A list read always uses the odd RAM, and the even RAM unless it starts at
  // address 511. Host writes take a RAM only in a cycle that no read uses.
  logic       even_read;
  logic       odd_read;
  logic [7:0] even_read_row;
  logic [7:0] odd_read_row;
  logic       write_even;
  logic       write_odd;

  always_comb begin
    if (resend_go) begin
      even_read     = ~resend_held_address[0];
      odd_read      = resend_held_address[0];
      even_read_row = resend_held_address[8:1];
      odd_read_row  = resend_held_address[8:1];
    end else begin
      even_read     = list_go & ~list_single;
      odd_read      = list_go;
      even_read_row = list_address_now[8:1] + {7'd0, list_address_now[0]};
      odd_read_row  = list_address_now[8:1];
    end
  end

  assign list_write_ready = list_write_address[0] ? ~odd_read : ~even_read;
  assign write_even       = list_write_valid & ~list_write_address[0] & ~even_read;
  assign write_odd        = list_write_valid & list_write_address[0] & ~odd_read;

  list_ram u_list_ram_even (
    .clk          (clk),
    .enable       (even_read | write_even),
    .write_enable (write_even),
    .address      (write_even ? list_write_address[8:1] : even_read_row),
    .write_data   (list_write_data),
    .read_data    (even_read_data)
  );

  list_ram u_list_ram_odd (
    .clk          (clk),
    .enable       (odd_read | write_odd),
    .write_enable (write_odd),
    .address      (write_odd ? list_write_address[8:1] : odd_read_row),
    .write_data   (list_write_data),
    .read_data    (odd_read_data)
  );

endmodule
