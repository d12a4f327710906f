// =============================================================================
// reset_check_tb.sv
// Control outputs known after both resets
// =============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD   = 1.1628;
  localparam real HOST_PERIOD   = 2.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  CONTROLS      = 6;

  // ---------------------------------------------------------------------------
  // Design under test, every input known
  // ---------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         host_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;

  logic         host_cmd_tready;
  logic [63:0]  host_event_tdata;
  logic         host_event_tvalid;
  logic         counter_event_ready;
  logic         ack_ready;
  logic [127:0] tx0_data;
  logic         tx0_valid;
  logic [127:0] tx1_data;
  logic         tx1_valid;
  logic [15:0]  scan_out;

  scatter_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .host_cmd_tdata      (128'd0),
    .host_cmd_tvalid     (1'b0),
    .host_cmd_tlast      (1'b0),
    .host_cmd_tready     (host_cmd_tready),
    .host_event_tdata    (host_event_tdata),
    .host_event_tvalid   (host_event_tvalid),
    .host_event_tready   (1'b1),
    .counter_event_data  (32'd0),
    .counter_event_valid (1'b0),
    .counter_event_ready (counter_event_ready),
    .ack_data            (32'd0),
    .ack_valid           (1'b0),
    .ack_ready           (ack_ready),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_ready           (1'b1),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_ready           (1'b1),
    .scan_enable         (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  string names  [CONTROLS] = '{"host_cmd_tready", "host_event_tvalid", "counter_event_ready",
                               "ack_ready", "tx0_valid", "tx1_valid"};
  string clocks [CONTROLS] = '{"host_clk", "host_clk", "core_clk", "core_clk", "core_clk", "core_clk"};

  function automatic logic control(input int index);
    case (index)
      0: return host_cmd_tready;
      1: return host_event_tvalid;
      2: return counter_event_ready;
      3: return ack_ready;
      4: return tx0_valid;
      default: return tx1_valid;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Every output is read at the falling edge of both clocks once the resets
  // are released. The cycle count is in core cycles from the release.
  bit    checking = 1'b0;
  int    core_cycle = 0;
  int    unknown    [CONTROLS];
  int    first_unknown [CONTROLS];
  int    first_high [CONTROLS];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      logic value;
      value = control(index);
      if ($isunknown(value)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = core_cycle;
        end
        unknown[index]++;
      end else if (value && first_high[index] < 0) begin
        first_high[index] = core_cycle;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      sample();
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      sample();
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int start_unknown = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_high[index] = -1;
    end

    // Registers must start at X, or the check shows nothing
    #(CORE_PERIOD / 4);
    for (int index = 0; index < CONTROLS; index++) begin
      start_unknown += $isunknown(control(index));
    end
    if (start_unknown != CONTROLS) begin
      $display("RESET CHECK ERROR %0d of %0d control outputs unknown before the first edge", start_unknown, CONTROLS);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  // The readies must rise inside the window, which shows that it covers the
  // counter sweep. The valids stay low with no traffic.
  task automatic report();
    int misses;
    misses = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      string verdict;
      string high;
      bit    ready;
      ready = index == 0 || index == 2 || index == 3;
      if (unknown[index] != 0) begin
        verdict = $sformatf("MISS %0d unknown samples from core cycle %0d", unknown[index], first_unknown[index]);
        misses++;
      end else if (ready && first_high[index] < 0) begin
        verdict = "MISS never ready in the window";
        misses++;
      end else begin
        verdict = "PASS";
      end
      high = "-";
      if (first_high[index] >= 0) begin
        high = $sformatf("%0d", first_high[index]);
      end
      $display("%-20s %-8s  high from core cycle %4s  %s", names[index], clocks[index], high, verdict);
    end
    $display("RESET CHECK %s %0d of %0d control outputs known for %0d core cycles after release, all %0d unknown at start",
             misses == 0 ? "PASS" : "MISS", CONTROLS - misses, CONTROLS, core_cycle, start_unknown);
  endtask

endmodule
