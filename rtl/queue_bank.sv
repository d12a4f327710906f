// =============================================================================
// queue_bank.sv
// Four class queues sharing one header RAM
// =============================================================================

module queue_bank (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_enable,

  input  logic            write_valid,
  input  logic [1:0]      write_class,
  input  logic [61:0]     write_header,
  input  logic [1:0]      write_epoch,
  output logic            write_ready,
  output logic [6:0]      write_entry,
  output logic [7:0]      entry_count,

  output logic [3:0][6:0] head_entry,
  input  logic [3:0]      class_held,

  output logic            leave_valid,
  output logic [1:0]      leave_epoch,

  output logic [127:0]    tx_data,
  output logic            tx_valid,
  input  logic            tx_ready
);

  // ---------------------------------------------------------------------------
  // Entry allocation
  // ---------------------------------------------------------------------------
  // Entries are first taken in order from fill, then from the free list, so
  // the link array needs no reset. The free list and the class queues share
  // the link array. An entry released in a cycle is not taken in that cycle.
  logic [127:0][6:0] link;
  logic [7:0]        fill;
  logic              fresh;
  logic [6:0]        free_head;
  logic [6:0]        free_tail;
  logic [7:0]        free_count;
  logic              take_free;

  assign fresh       = !fill[7];
  assign write_entry = fresh ? fill[6:0] : free_head;
  assign write_ready = !reset && (fresh || free_count != 8'd0);
  assign take_free   = write_valid && !fresh;

  // ---------------------------------------------------------------------------
  // Class selection
  // ---------------------------------------------------------------------------
  logic [3:0][6:0] tail_entry;
  logic [3:0]      occupied;
  logic [3:0]      eligible;
  logic [1:0]      turn;
  logic [1:0]      read_class;
  logic            read_any;
  logic            read_go;
  logic [6:0]      read_entry;
  logic            pending;
  logic            tx_load;

  assign eligible = occupied & ~class_held;

  always_comb begin
    read_any = 1'b0;
    read_class = turn;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(turn + 2'(k))]) begin
        read_any = 1'b1;
        read_class = 2'(turn + 2'(k));
      end
    end
  end

  // A read is issued only if the RAM output is free after this cycle
  assign tx_load    = pending && (!tx_valid || tx_ready);
  assign read_go    = read_any && !reset && (!pending || tx_load);
  assign read_entry = head_entry[read_class];

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
    end else if (read_go) begin
      turn <= read_class + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Class queues
  // ---------------------------------------------------------------------------
  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_class
    logic enqueue;
    logic dequeue;
    logic single;

    assign enqueue = write_valid && write_class == 2'(class_index);
    assign dequeue = read_go && read_class == 2'(class_index);
    assign single  = head_entry[class_index] == tail_entry[class_index];

    always_ff @(posedge clk) begin
      if (reset) begin
        occupied[class_index] <= 1'b0;
      end else if (enqueue) begin
        occupied[class_index] <= 1'b1;
      end else if (dequeue && single) begin
        occupied[class_index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue) begin
        tail_entry[class_index] <= write_entry;
      end
      if (dequeue && single) begin
        head_entry[class_index] <= write_entry;
      end else if (dequeue) begin
        head_entry[class_index] <= link[read_entry];
      end else if (enqueue && !occupied[class_index]) begin
        head_entry[class_index] <= write_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link array and free list
  // ---------------------------------------------------------------------------
  // Two links can change in a cycle: the old tail of the class written, and
  // the old tail of the free list, which takes the entry just read.
  logic       link_class;
  logic [6:0] link_class_entry;
  logic       link_free;
  logic       free_restart;

  assign link_class       = write_valid && occupied[write_class] && !(read_go && read_class == write_class && head_entry[write_class] == tail_entry[write_class]);
  assign link_class_entry = tail_entry[write_class];
  assign free_restart     = free_count == 8'd0 || (free_count == 8'd1 && take_free);
  assign link_free        = read_go && !free_restart;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 128; entry++) begin
      if (link_class && link_class_entry == 7'(entry)) begin
        link[entry] <= write_entry;
      end else if (link_free && free_tail == 7'(entry)) begin
        link[entry] <= read_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 8'd0;
      free_count <= 8'd0;
      entry_count <= 8'd0;
    end else begin
      if (write_valid && fresh) begin
        fill <= fill + 8'd1;
      end
      free_count <= free_count + {7'd0, read_go} - {7'd0, take_free};
      entry_count <= entry_count + {7'd0, write_valid} - {7'd0, read_go};
    end
  end

  always_ff @(posedge clk) begin
    if (read_go && free_restart) begin
      free_head <= read_entry;
    end else if (take_free) begin
      free_head <= link[free_head];
    end
    if (read_go) begin
      free_tail <= read_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Header RAM
  // ---------------------------------------------------------------------------
  // Bits 63:62 carry the entry's fence epoch, since header bits 127:62 are
  // always zero.
  logic [127:0] read_data;
  logic         unused_read_high;

  queue_ram u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_entry),
    .write_data    ({64'd0, write_epoch, write_header}),
    .read_enable   (read_go),
    .read_address  (read_entry),
    .read_data     (read_data)
  );

  assign unused_read_high = ^read_data[127:64];

  // ---------------------------------------------------------------------------
  // Transmit register
  // ---------------------------------------------------------------------------
  // The RAM holds its output until the next read, so it serves as the second
  // stage behind the transmit register.
  logic        tx_clk;
  logic [61:0] tx_header;
  logic [1:0]  tx_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      pending <= read_go || (pending && !tx_load);
      if (tx_load) begin
        tx_valid <= 1'b1;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_load || reset),
    .test_enable (scan_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_header <= read_data[61:0];
    tx_epoch <= read_data[63:62];
  end

  assign tx_data     = {66'd0, tx_header};
  assign leave_valid = tx_valid && tx_ready;
  assign leave_epoch = tx_epoch;

endmodule
