// =============================================================================
// async_fifo.sv
// Eight-entry dual-clock FIFO with packet commit
// =============================================================================

module async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_enable,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  input  logic             write_rewind,
  output logic             write_active,
  output logic             write_open,
  output logic [3:0]       write_free,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_active,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    from_gray[3] = gray[3];
    from_gray[2] = gray[3] ^ gray[2];
    from_gray[1] = gray[3] ^ gray[2] ^ gray[1];
    from_gray[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Gray pointers that cross
  logic [3:0] publish_gray;
  logic [3:0] read_gray;

  logic       write_in_reset;
  logic       read_in_reset;

  // ---------------------------------------------------------------------------
  // Reset exchange
  // ---------------------------------------------------------------------------
  // Each side sends its own reset, stretched by two cycles so that the other
  // clock samples it, and its combined reset state. A side comes out of reset
  // only after it has seen the other side enter and leave reset, so both
  // pointer pairs restart from zero together.
  //
  // Pointers are cleared one cycle after the reset is sent, and each side
  // stops at once on the other's reset, so a pointer that jumps back to zero
  // is never taken for new entries or free space.
  logic [1:0] write_reset_delay;
  logic       write_reset_sent;
  logic       write_peer_reset;
  logic       write_peer_busy;
  logic       write_peer_seen;

  logic [1:0] read_reset_delay;
  logic       read_reset_sent;
  logic       read_peer_reset;
  logic       read_peer_busy;
  logic       read_peer_seen;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_reset_sync (
    .clk (read_clk),
    .d   (write_reset_sent),
    .q   (read_peer_reset)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_busy_sync (
    .clk (read_clk),
    .d   (write_in_reset),
    .q   (read_peer_busy)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_reset_sent),
    .q   (write_peer_reset)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_busy_sync (
    .clk (write_clk),
    .d   (read_in_reset),
    .q   (write_peer_busy)
  );

  // The write port closes in the cycle in which the other side's reset
  // arrives, one cycle before the write side is reset.
  assign write_open = write_active && !write_peer_reset;

  always_ff @(posedge write_clk) begin
    write_reset_delay <= {write_reset_delay[0], write_reset};
    write_reset_sent <= write_reset | (|write_reset_delay);
    write_in_reset <= write_reset_delay[0] | write_peer_reset;
    if (write_reset) begin
      write_peer_seen <= 1'b0;
    end else if (write_peer_busy) begin
      write_peer_seen <= 1'b1;
    end
    write_active <= !write_reset && !write_peer_reset && !write_in_reset && !write_peer_busy && write_peer_seen;
  end

  always_ff @(posedge read_clk) begin
    read_reset_delay <= {read_reset_delay[0], read_reset};
    read_reset_sent <= read_reset | (|read_reset_delay);
    read_in_reset <= read_reset_delay[0] | read_peer_reset;
    if (read_reset) begin
      read_peer_seen <= 1'b0;
    end else if (read_peer_busy) begin
      read_peer_seen <= 1'b1;
    end
    read_active <= !read_reset && !read_peer_reset && !read_in_reset && !read_peer_busy && read_peer_seen;
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // The write pointer runs ahead over uncommitted entries. The published
  // pointer follows the commit pointer one entry per cycle, so its Gray code
  // never changes in more than one bit between samples.
  logic [3:0] write_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] publish_pointer;
  logic [3:0] read_gray_seen;
  logic [3:0] write_address;
  logic [3:0] write_next;
  logic       write_enable;
  logic       rewind_enable;

  synchronizer #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign write_enable  = write_valid && write_active && !write_peer_reset;
  assign rewind_enable = write_rewind && write_active && !write_peer_reset;
  assign write_address = rewind_enable ? commit_pointer : write_pointer;
  assign write_next    = write_address + 4'd1;
  assign write_free    = 4'(DEPTH) - (write_pointer - from_gray(read_gray_seen));

  always_ff @(posedge write_clk) begin
    if (write_in_reset) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      publish_pointer <= '0;
      publish_gray <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_next;
      end else if (rewind_enable) begin
        write_pointer <= commit_pointer;
      end
      if (write_enable && write_commit) begin
        commit_pointer <= write_next;
      end
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 4'd1;
        publish_gray <= to_gray(publish_pointer + 4'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // The words have no reset, so their clock gates leave reset out of the
  // enable. A load during reset could change a word that the other side,
  // which sees the reset later, is still reading.
  logic [WIDTH-1:0] memory [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_address[2:0] == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign memory[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  logic [3:0] read_pointer;
  logic [3:0] publish_gray_seen;
  logic       read_load;
  logic       read_data_clk;

  synchronizer #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_publish_pointer_sync (
    .clk (read_clk),
    .d   (publish_gray),
    .q   (publish_gray_seen)
  );

  assign read_load = read_active && !read_peer_reset && (read_gray != publish_gray_seen) && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_in_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Output register
  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_load || read_in_reset),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= memory[read_pointer[2:0]];
  end

endmodule
