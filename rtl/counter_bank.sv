// =============================================================================
// counter_bank.sv
// Counter RAM with its read, add and write-back pipeline
// =============================================================================

module counter_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_row,
  output logic        accept_any,
  output logic        accept_same,
  output logic [6:0]  request_row,
  input  logic        update_valid,
  input  logic [1:0]  update_kind,
  input  logic [6:0]  update_row,
  input  logic [23:0] update_amount,
  input  logic [8:0]  update_head,
  input  logic        update_notify,
  output logic        fire_valid,
  output logic [6:0]  fire_row,
  output logic [8:0]  fire_head,
  output logic        fire_notify,
  input  logic        fire_ready
);

  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_ARM = 2'd1;
  localparam logic [1:0] KIND_SET = 2'd2;

  typedef struct packed {
    logic        notify;
    logic        armed;
    logic [8:0]  head;
    logic [23:0] threshold;
    logic [23:0] value;
  } counter_word_t;

  // ==========================================================================
  // Stall
  // ==========================================================================

  logic freeze;
  logic advance;

  // A fire that the fire queue does not take holds the whole bank, RAM port
  // included.
  assign freeze = fire_valid & ~fire_ready;
  assign advance = ~freeze;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        request_valid;
  logic [1:0]  request_kind;
  logic [23:0] request_amount;
  logic [8:0]  request_head;
  logic        request_notify;
  logic        request_clock;

  // Another counter enters only behind a cycle without an update, so that
  // the RAM port is free for a write-back at least every second cycle.
  assign accept_any = advance & ~request_valid;
  assign accept_same = advance & request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (advance) begin
      request_valid <= update_valid;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((advance & update_valid) | reset),
    .test_enable (scan_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_kind <= update_kind;
    request_row <= update_row;
    request_amount <= update_amount;
    request_head <= update_head;
    request_notify <= update_notify;
  end

  // ==========================================================================
  // Address stage with registered forward selects
  // ==========================================================================

  logic          address_valid;
  logic [1:0]    address_kind;
  logic [6:0]    address_row;
  logic [23:0]   address_amount;
  logic [8:0]    address_head;
  logic          address_notify;
  logic          address_from_sum;
  logic          address_from_write;
  logic          address_clock;
  logic          sum_valid;
  logic [6:0]    sum_row;
  counter_word_t sum_word;
  logic          write_back_dirty;
  logic          write_back_fire;
  logic [6:0]    write_back_row;
  counter_word_t write_back_word;
  logic          from_sum_next;
  logic          from_write_next;

  // The selects look one stage ahead, so the add sees only flop outputs.
  assign from_sum_next = address_valid & (address_row == request_row);
  assign from_write_next = ~from_sum_next & (sum_valid ? (sum_row == request_row) : (write_back_dirty & (write_back_row == request_row)));

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else if (advance) begin
      address_valid <= request_valid;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((advance & request_valid) | reset),
    .test_enable (scan_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_kind <= request_kind;
    address_row <= request_row;
    address_amount <= request_amount;
    address_head <= request_head;
    address_notify <= request_notify;
    address_from_sum <= from_sum_next;
    address_from_write <= from_write_next;
  end

  // ==========================================================================
  // Add stage: RAM output or forward, saturating add, sum register
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  counter_word_t ram_word;
  counter_word_t sum_forward;
  counter_word_t operand;
  counter_word_t next_sum;
  logic          sum_fires;
  logic [15:0]   increment;
  logic [24:0]   total;
  logic [23:0]   saturated;
  logic          sum_clock;

  assign ram_word = read_data[58:0];

  // fire decision on the sum register, also applied to its forward
  assign sum_fires = sum_word.armed & (sum_word.value >= sum_word.threshold);

  always_comb begin
    sum_forward = sum_word;
    sum_forward.armed = sum_word.armed & ~sum_fires;
  end

  always_comb begin
    if (address_from_sum) begin
      operand = sum_forward;
    end else if (address_from_write) begin
      operand = write_back_word;
    end else begin
      operand = ram_word;
    end
  end

  assign increment = (address_kind == KIND_ADD) ? address_amount[15:0] : 16'd0;
  assign total = {1'b0, operand.value} + {9'd0, increment};
  assign saturated = total[24] ? 24'hFF_FFFF : total[23:0];

  always_comb begin
    next_sum = operand;
    if (address_kind == KIND_SET) begin
      next_sum.value = address_amount;
    end else begin
      next_sum.value = saturated;
    end
    if (address_kind == KIND_ARM) begin
      next_sum.threshold = address_amount;
      next_sum.head = address_head;
      next_sum.notify = address_notify;
      next_sum.armed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= address_valid;
    end
  end

  // Gating the sum register keeps a hold mux off the RAM-to-sum path.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((advance & address_valid) | reset),
    .test_enable (scan_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_row <= address_row;
    sum_word <= next_sum;
  end

  // ==========================================================================
  // Fire decision and write-back register
  // ==========================================================================

  logic write_back_clock;
  logic ram_read;
  logic ram_write;

  // Only an update behind an empty address stage is read. One taken back to
  // back is forwarded from the sum register instead.
  assign ram_read = request_valid & ~address_valid;
  assign ram_write = advance & ~ram_read & write_back_dirty;

  // A dirty word waits here for the next edge without a read. That edge comes
  // before another counter's sum can replace the word, because another
  // counter enters only behind a cycle without an update.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_dirty <= 1'b0;
      write_back_fire <= 1'b0;
    end else if (advance) begin
      if (sum_valid) begin
        write_back_dirty <= 1'b1;
      end else if (ram_write) begin
        write_back_dirty <= 1'b0;
      end
      write_back_fire <= sum_valid & sum_fires;
    end
  end

  clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      ((advance & sum_valid) | reset),
    .test_enable (scan_enable),
    .gated_clk   (write_back_clock)
  );

  always_ff @(posedge write_back_clock) begin
    write_back_row <= sum_row;
    write_back_word <= sum_forward;
  end

  assign fire_valid = write_back_fire;
  assign fire_row = write_back_row;
  assign fire_head = write_back_word.head;
  assign fire_notify = write_back_word.notify;

  // ==========================================================================
  // RAM port: sweep, read, write-back
  // ==========================================================================

  logic        ram_enable;
  logic        ram_write_enable;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;

  assign ram_enable = sweep_active | ram_write | (advance & ram_read);
  assign ram_write_enable = sweep_active | ~ram_read;
  assign ram_address = sweep_active ? sweep_row : (ram_read ? request_row : write_back_row);
  assign ram_write_data = sweep_active ? 64'd0 : {5'd0, write_back_word};

  counter_ram u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (read_data)
  );

endmodule
