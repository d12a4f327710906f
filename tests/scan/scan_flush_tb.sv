// =============================================================================
// scan_flush_tb.sv
// Shift test of every scan chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS      = 16;
  localparam int  CORE_CHAINS = 14;
  localparam int  MAX_CYCLES  = 16384;
  localparam real PERIOD      = 10.0;

  // A run of ones in the 0011 pattern, so that the sequence has no period
  localparam int MARK_AT     = 9;
  localparam int MARK_LENGTH = 5;

  // Checked window after the chain has filled
  localparam int TAIL = 64;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         host_cmd_tready;
  logic [63:0]  host_event_tdata;
  logic         host_event_tvalid;
  logic         counter_event_ready;
  logic         ack_ready;
  logic [127:0] tx0_data;
  logic         tx0_valid;
  logic [127:0] tx1_data;
  logic         tx1_valid;

  scatter_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
    .host_clk            (host_clk),
    .host_rst_n          (1'b1),
    .host_cmd_tdata      (128'd0),
    .host_cmd_tvalid     (1'b0),
    .host_cmd_tlast      (1'b0),
    .host_cmd_tready     (host_cmd_tready),
    .host_event_tdata    (host_event_tdata),
    .host_event_tvalid   (host_event_tvalid),
    .host_event_tready   (1'b0),
    .counter_event_data  (32'd0),
    .counter_event_valid (1'b0),
    .counter_event_ready (counter_event_ready),
    .ack_data            (32'd0),
    .ack_valid           (1'b0),
    .ack_ready           (ack_ready),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_ready           (1'b0),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_ready           (1'b0),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Both shift clocks in phase, low first so that the clock gates' latches
  // open before the first edge
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) host_clk = ~host_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // 0011 repeated, offset by the chain number so that no two chains carry the
  // same sequence
  function automatic logic pattern(input int chain, input int cycle);
    if (cycle >= MARK_AT && cycle < MARK_AT + MARK_LENGTH) begin
      return 1'b1;
    end
    return ((cycle + chain) >> 1) & 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int   expected [CHAINS];
  logic sampled  [CHAINS][MAX_CYCLES];
  int   cycles;
  int   longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN FLUSH ERROR no length for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      longest = length > longest ? length : longest;
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH ERROR chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    // Inputs change at the falling edge, outputs are read there
    scan_enable = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge core_clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
      end
    end

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // A bit applied before edge j is seen after edge j + delay - 1. The delay
  // is searched over the whole run, uninverted and inverted, and every bit
  // from the chain's fill onwards must match.
  function automatic bit follows(input int chain, input int delay, input bit inverted);
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (sampled[chain][cycle] !== (pattern(chain, cycle - delay + 1) ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report();
    int passed;
    int flops;
    passed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured;
      int    inverted;
      int    unknown;
      string clock;
      string verdict;
      measured = 0;
      inverted = 0;
      unknown  = 0;
      for (int delay = 1; delay <= cycles - TAIL / 2 && measured == 0; delay++) begin
        if (follows(chain, delay, 1'b0)) begin
          measured = delay;
        end else if (inverted == 0 && follows(chain, delay, 1'b1)) begin
          inverted = delay;
        end
      end
      for (int cycle = expected[chain] - 1; cycle < cycles; cycle++) begin
        if ($isunknown(sampled[chain][cycle])) begin
          unknown++;
        end
      end

      clock = chain < CORE_CHAINS ? "core_clk" : "host_clk";
      if (measured == expected[chain]) begin
        verdict = "PASS";
        passed++;
        flops += measured;
      end else if (measured != 0) begin
        verdict = $sformatf("MISS arrives after %0d shifts", measured);
      end else if (inverted != 0) begin
        verdict = $sformatf("MISS inverted, after %0d shifts", inverted);
      end else begin
        verdict = $sformatf("MISS pattern not seen, %0d unknown bits", unknown);
      end
      $display("chain %2d  %-8s  length %5d  %s", chain, clock, expected[chain], verdict);
    end
    $display("SCAN FLUSH %s %0d of %0d chains, %0d flops shifted in %0d cycles",
             passed == CHAINS ? "PASS" : "MISS", passed, CHAINS, flops, cycles);
  endtask

endmodule
