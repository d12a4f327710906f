// ============================================================================
// scatter_engine_tb.sv
// Self-checking top-level testbench of the scatter engine
// ============================================================================

module scatter_engine_tb;

  // The clock delays come from a plusarg, so the simulator cannot see that they are not zero
  // verilator lint_off ZERODLY

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real HOST_PERIOD_NS        = 2.0;
  localparam real HOST_PHASE_NS         = 0.3711;
  localparam int  CORE_RESET_HOLD       = 40;
  localparam int  HOST_RESET_HOLD       = 16;
  localparam int  RESET_SETTLE          = 6;
  localparam real SHORTEST_RESET_NS     = 8.0;
  localparam int  SWEEP_CYCLES          = 128;
  localparam int  READY_TIMEOUT         = 2000;
  localparam int  CASE_START_IDLE       = 64;
  localparam int  CASE_QUIET            = 2000;
  localparam int  DRAIN_QUIET           = 100;
  localparam int  FIRST_HEADER_BOUND    = 20;
  localparam real HEADERS_PER_CYCLE_MIN = 1.98;
  localparam int  MAX_ERRORS            = 5;
  localparam int  BURST_WORDS           = 400;
  localparam int  BURST_STALL_BOUND     = 2;
  localparam int  FENCE_DRAIN_BOUND     = 260;
  localparam int  FENCE_LIST_BOUND      = 320;
  localparam int  NEVER                 = 32'h7FFF_FFFF;
  localparam int  COMMAND_SETTLE        = 100;
  localparam int  CASE_LINES            = 16384;

  // Host beats are offered once the host side has surely seen the core reset
  localparam int  OFFER_DELAY           = 24;

  // Single-header lists that probes and races fire
  localparam int  PROBE_LIST            = 500;
  localparam int  LIST_A                = 501;
  localparam int  LIST_B                = 502;
  localparam int  LIST_C                = 503;
  localparam int  LIST_D                = 504;

  // One-header lists, each on the counter of its own number, that host reset trials fire
  localparam int  STREAM_BASE           = 440;

  // Descriptors that the nacks of run nack_reserved name
  localparam int  RESERVED_FIRST        = 30;
  localparam int  RESERVED_COUNT        = 8;
  localparam int  PLAIN_FIRST           = 40;
  localparam int  TRAFFIC_LIST          = 100;
  localparam int  TRAFFIC_LENGTH        = 48;
  localparam int  FENCE_LIST            = 150;
  localparam int  DONE_LIST             = 160;
  localparam int  REWRITE_ADDRESS       = 170;
  localparam int  FILLERS               = 15;
  localparam int  FENCE_RATE_LIST       = 200;
  localparam int  FENCE_MIXED_LIST      = 210;
  localparam int  FENCE_BEHIND_LIST     = 220;
  localparam int  FENCE_PAIR_LIST       = 230;

  localparam int OP_DESCRIPTOR_WRITE = 1;
  localparam int OP_ARM              = 2;
  localparam int OP_SET              = 3;
  localparam int OP_CONTROL_WRITE    = 4;
  localparam int OP_RANK_WRITE       = 5;
  localparam int OP_PAYLOAD_WRITE    = 6;

  localparam int EVENT_NACK_RESERVED = 0;
  localparam int EVENT_LIST_DONE     = 1;
  localparam int EVENT_NOTIFY        = 2;
  localparam int EVENT_DISCARD       = 3;

  localparam int KIND_EXPLICIT      = 0;
  localparam int KIND_STRIDE        = 1;
  localparam int KIND_DISSEMINATION = 2;
  localparam int KIND_RESERVED      = 3;

  localparam int ACK_NONE   = 0;
  localparam int ACK_AUTO   = 1;
  localparam int ACK_RANDOM = 2;
  localparam int ACK_PORT0  = 3;

  localparam int STREAM_TEST       = 0;
  localparam int STREAM_COMMAND    = 1;
  localparam int STREAM_HOST_EVENT = 2;
  localparam int STREAM_EVENT      = 3;
  localparam int STREAM_ACK        = 4;
  localparam int STREAM_TX0        = 5;
  localparam int STREAM_TX1        = 6;
  localparam int STREAM_POLICY     = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk            = 1'b0;
  logic         core_rst_n          = 1'b0;
  logic         host_clk            = 1'b0;
  logic         host_rst_n          = 1'b0;
  logic [127:0] host_cmd_tdata      = '0;
  logic         host_cmd_tvalid     = 1'b0;
  logic         host_cmd_tlast      = 1'b0;
  logic         host_cmd_tready;
  logic [63:0]  host_event_tdata;
  logic         host_event_tvalid;
  logic         host_event_tready   = 1'b0;
  logic [31:0]  counter_event_data  = '0;
  logic         counter_event_valid = 1'b0;
  logic         counter_event_ready;
  logic [31:0]  ack_data            = '0;
  logic         ack_valid           = 1'b0;
  logic         ack_ready;
  logic [127:0] tx0_data;
  logic         tx0_valid;
  logic         tx0_ready           = 1'b0;
  logic [127:0] tx1_data;
  logic         tx1_valid;
  logic         tx1_ready           = 1'b0;
  logic         scan_enable         = 1'b0;
  logic [15:0]  scan_in             = '0;
  logic [15:0]  scan_out;

  scatter_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .host_cmd_tdata      (host_cmd_tdata),
    .host_cmd_tvalid     (host_cmd_tvalid),
    .host_cmd_tlast      (host_cmd_tlast),
    .host_cmd_tready     (host_cmd_tready),
    .host_event_tdata    (host_event_tdata),
    .host_event_tvalid   (host_event_tvalid),
    .host_event_tready   (host_event_tready),
    .counter_event_data  (counter_event_data),
    .counter_event_valid (counter_event_valid),
    .counter_event_ready (counter_event_ready),
    .ack_data            (ack_data),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_ready           (tx0_ready),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_ready           (tx1_ready),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real core_period_ns = 1.1628;
  int  core_cycle     = 0;
  int  host_cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.1628;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The host clock starts a fraction of a nanosecond late, so its edges never line up with core_clk
  initial begin
    #(HOST_PHASE_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge host_clk) host_cycle <= host_cycle + 1;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Random streams are a class, so that their methods are built once and not copied into every caller
  class random_stream;
    logic [63:0] state;

    function new(int seed, int stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'(stream * 7919 + 1);
      for (int i = 0; i < 16; i++) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  random_stream random_streams [8];

  function automatic void seed_random(int seed);
    for (int s = 0; s < 8; s++) random_streams[s] = new(seed, s);
  endfunction

  function automatic int unsigned random_word(int stream);
    return random_streams[stream].next();
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return random_streams[stream].range(low, high);
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_streams[stream].chance(percent);
  endfunction

  // ==========================================================================
  // Failures and notes
  // ==========================================================================

  string test_name   = "none";
  string case_folder = "tests/cases";

  // LANES of the design under test, for messages only, since the bench keeps the top's default. A build with
  // another setting passes +lanes.
  int    lanes       = 4;
  int    error_count = 0;

  function automatic void fail(string reason);
    if (error_count >= MAX_ERRORS) return;
    error_count++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, core_cycle, reason);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s] stopped after %0d failures", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE [%s] cycle %0d: %s", test_name, core_cycle, text);
  endfunction

  // ==========================================================================
  // Specification model
  // ==========================================================================

  logic [127:0] model_list          [512];
  bit           model_list_known    [512];
  logic [15:0]  model_node          [512];
  bit           model_node_known    [512];
  logic [56:0]  model_payload       [16];
  bit           model_payload_known [16];
  logic [23:0]  model_value         [512];
  logic [23:0]  model_threshold     [512];
  logic [8:0]   model_head          [512];
  bit           model_armed         [512];
  bit           model_notify        [512];
  int           model_resend_delay = 0;

  // Headers of one descriptor, in generation order
  logic [127:0] expansion [$];

  // The product keeps 36 bits, which is the wrap modulo 2^36
  function automatic logic [35:0] source_offset(logic [56:0] payload, int index);
    return payload[35:0] + 36'(index) * 36'(payload[56:36]);
  endfunction

  // Part length and source offset of a header, from a given payload entry
  function automatic logic [127:0] with_payload(logic [127:0] header, logic [56:0] payload);
    header[91:71]  = payload[56:36];
    header[127:92] = source_offset(payload, int'(header[70:62]));
    return header;
  endfunction

  function automatic logic [127:0] make_header(int node, int rank, int class_id, int completion, int address,
                                               int entry, int tag, bit resend, int index, logic [56:0] payload);
    logic [127:0] header;
    header        = '0;
    header[15:0]  = node[15:0];
    header[24:16] = rank[8:0];
    header[26:25] = class_id[1:0];
    header[35:27] = completion[8:0];
    header[44:36] = address[8:0];
    header[48:45] = entry[3:0];
    header[60:49] = tag[11:0];
    header[61]    = resend;
    header[70:62] = index[8:0];
    return with_payload(header, payload);
  endfunction

  function automatic logic [127:0] header_for_rank(logic [127:0] descriptor, int address, int rank, int index,
                                                   bit resend);
    int entry;
    int number;
    entry  = (int'(descriptor[39:31]) + rank) % 512;
    number = int'(descriptor[18:15]);
    if (!model_node_known[entry])
      fail($sformatf("bench: rank table entry %0d is read but was never written", entry));
    if (!model_payload_known[number])
      fail($sformatf("bench: payload entry %0d is read but was never written", number));
    return make_header(int'(model_node[entry]), rank, int'(descriptor[5:4]), int'(descriptor[14:6]), address,
                       number, int'(descriptor[30:19]), resend, index, model_payload[number]);
  endfunction

  function automatic void expand(logic [127:0] descriptor, int address);
    int size;
    int count;
    int first;
    int step;
    size = int'(descriptor[49:40]);
    expansion.delete();
    if (descriptor[1:0] != 2'(KIND_RESERVED) && (size < 1 || size > 512))
      fail($sformatf("bench: descriptor at %0d has group size %0d", address, size));
    case (int'(descriptor[1:0]))
      KIND_EXPLICIT: begin
        count = int'(descriptor[53:50]);
        if (count > 8) count = 8;
        for (int i = 0; i < count; i++)
          expansion.push_back(header_for_rank(descriptor, address, int'(descriptor[54 + 9 * i +: 9]), i, 1'b0));
      end
      KIND_STRIDE: begin
        first = int'(descriptor[58:50]);
        step  = int'(descriptor[67:59]);
        count = int'(descriptor[77:68]);
        if (count > 512) fail($sformatf("bench: stride count %0d at %0d", count, address));
        for (int j = 0; j < count; j++)
          expansion.push_back(header_for_rank(descriptor, address, (first + j * step) % size, j, 1'b0));
      end
      KIND_DISSEMINATION: begin
        first = int'(descriptor[58:50]);
        step  = int'(descriptor[67:59]);
        count = int'(descriptor[69:68]);
        for (int j = 1; j <= count; j++)
          expansion.push_back(header_for_rank(descriptor, address, (first + j * step) % size, j - 1, 1'b0));
      end
      default: ;
    endcase
  endfunction

  function automatic logic [63:0] nack_reserved_event(int address, int rank);
    return 64'(EVENT_NACK_RESERVED) | (64'(address & 511) << 4) | (64'(rank & 511) << 13);
  endfunction

  function automatic logic [63:0] list_done_event(int counter, int head);
    return 64'(EVENT_LIST_DONE) | (64'(counter) << 4) | (64'(head) << 13);
  endfunction

  function automatic logic [63:0] notify_event(int counter, int head);
    return 64'(EVENT_NOTIFY) | (64'(counter) << 4) | (64'(head) << 13);
  endfunction

  function automatic logic [63:0] discard_event(int opcode, int reason);
    return 64'(EVENT_DISCARD) | (64'(opcode & 15) << 4) | (64'(reason) << 8);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Fired lists
  int fire_head      [$];
  int fire_counter   [$];
  int fire_edge      [$];
  int fire_done_edge [$];
  bit fire_open      [$];

  // Descriptors of fired lists, each with its expected headers
  int           instance_fire       [$];
  int           instance_address    [$];
  bit           instance_fence      [$];
  int           instance_first      [$];
  int           instance_expected   [$];
  int           instance_seen       [$];
  int           instance_first_seen [$];
  logic [127:0] expected_header     [$];
  bit           expected_matched    [$];
  int           address_open        [512][$];
  bit           open_instance       [int];

  // Nacks waiting for their resent header
  logic [127:0] resend_header     [$];
  int           resend_nack_edge  [$];
  int           resend_delay      [$];
  int           resend_handed_by  [$];
  int           resend_handoff_margin = -1;

  // Nacks whose descriptor is reserved, each waiting for its NACK_RESERVED
  int reserved_address   [$];
  int reserved_rank      [$];
  int reserved_index     [$];
  int reserved_nack_edge [$];
  int reserved_delay     [$];
  int reserved_reported  = 0;

  // Host events
  int host_event_required [logic [63:0]];
  int host_event_optional [logic [63:0]];

  // Reference model cases and captures
  bit           strict            = 1'b1;
  int           model_differences = 0;
  bit           capture           = 1'b0;
  logic [127:0] captured_headers  [$];
  logic [63:0]  captured_events   [$];
  logic [127:0] observed_headers  [$];
  logic [63:0]  observed_events   [$];
  logic [63:0]  event_log         [$];

  // Totals
  int headers_checked     = 0;
  int host_events_checked = 0;
  int fences_checked      = 0;
  int resends_checked     = 0;

  function automatic void mismatch(string reason);
    if (strict) begin
      fail(reason);
    end else begin
      model_differences++;
      if (model_differences <= 8) note($sformatf("bench model differs: %s", reason));
    end
  endfunction

  function automatic void expect_host_event(logic [63:0] host_event);
    if (host_event_required.exists(host_event)) host_event_required[host_event] += 1;
    else host_event_required[host_event] = 1;
  endfunction

  function automatic void add_instance(int fire, int address, logic [127:0] descriptor);
    int id;
    id = instance_fire.size();
    expand(descriptor, address);
    instance_fire.push_back(fire);
    instance_address.push_back(address);
    instance_fence.push_back(descriptor[3]);
    instance_first.push_back(expected_header.size());
    instance_expected.push_back(expansion.size());
    instance_seen.push_back(0);
    instance_first_seen.push_back(-1);
    foreach (expansion[i]) begin
      expected_header.push_back(expansion[i]);
      expected_matched.push_back(1'b0);
    end
    if (expansion.size() > 0) begin
      address_open[address].push_back(id);
      open_instance[id] = 1'b1;
    end
  endfunction

  function automatic void model_fire(int counter, int edge_number);
    int head;
    int fire;
    int address;
    head    = int'(model_head[counter]);
    fire    = fire_head.size();
    address = head;
    model_armed[counter] = 1'b0;
    fire_head.push_back(head);
    fire_counter.push_back(counter);
    fire_edge.push_back(edge_number);
    fire_done_edge.push_back(-1);
    fire_open.push_back(1'b1);
    while (1) begin
      if (!model_list_known[address]) begin
        fail($sformatf("bench: list from %0d reads address %0d, which was never written", head, address));
        break;
      end
      add_instance(fire, address, model_list[address]);
      if (model_list[address][2] || address == 511) break;
      address++;
    end
    expect_host_event(list_done_event(counter, head));
    if (model_notify[counter]) expect_host_event(notify_event(counter, head));
  endfunction

  function automatic void model_update(int counter, int amount, int edge_number);
    int sum;
    sum = int'(model_value[counter]) + amount;
    model_value[counter] = (sum > 24'hFF_FFFF) ? 24'hFF_FFFF : 24'(sum);
    if (model_armed[counter] && model_value[counter] >= model_threshold[counter]) model_fire(counter, edge_number);
  endfunction

  function automatic void model_write_rank_word(int word, logic [63:0] data);
    for (int i = 0; i < 4; i++) begin
      model_node[4 * word + i]       = data[16 * i +: 16];
      model_node_known[4 * word + i] = 1'b1;
    end
  endfunction

  // Commands take effect in the model when their last beat is taken
  logic [127:0] command_beats [$];
  bit           command_cut = 1'b0;

  function automatic void model_command(int edge_number);
    int           count;
    int           opcode;
    int           start;
    int           counter;
    logic [127:0] beat;
    count  = command_beats.size();
    beat   = command_beats[0];
    opcode = int'(beat[3:0]);
    if (count > 8) begin
      expect_host_event(discard_event(opcode, 1));
      return;
    end
    case (opcode)
      OP_DESCRIPTOR_WRITE: begin
        start = int'(beat[24:16]);
        for (int i = 1; i < count; i++) begin
          model_list[(start + i - 1) % 512]       = command_beats[i];
          model_list_known[(start + i - 1) % 512] = 1'b1;
        end
      end
      OP_ARM: begin
        counter = int'(beat[24:16]);
        model_threshold[counter] = beat[55:32];
        model_head[counter]      = beat[72:64];
        model_notify[counter]    = beat[80];
        model_armed[counter]     = 1'b1;
        model_update(counter, 0, edge_number);
      end
      OP_SET: begin
        counter = int'(beat[24:16]);
        model_value[counter] = beat[55:32];
        model_update(counter, 0, edge_number);
      end
      OP_CONTROL_WRITE: begin
        if (beat[23:16] == 8'd0) model_resend_delay = int'(beat[47:32]);
      end
      OP_RANK_WRITE: begin
        start = int'(beat[22:16]);
        for (int i = 1; i < count; i++) begin
          model_write_rank_word((start + 2 * i - 2) % 128, command_beats[i][63:0]);
          model_write_rank_word((start + 2 * i - 1) % 128, command_beats[i][127:64]);
        end
      end
      OP_PAYLOAD_WRITE: begin
        start = int'(beat[19:16]);
        for (int i = 1; i < count; i++) begin
          model_payload[(start + 2 * i - 2) % 16]       = command_beats[i][56:0];
          model_payload[(start + 2 * i - 1) % 16]       = command_beats[i][120:64];
          model_payload_known[(start + 2 * i - 2) % 16] = 1'b1;
          model_payload_known[(start + 2 * i - 1) % 16] = 1'b1;
        end
      end
      default: expect_host_event(discard_event(opcode, 2));
    endcase
  endfunction

  function automatic void model_command_beat(logic [127:0] data, bit last, bit in_core_reset, int edge_number);
    if (in_core_reset) command_cut = 1'b1;
    command_beats.push_back(data);
    if (last) begin
      if (!command_cut) model_command(edge_number);
      command_beats.delete();
      command_cut = 1'b0;
    end
  endfunction

  function automatic void model_counter_event(logic [31:0] word, int edge_number);
    model_update(int'(word[8:0]), int'(word[24:9]), edge_number);
  endfunction

  function automatic void model_ack(logic [31:0] word, int edge_number);
    int address;
    int rank;
    int index;
    if (word[31]) begin
      address = int'(word[8:0]);
      rank    = int'(word[17:9]);
      index   = int'(word[26:18]);
      if (!model_list_known[address]) fail($sformatf("bench: nack names address %0d, never written", address));
      add_resend(address, rank, index, edge_number, model_resend_delay);
    end else begin
      model_update(int'(word[8:0]), int'(word[24:9]), edge_number);
    end
  endfunction

  // The descriptor as it stands decides between a resent header and a NACK_RESERVED
  function automatic void add_resend(int address, int rank, int index, int edge_number, int delay);
    if (model_list[address][1:0] == 2'(KIND_RESERVED)) begin
      reserved_address.push_back(address);
      reserved_rank.push_back(rank);
      reserved_index.push_back(index);
      reserved_nack_edge.push_back(edge_number);
      reserved_delay.push_back(delay);
    end else begin
      resend_header.push_back(header_for_rank(model_list[address], address, rank, index, 1'b1));
      resend_nack_edge.push_back(edge_number);
      resend_delay.push_back(delay);
      resend_handed_by.push_back(resend_handoff_margin < 0 ? NEVER : edge_number + delay + resend_handoff_margin);
    end
  endfunction

  // A core reset loses everything behind it, and host events raised before it may or may not appear
  function automatic void model_core_reset();
    for (int c = 0; c < 512; c++) begin
      model_value[c]     = '0;
      model_threshold[c] = '0;
      model_head[c]      = '0;
      model_armed[c]     = 1'b0;
      model_notify[c]    = 1'b0;
    end
    model_resend_delay = 0;
    cancel_headers();
    foreach (host_event_required[e]) begin
      if (host_event_optional.exists(e)) host_event_optional[e] += host_event_required[e];
      else host_event_optional[e] = host_event_required[e];
    end
    host_event_required.delete();
  endfunction

  function automatic void cancel_headers();
    open_instance.delete();
    for (int a = 0; a < 512; a++) address_open[a].delete();
    foreach (fire_open[f]) fire_open[f] = 1'b0;
    cancel_resends();
  endfunction

  function automatic void cancel_resends();
    resend_header.delete();
    resend_nack_edge.delete();
    resend_delay.delete();
    resend_handed_by.delete();
    reserved_address.delete();
    reserved_rank.delete();
    reserved_index.delete();
    reserved_nack_edge.delete();
    reserved_delay.delete();
  endfunction

  function automatic void cancel_expectations();
    cancel_headers();
    host_event_required.delete();
    host_event_optional.delete();
  endfunction

  function automatic int outstanding();
    return open_instance.num() + resend_header.size() + reserved_address.size() + host_event_required.num();
  endfunction

  // Oldest open descriptor of that address that still expects this header
  function automatic int credit_header(logic [127:0] header, int edge_number);
    int address;
    int id;
    int entry;
    address = int'(header[44:36]);
    foreach (address_open[address][i]) begin
      id = address_open[address][i];
      for (int j = 0; j < instance_expected[id]; j++) begin
        entry = instance_first[id] + j;
        if (!expected_matched[entry] && expected_header[entry] == header) begin
          expected_matched[entry] = 1'b1;
          instance_seen[id]++;
          if (instance_first_seen[id] < 0) instance_first_seen[id] = edge_number;
          if (instance_seen[id] == instance_expected[id]) begin
            address_open[address].delete(i);
            open_instance.delete(id);
          end
          return id;
        end
      end
    end
    return -1;
  endfunction

  function automatic void match_resend(logic [127:0] header, int presented_edge);
    foreach (resend_header[i]) begin
      if (resend_header[i] == header) begin
        if (presented_edge - resend_nack_edge[i] < resend_delay[i])
          fail($sformatf("resent header %h offered %0d cycles after its nack, delay is %0d", header,
                         presented_edge - resend_nack_edge[i], resend_delay[i]));
        resend_header.delete(i);
        resend_nack_edge.delete(i);
        resend_delay.delete(i);
        resend_handed_by.delete(i);
        resends_checked++;
        return;
      end
    end
    mismatch($sformatf("resent header %h matches no nack", header));
  endfunction

  // No header of a fenced descriptor before every header handed to the lanes ahead of it
  function automatic void fence_check(int id, int edge_number);
    int fire;
    int trigger;
    int other;
    fire    = instance_fire[id];
    trigger = fire_edge[fire];
    fences_checked++;
    foreach (open_instance[x]) begin
      other = instance_fire[x];
      if (x == id) continue;
      if (other == fire) begin
        if (x < id)
          fail($sformatf("fence: header of fenced descriptor %0d left before every header of descriptor %0d of its list (%0d of %0d left)",
                         instance_address[id], instance_address[x], instance_seen[x], instance_expected[x]));
      end else if (fire_done_edge[other] >= 0 && fire_done_edge[other] <= trigger) begin
        fail($sformatf("fence: header of fenced descriptor %0d left before descriptor %0d of list %0d, whose LIST_DONE came before the fence's list fired",
                       instance_address[id], instance_address[x], fire_head[other]));
      end else if (instance_first_seen[x] >= 0 && instance_first_seen[x] <= trigger) begin
        fail($sformatf("fence: header of fenced descriptor %0d left before descriptor %0d, which was sending before the fence's list fired",
                       instance_address[id], instance_address[x]));
      end
    end
    foreach (resend_header[r]) begin
      if (resend_handed_by[r] <= trigger)
        fail($sformatf("fence: header of fenced descriptor %0d left before resent header %h, which was due before the fence's list fired",
                       instance_address[id], resend_header[r]));
    end
  endfunction

  function automatic void note_list_done(int counter, int head);
    foreach (fire_head[f]) begin
      if (fire_open[f] && fire_head[f] == head && fire_counter[f] == counter) begin
        fire_open[f]      = 1'b0;
        fire_done_edge[f] = core_cycle;
        return;
      end
    end
  endfunction

  // Oldest waiting nack that this NACK_RESERVED reports
  function automatic bit match_reserved(logic [63:0] host_event);
    foreach (reserved_address[i]) begin
      if (nack_reserved_event(reserved_address[i], reserved_rank[i]) == host_event) begin
        if (core_cycle - reserved_nack_edge[i] < reserved_delay[i])
          fail($sformatf("NACK_RESERVED %h posted %0d cycles after its nack, delay is %0d", host_event,
                         core_cycle - reserved_nack_edge[i], reserved_delay[i]));
        reserved_address.delete(i);
        reserved_rank.delete(i);
        reserved_index.delete(i);
        reserved_nack_edge.delete(i);
        reserved_delay.delete(i);
        reserved_reported++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_event_fields(logic [63:0] host_event);
    case (int'(host_event[3:0]))
      EVENT_NACK_RESERVED, EVENT_LIST_DONE, EVENT_NOTIFY:
        if (host_event[63:22] != '0) mismatch($sformatf("host event %h has bits set above its fields", host_event));
      EVENT_DISCARD:
        if (host_event[63:12] != '0) mismatch($sformatf("host event %h has bits set above its fields", host_event));
      default:
        mismatch($sformatf("host event %h has type %0d, which is not defined", host_event, host_event[3:0]));
    endcase
  endfunction

  function automatic void observe_host_event(logic [63:0] host_event);
    host_events_checked++;
    if (capture) begin
      captured_events.push_back(host_event);
      return;
    end
    if (!strict) observed_events.push_back(host_event);
    check_event_fields(host_event);
    if (host_event[3:0] == 4'(EVENT_LIST_DONE)) note_list_done(int'(host_event[12:4]), int'(host_event[21:13]));
    if (host_event[3:0] == 4'(EVENT_NACK_RESERVED) && match_reserved(host_event)) return;
    if (host_event_required.exists(host_event)) begin
      host_event_required[host_event] -= 1;
      if (host_event_required[host_event] == 0) host_event_required.delete(host_event);
    end else if (host_event_optional.exists(host_event)) begin
      host_event_optional[host_event] -= 1;
      if (host_event_optional[host_event] == 0) host_event_optional.delete(host_event);
    end else begin
      mismatch($sformatf("unexpected host event %h", host_event));
    end
  endfunction

  function automatic string describe_outstanding();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    foreach (open_instance[id]) begin
      if (shown < 3) text = {text, $sformatf(" descriptor %0d of list %0d: %0d of %0d headers;", instance_address[id],
                                              fire_head[instance_fire[id]], instance_seen[id], instance_expected[id])};
      shown++;
    end
    foreach (resend_header[r]) begin
      if (shown < 6) text = {text, $sformatf(" resend %h;", resend_header[r])};
      shown++;
    end
    foreach (reserved_address[r]) begin
      if (shown < 8) text = {text, $sformatf(" NACK_RESERVED for descriptor %0d, rank %0d;", reserved_address[r],
                                              reserved_rank[r])};
      shown++;
    end
    foreach (host_event_required[e]) begin
      if (shown < 9) text = {text, $sformatf(" host event %h x%0d;", e, host_event_required[e])};
      shown++;
    end
    return text;
  endfunction

  // ==========================================================================
  // Core-side ports
  // ==========================================================================

  logic [31:0] event_queue [$];
  logic [31:0] ack_queue   [$];
  int          event_gap_percent   = 0;
  int          ack_gap_percent     = 0;
  int          tx_ready_percent [2] = '{100, 100};
  bit          tx_stall         [2] = '{1'b0, 1'b0};
  int          ack_mode            = ACK_NONE;
  int          nack_percent        = 0;
  bit          junk_bits           = 1'b0;

  bit          event_taken         = 1'b0;
  bit          ack_taken           = 1'b0;
  int          events_taken        = 0;
  int          acks_taken          = 0;
  int          last_event_edge     = -1;
  int          last_ack_edge       = -1;
  int          event_ready_edge    = -1;
  int          ack_ready_edge      = -1;
  int          last_move_cycle     = 0;
  int          event_first_edge    = -1;
  int          ack_first_edge      = -1;
  int          event_stall_edges   = 0;
  int          ack_stall_edges     = 0;

  // Cycle-exact offers: one entry a cycle, {valid, word}, begun at a set parity of edges after ready rose
  logic [32:0] event_pattern [$];
  logic [32:0] ack_pattern   [$];
  bit          pattern_go          = 1'b0;
  int          pattern_parity      = -1;

  bit          pair_request        = 1'b0;
  logic [31:0] pair_event_word     = '0;
  logic [31:0] pair_ack_word       = '0;
  int          pair_edge           = -1;

  bit           tx_previous_valid [2] = '{1'b0, 1'b0};
  bit           tx_previous_taken [2] = '{1'b0, 1'b0};
  logic [127:0] tx_previous_data  [2] = '{'0, '0};
  int           tx_presented_edge [2] = '{0, 0};
  logic [127:0] edge_headers      [$];
  int           edge_ports        [$];
  int           edge_presented    [$];
  bit           log_headers         = 1'b0;
  logic [127:0] logged_header     [$];
  int           logged_edge       [$];
  int           logged_port       [$];
  bit           fence_rule_online   = 1'b1;
  int           headers_taken       = 0;
  int           first_header_edge   = -1;
  int           last_header_edge    = -1;

  int  core_reset_assert_cycle  = 0;
  int  core_reset_release_cycle = 0;
  real core_reset_assert_ns     = 0.0;
  real core_reset_release_ns    = 0.0;
  bit  core_reset_window        = 1'b1;
  bit  core_reset_applied       = 1'b0;

  function automatic logic [31:0] event_word(int counter, int increment, int stream);
    logic [31:0] word;
    word       = '0;
    word[8:0]  = counter[8:0];
    word[24:9] = increment[15:0];
    if (junk_bits) word[31:25] = 7'(random_word(stream));
    return word;
  endfunction

  function automatic logic [31:0] ack_word(int counter, int count, int stream);
    logic [31:0] word;
    word       = '0;
    word[8:0]  = counter[8:0];
    word[24:9] = count[15:0];
    if (junk_bits) word[30:25] = 6'(random_word(stream));
    return word;
  endfunction

  function automatic logic [31:0] nack_word(int address, int rank, int index, int stream);
    logic [31:0] word;
    word        = '0;
    word[31]    = 1'b1;
    word[8:0]   = address[8:0];
    word[17:9]  = rank[8:0];
    word[26:18] = index[8:0];
    if (junk_bits) word[30:27] = 4'(random_word(stream));
    return word;
  endfunction

  function automatic void answer_header(logic [127:0] header, int port);
    case (ack_mode)
      ACK_AUTO: begin
        if (!header[61]) ack_queue.push_back(ack_word(int'(header[35:27]), 1, STREAM_POLICY));
      end
      ACK_PORT0: begin
        if (port == 0 && !header[61]) ack_queue.push_back(ack_word(int'(header[35:27]), 1, STREAM_POLICY));
      end
      ACK_RANDOM: begin
        if (chance(STREAM_POLICY, nack_percent))
          ack_queue.push_back(nack_word(int'(header[44:36]), int'(header[24:16]), int'(header[70:62]),
                                        STREAM_POLICY));
        else
          ack_queue.push_back(ack_word(int'(header[35:27]), 1, STREAM_POLICY));
      end
      default: ;
    endcase
  endfunction

  function automatic void process_headers(int edge_number);
    int           fenced [$];
    int           id;
    logic [127:0] header;
    last_move_cycle = core_cycle;
    foreach (edge_headers[i]) begin
      header = edge_headers[i];
      headers_taken++;
      if (first_header_edge < 0) first_header_edge = edge_number;
      last_header_edge = edge_number;
      if (log_headers) begin
        logged_header.push_back(header);
        logged_edge.push_back(edge_number);
        logged_port.push_back(edge_ports[i]);
      end
      answer_header(header, edge_ports[i]);
      if (capture) begin
        captured_headers.push_back(header);
        continue;
      end
      headers_checked++;
      if (!strict) observed_headers.push_back(header);
      if (header[61]) begin
        match_resend(header, edge_presented[i]);
      end else begin
        id = credit_header(header, edge_number);
        if (id < 0) mismatch($sformatf("tx%0d: unexpected or duplicated header %h", edge_ports[i], header));
        else if (instance_fence[id]) fenced.push_back(id);
      end
    end
    if (fence_rule_online) foreach (fenced[i]) fence_check(fenced[i], edge_number);
  endfunction

  function automatic void monitor_transmit(int edge_number);
    bit           valid;
    bit           ready;
    logic [127:0] data;
    edge_headers.delete();
    edge_ports.delete();
    edge_presented.delete();
    for (int p = 0; p < 2; p++) begin
      ready = !tx_stall[p] && chance(p == 0 ? STREAM_TX0 : STREAM_TX1, tx_ready_percent[p]);
      if (p == 0) tx0_ready = ready;
      else tx1_ready = ready;
      valid = (p == 0) ? tx0_valid : tx1_valid;
      data  = (p == 0) ? tx0_data : tx1_data;
      if (core_cycle >= RESET_SETTLE) begin
        // The synchronized core reset still withdraws valid for a few cycles after a short reset pulse ends
        if (tx_previous_valid[p] && !tx_previous_taken[p] && core_rst_n
            && core_cycle > core_reset_release_cycle + RESET_SETTLE) begin
          if (!valid) fail($sformatf("tx%0d: valid fell before the transfer of %h", p, tx_previous_data[p]));
          else if (data != tx_previous_data[p]) fail($sformatf("tx%0d: data changed before the transfer", p));
        end
        if (valid && (!tx_previous_valid[p] || tx_previous_taken[p])) tx_presented_edge[p] = core_cycle;
        tx_previous_taken[p] = valid && ready;
        if (valid && ready) begin
          edge_headers.push_back(data);
          edge_ports.push_back(p);
          edge_presented.push_back(tx_presented_edge[p]);
        end
      end
      tx_previous_valid[p] = valid;
      tx_previous_data[p]  = data;
    end
    if (edge_headers.size() > 0) process_headers(edge_number);
  endfunction

  function automatic void check_core_reset_ports();
    if (!core_rst_n && core_cycle >= core_reset_assert_cycle + RESET_SETTLE) begin
      if (tx0_valid || tx1_valid) fail("transmit valid while the core is in reset");
      if (counter_event_ready) fail("counter_event_ready while the core is in reset");
      if (ack_ready) fail("ack_ready while the core is in reset");
    end
    if (core_rst_n && core_cycle < core_reset_release_cycle + SWEEP_CYCLES) begin
      if (counter_event_ready) fail("counter_event_ready before the counter sweep ended");
      if (ack_ready) fail("ack_ready before the counter sweep ended");
    end
  endfunction

  always @(negedge core_clk) begin
    int edge_number;
    edge_number = core_cycle + 1;

    // Previous transfers
    if (event_taken) begin
      counter_event_valid = 1'b0;
      event_taken         = 1'b0;
    end
    if (ack_taken) begin
      ack_valid = 1'b0;
      ack_taken = 1'b0;
    end

    // Event and ack offered together, so both transfer at one edge
    if (pair_request && !counter_event_valid && !ack_valid && counter_event_ready && ack_ready) begin
      counter_event_data  = pair_event_word;
      counter_event_valid = 1'b1;
      ack_data            = pair_ack_word;
      ack_valid           = 1'b1;
      pair_request        = 1'b0;
      pair_edge           = edge_number;
    end

    // Patterns
    if (pattern_go && pattern_parity >= 0 && event_ready_edge >= 0
        && (edge_number - event_ready_edge) % 2 == pattern_parity)
      pattern_parity = -1;
    if (pattern_go && pattern_parity < 0) begin
      if (!counter_event_valid && event_pattern.size() > 0) begin
        {counter_event_valid, counter_event_data} = event_pattern.pop_front();
      end
      if (!ack_valid && ack_pattern.size() > 0) begin
        {ack_valid, ack_data} = ack_pattern.pop_front();
      end
      if (event_pattern.size() == 0 && ack_pattern.size() == 0) pattern_go = 1'b0;
    end

    // Offers
    if (!counter_event_valid && !pair_request && !pattern_go && event_queue.size() > 0 && !chance(STREAM_EVENT, event_gap_percent)) begin
      counter_event_data  = event_queue.pop_front();
      counter_event_valid = 1'b1;
    end
    if (!ack_valid && !pair_request && !pattern_go && ack_queue.size() > 0 && !chance(STREAM_ACK, ack_gap_percent)) begin
      ack_data  = ack_queue.pop_front();
      ack_valid = 1'b1;
    end

    // First ready edge after a core reset
    if (core_rst_n && counter_event_ready && event_ready_edge < 0) event_ready_edge = edge_number;
    if (core_rst_n && ack_ready && ack_ready_edge < 0) ack_ready_edge = edge_number;

    // Transfers
    if (counter_event_valid && counter_event_ready) begin
      event_taken     = 1'b1;
      events_taken++;
      last_event_edge = edge_number;
      last_move_cycle = core_cycle;
      if (event_first_edge < 0) event_first_edge = edge_number;
      model_counter_event(counter_event_data, edge_number);
    end else if (counter_event_valid) begin
      event_stall_edges++;
    end
    if (ack_valid && ack_ready) begin
      ack_taken       = 1'b1;
      acks_taken++;
      last_ack_edge   = edge_number;
      last_move_cycle = core_cycle;
      if (ack_first_edge < 0) ack_first_edge = edge_number;
      model_ack(ack_data, edge_number);
    end else if (ack_valid) begin
      ack_stall_edges++;
    end

    monitor_transmit(edge_number);
    check_core_reset_ports();

    if (core_reset_window && !core_reset_applied && core_cycle >= core_reset_assert_cycle + RESET_SETTLE) begin
      model_core_reset();
      core_reset_applied = 1'b1;
    end
  end

  // ==========================================================================
  // Host-side ports
  // ==========================================================================

  logic [128:0] host_queue [$];
  int           command_gap_percent      = 0;
  int           host_event_ready_percent = 100;
  bit           host_event_stall         = 1'b0;
  bit           command_taken            = 1'b0;
  int           beats_taken              = 0;
  int           last_beat_edge           = -1;
  real          last_beat_ns             = 0.0;
  int           command_ready_edge       = -1;
  int           command_first_edge       = -1;

  bit           host_event_continues      = 1'b0;
  bit           host_event_previous_valid = 1'b0;
  bit           host_event_previous_taken = 1'b0;
  logic [63:0]  host_event_previous_data  = '0;

  int  host_reset_assert_cycle = 0;
  real host_reset_assert_ns    = 0.0;
  real host_reset_release_ns   = 0.0;

  // Only host_rst_n, the reset of the stream itself, may withdraw a beat that is offered and not yet taken
  function automatic void monitor_host_event();
    host_event_continues = host_event_previous_valid && !host_event_previous_taken && host_rst_n;
    if (host_event_continues) begin
      if (!host_event_tvalid) begin
        if (!core_rst_n || $realtime < core_reset_release_ns + RESET_SETTLE * (core_period_ns + HOST_PERIOD_NS))
          fail($sformatf("host event held through a core reset: host_event_tvalid fell before the transfer of %h",
                         host_event_previous_data));
        else
          fail($sformatf("host_event_tvalid fell before the transfer of %h", host_event_previous_data));
        host_event_continues = 1'b0;
      end else if (host_event_tdata != host_event_previous_data) begin
        fail($sformatf("host_event_tdata changed from %h to %h before the transfer", host_event_previous_data,
                       host_event_tdata));
        host_event_continues = 1'b0;
      end
    end
    host_event_previous_taken = host_event_tvalid && host_event_tready;
    host_event_previous_valid = host_event_tvalid;
    host_event_previous_data  = host_event_tdata;
    if (host_event_tvalid && host_event_tready) begin
      last_move_cycle = core_cycle;
      event_log.push_back(host_event_tdata);
      observe_host_event(host_event_tdata);
    end
  endfunction

  function automatic void check_host_reset_ports();
    real now;
    bit  quiet;
    now   = $realtime;
    quiet = (!host_rst_n && host_cycle >= host_reset_assert_cycle + RESET_SETTLE)
         || (!core_rst_n && now >= core_reset_assert_ns + RESET_SETTLE * (core_period_ns + HOST_PERIOD_NS));
    if (quiet) begin
      host_event_optional.delete();
      if (host_cmd_tready) fail("host_cmd_tready while a reset is in effect");

      // A beat offered before a core reset alone stays until the host takes it, and no other beat is offered
      if (host_event_continues) host_event_optional[host_event_tdata] = 1;
      else if (host_event_tvalid) fail("host_event_tvalid while a reset is in effect");
    end
    if (core_rst_n && now < core_reset_release_ns + SWEEP_CYCLES * core_period_ns && host_cmd_tready)
      fail("host_cmd_tready before the counter sweep ended");
  endfunction

  always @(negedge host_clk) begin
    int edge_number;
    edge_number = host_cycle + 1;

    if (command_taken) begin
      host_cmd_tvalid = 1'b0;
      command_taken   = 1'b0;
    end

    // A host reset also resets the host's own side of both streams
    if (!host_rst_n) begin
      host_cmd_tvalid   = 1'b0;
      host_event_tready = 1'b0;
    end else begin
      if (!host_cmd_tvalid && host_queue.size() > 0 && !chance(STREAM_COMMAND, command_gap_percent)) begin
        {host_cmd_tlast, host_cmd_tdata} = host_queue.pop_front();
        host_cmd_tvalid = 1'b1;
      end
      host_event_tready = !host_event_stall && chance(STREAM_HOST_EVENT, host_event_ready_percent);
    end

    if (host_rst_n && core_rst_n && host_cmd_tready && command_ready_edge < 0) command_ready_edge = edge_number;
    if (host_cmd_tvalid && host_cmd_tready) begin
      command_taken   = 1'b1;
      beats_taken++;
      last_beat_edge  = edge_number;
      last_beat_ns    = $realtime;
      last_move_cycle = core_cycle;
      if (command_first_edge < 0) command_first_edge = edge_number;
      model_command_beat(host_cmd_tdata, host_cmd_tlast, core_reset_window, core_cycle + 1);
    end

    if (host_cycle >= RESET_SETTLE) begin
      monitor_host_event();
      check_host_reset_ports();
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  // Every wait of the test thread is one request served by this clocked block
  localparam int WAIT_CYCLES      = 0;
  localparam int WAIT_HOST_CYCLES = 1;
  localparam int WAIT_COMMANDS    = 2;
  localparam int WAIT_SETTLE      = 3;
  localparam int WAIT_QUIET       = 4;
  localparam int WAIT_DRAINED     = 5;
  localparam int WAIT_READY       = 6;
  localparam int WAIT_HEADERS     = 7;
  localparam int WAIT_EVENTS      = 8;
  localparam int WAIT_LIST_DONE   = 9;
  localparam int WAIT_HOST_EVENT  = 10;
  localparam int WAIT_PAIR        = 11;
  localparam int WAIT_BEATS       = 12;

  bit          wait_busy       = 1'b0;
  int          wait_kind       = 0;
  int          wait_phase      = 0;
  int          wait_value      = 0;
  int          wait_limit      = 0;
  int          wait_start      = 0;
  int          wait_host_start = 0;
  logic [63:0] wait_event      = '0;
  string       wait_label      = "";

  function automatic bit drivers_idle();
    return host_queue.size() == 0 && !host_cmd_tvalid && event_queue.size() == 0 && !counter_event_valid
        && ack_queue.size() == 0 && !ack_valid && !pair_request && !pattern_go;
  endfunction

  function automatic bit wait_satisfied();
    case (wait_kind)
      WAIT_CYCLES:      return core_cycle - wait_start >= wait_value;
      WAIT_HOST_CYCLES: return host_cycle - wait_host_start >= wait_value;
      WAIT_COMMANDS:    return host_queue.size() == 0 && !host_cmd_tvalid;
      WAIT_SETTLE: begin
        if (wait_phase == 0 && host_queue.size() == 0 && !host_cmd_tvalid) begin
          wait_phase = 1;
          wait_start = core_cycle;
        end
        return wait_phase == 1 && core_cycle - wait_start >= COMMAND_SETTLE;
      end
      WAIT_QUIET:       return drivers_idle() && core_cycle - last_move_cycle >= wait_value;
      WAIT_DRAINED: begin
        if (wait_phase == 0 && outstanding() == 0 && drivers_idle()) begin
          wait_phase = 1;
          wait_start = core_cycle;
        end
        return wait_phase == 1 && drivers_idle() && core_cycle - last_move_cycle >= DRAIN_QUIET;
      end
      WAIT_READY:       return counter_event_ready && ack_ready && host_cmd_tready;
      WAIT_HEADERS:     return headers_taken >= wait_value;
      WAIT_EVENTS:      return events_taken >= wait_value;
      WAIT_LIST_DONE:   return fire_done_edge[wait_value] >= 0;
      WAIT_HOST_EVENT:  return !host_event_required.exists(wait_event);
      WAIT_PAIR:        return !pair_request;
      WAIT_BEATS:       return beats_taken >= wait_value;
      default:          return 1'b1;
    endcase
  endfunction

  function automatic void wait_timed_out();
    case (wait_kind)
      WAIT_COMMANDS, WAIT_SETTLE:
        fail($sformatf("%s: host commands not taken within %0d cycles", wait_label, wait_limit));
      WAIT_DRAINED: begin
        if (wait_phase == 0) begin
          fail($sformatf("%s: not complete after %0d cycles:%s", wait_label, wait_limit, describe_outstanding()));
          cancel_expectations();
        end else begin
          fail($sformatf("%s: ports still moving after %0d cycles", wait_label, wait_limit));
        end
      end
      WAIT_QUIET:      fail($sformatf("%s: ports still moving after %0d cycles", wait_label, wait_limit));
      WAIT_READY:      fail($sformatf("%s: ports not ready %0d cycles after the reset", wait_label, wait_limit));
      WAIT_HEADERS:    fail($sformatf("%s: %0d of %0d headers after %0d cycles", wait_label, headers_taken, wait_value,
                                      wait_limit));
      WAIT_EVENTS:     fail($sformatf("%s: counter event not taken within %0d cycles", wait_label, wait_limit));
      WAIT_LIST_DONE:  fail($sformatf("%s: no LIST_DONE for list %0d within %0d cycles", wait_label,
                                      fire_head[wait_value], wait_limit));
      WAIT_HOST_EVENT: fail($sformatf("%s: host event %h not posted within %0d cycles", wait_label, wait_event,
                                      wait_limit));
      WAIT_PAIR: begin
        fail($sformatf("%s: event and ack ports never ready together", wait_label));
        pair_request = 1'b0;
      end
      WAIT_BEATS:      fail($sformatf("%s: host beats not taken within %0d cycles", wait_label, wait_limit));
      default:         fail($sformatf("%s: timed out", wait_label));
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (wait_busy) begin
      if (wait_satisfied()) wait_busy = 1'b0;
      else if (core_cycle - wait_start > wait_limit) begin
        wait_timed_out();
        wait_busy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Reference model case files
  // ==========================================================================

  logic [131:0] case_commands    [CASE_LINES];
  logic [32:0]  case_events      [CASE_LINES];
  logic [32:0]  case_nacks       [CASE_LINES];
  logic [128:0] case_headers     [CASE_LINES];
  logic [63:0]  case_host_events [CASE_LINES];

  // Cycles in which a port fell by back-pressure
  int ack_ready_low_cycles   = 0;
  int event_ready_low_cycles = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && core_cycle > core_reset_release_cycle + SWEEP_CYCLES + 16) begin
      if (!ack_ready) ack_ready_low_cycles++;
      if (!counter_event_ready) event_ready_low_cycles++;
    end
  end

  // ==========================================================================
  // Sequences and tests
  // ==========================================================================

  // The test thread is a class, whose methods are built once instead of being copied into every caller
  class bench_sequences;

    // ==========================================================================
    // Resets
    // ==========================================================================

    task core_reset_assert();
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      core_rst_n              = 1'b0;
      core_reset_assert_cycle = core_cycle;
      core_reset_assert_ns    = $realtime;
      core_reset_window       = 1'b1;
      core_reset_applied      = 1'b0;
      if (command_beats.size() > 0) command_cut = 1'b1;
    endtask

    task core_reset_release();
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      core_rst_n               = 1'b1;
      core_reset_release_cycle = core_cycle;
      core_reset_release_ns    = $realtime;
      core_reset_window        = 1'b0;
      event_ready_edge         = -1;
      ack_ready_edge           = -1;
      command_ready_edge       = -1;
      event_first_edge         = -1;
      ack_first_edge           = -1;
      command_first_edge       = -1;
    endtask

    task host_reset_assert();
      @(negedge host_clk);
      #(HOST_PERIOD_NS / 4.0);
      host_rst_n              = 1'b0;
      host_reset_assert_cycle = host_cycle;
      host_reset_assert_ns    = $realtime;
      host_queue.delete();
      command_beats.delete();
      command_cut = 1'b0;
    endtask

    task host_reset_release();
      @(negedge host_clk);
      #(HOST_PERIOD_NS / 4.0);
      host_rst_n            = 1'b1;
      host_reset_release_ns = $realtime;
      command_ready_edge    = -1;
      command_first_edge    = -1;
    endtask

    // ==========================================================================
    // Reset sequences
    // ==========================================================================

    task core_reset_pulse();
      core_reset_assert();
      wait_cycles(CORE_RESET_HOLD);
      core_reset_release();
    endtask

    task host_reset_pulse();
      host_reset_assert();
      wait_host_cycles(HOST_RESET_HOLD);
      host_reset_release();
    endtask

    bit started = 1'b0;

    // Both resets are low from time zero. A later run of the same simulation starts from the drained engine.
    task start_up();
      if (started) begin
        wait_drained("end of the run before");
        return;
      end
      started = 1'b1;
      wait_host_cycles(HOST_RESET_HOLD);
      host_reset_release();
      wait_cycles(CORE_RESET_HOLD - core_cycle);
      core_reset_release();
      wait_ready("start-up");
    endtask

    function int latest_fire(int head);
      for (int f = fire_head.size() - 1; f >= 0; f--) if (fire_head[f] == head) return f;
      return -1;
    endfunction

    function void set_back_pressure(int tx0, int tx1, int host_events, int events, int acks, int commands);
      tx_ready_percent[0]      = tx0;
      tx_ready_percent[1]      = tx1;
      host_event_ready_percent = host_events;
      event_gap_percent        = events;
      ack_gap_percent          = acks;
      command_gap_percent      = commands;
    endfunction

    task bench_wait(int kind, int value, int limit, string label);
      wait_kind       = kind;
      wait_value      = value;
      wait_limit      = limit;
      wait_label      = label;
      wait_phase      = 0;
      wait_start      = core_cycle;
      wait_host_start = host_cycle;
      wait_busy       = 1'b1;
      wait (!wait_busy);
    endtask

    task wait_cycles(int cycles);
      bench_wait(WAIT_CYCLES, cycles, cycles + 10, "wait");
    endtask

    task wait_host_cycles(int cycles);
      bench_wait(WAIT_HOST_CYCLES, cycles, 4 * cycles + 10, "wait");
    endtask

    task wait_commands(string label = "commands");
      bench_wait(WAIT_COMMANDS, 0, 40000, label);
    endtask

    // Commands have no visible completion, so the bench allows COMMAND_SETTLE cycles after the last beat
    task settle_commands(string label = "commands");
      bench_wait(WAIT_SETTLE, 0, 40000, label);
    endtask

    task wait_quiet(int cycles, int limit, string label);
      bench_wait(WAIT_QUIET, cycles, limit, label);
    endtask

    task wait_drained(string label, int limit = 30000);
      bench_wait(WAIT_DRAINED, 0, limit, label);
    endtask

    task wait_ready(string label);
      bench_wait(WAIT_READY, 0, READY_TIMEOUT, label);
    endtask

    task wait_headers(int count, string label, int limit = 5000);
      bench_wait(WAIT_HEADERS, count, limit, label);
    endtask

    task wait_events_taken(int target, string label);
      bench_wait(WAIT_EVENTS, target, 2000, label);
    endtask

    task wait_beats(int target, string label);
      bench_wait(WAIT_BEATS, target, 5000, label);
    endtask

    task wait_host_event_seen(logic [63:0] host_event, string label);
      wait_event = host_event;
      bench_wait(WAIT_HOST_EVENT, 0, 5000, label);
    endtask

    task wait_list_done(int fire, string label, int limit = 5000);
      if (fire < 0) fail($sformatf("%s: the list did not fire in the model", label));
      else bench_wait(WAIT_LIST_DONE, fire, limit, label);
    endtask

    // ==========================================================================
    // Commands
    // ==========================================================================

    logic [127:0] command_scratch [$];
    logic [127:0] list_scratch    [$];
    logic [15:0]  node_plan       [512];
    logic [63:0]  payload_plan    [16];
    bit           junk_beat_zero = 1'b0;

    // Beat 0 with its fields cleared, and every other bit random when junk_beat_zero is set
    function logic [127:0] beat_zero(int opcode, logic [127:0] used);
      logic [127:0] beat;
      beat = '0;
      if (junk_beat_zero)
        beat = {random_word(STREAM_TEST), random_word(STREAM_TEST), random_word(STREAM_TEST), random_word(STREAM_TEST)};
      beat      = beat & ~used;
      beat[3:0] = opcode[3:0];
      return beat;
    endfunction

    function void issue_command();
      foreach (command_scratch[i]) host_queue.push_back({i == command_scratch.size() - 1, command_scratch[i]});
      command_scratch.delete();
    endfunction

    function logic [127:0] field_mask(int high, int low);
      logic [127:0] mask;
      mask = '0;
      for (int b = low; b <= high; b++) mask[b] = 1'b1;
      return mask;
    endfunction

    function void issue_descriptors(int start);
      int           index;
      logic [127:0] beat;
      index = 0;
      while (index < list_scratch.size()) begin
        beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
        beat[24:16] = 9'((start + index) % 512);
        command_scratch.push_back(beat);
        for (int i = 0; i < 7 && index < list_scratch.size(); i++) begin
          command_scratch.push_back(list_scratch[index]);
          index++;
        end
        issue_command();
      end
      list_scratch.delete();
    endfunction

    function logic [63:0] planned_word(int word);
      return {node_plan[4 * word + 3], node_plan[4 * word + 2], node_plan[4 * word + 1], node_plan[4 * word]};
    endfunction

    function void issue_rank_words(int first_word, int words);
      int           index;
      logic [127:0] beat;
      index = 0;
      while (index < words) begin
        beat        = beat_zero(OP_RANK_WRITE, field_mask(22, 16));
        beat[22:16] = 7'((first_word + index) % 128);
        command_scratch.push_back(beat);
        for (int i = 0; i < 7 && index < words; i++) begin
          beat = '0;
          beat[63:0] = planned_word((first_word + index) % 128);
          beat[127:64] = planned_word((first_word + index + 1) % 128);
          command_scratch.push_back(beat);
          index += 2;
        end
        issue_command();
      end
    endfunction

    // Planned entries first to first + entries - 1, two a beat
    function void issue_payload_entries(int first, int entries);
      int           index;
      logic [127:0] beat;
      index = 0;
      while (index < entries) begin
        beat        = beat_zero(OP_PAYLOAD_WRITE, field_mask(19, 16));
        beat[19:16] = 4'((first + index) % 16);
        command_scratch.push_back(beat);
        for (int i = 0; i < 7 && index < entries; i++) begin
          beat = {payload_plan[(first + index + 1) % 16], payload_plan[(first + index) % 16]};
          command_scratch.push_back(beat);
          index += 2;
        end
        issue_command();
      end
    endfunction

    function logic [63:0] payload_word(logic [35:0] offset, int part_length, int ignored);
      return {7'(ignored), 21'(part_length), offset};
    endfunction

    function void issue_arm(int counter, int threshold, int head, bit notify);
      logic [127:0] beat;
      beat        = beat_zero(OP_ARM, field_mask(24, 16) | field_mask(55, 32) | field_mask(72, 64) | field_mask(80, 80));
      beat[24:16] = counter[8:0];
      beat[55:32] = threshold[23:0];
      beat[72:64] = head[8:0];
      beat[80]    = notify;
      command_scratch.push_back(beat);
      issue_command();
    endfunction

    function void issue_set(int counter, int value);
      logic [127:0] beat;
      beat        = beat_zero(OP_SET, field_mask(24, 16) | field_mask(55, 32));
      beat[24:16] = counter[8:0];
      beat[55:32] = value[23:0];
      command_scratch.push_back(beat);
      issue_command();
    endfunction

    function void issue_control(int register_number, logic [31:0] value);
      logic [127:0] beat;
      beat        = beat_zero(OP_CONTROL_WRITE, field_mask(23, 16) | field_mask(63, 32));
      beat[23:16] = register_number[7:0];
      beat[63:32] = value;
      command_scratch.push_back(beat);
      issue_command();
    endfunction

    function void issue_event(int counter, int increment);
      event_queue.push_back(event_word(counter, increment, STREAM_TEST));
    endfunction

    function void issue_ack(int counter, int count);
      ack_queue.push_back(ack_word(counter, count, STREAM_TEST));
    endfunction

    function void issue_nack(int address, int rank, int index);
      ack_queue.push_back(nack_word(address, rank, index, STREAM_TEST));
    endfunction

    // ==========================================================================
    // Descriptors
    // ==========================================================================

    // Descriptors take the payload entries in turn, so that every run reads the whole table
    int entry_turn = 0;

    function logic [127:0] descriptor_fields(int kind, bit last, bit fence, int class_id, int completion,
                                                       int tag, int base, int size);
      logic [127:0] descriptor;
      if (tag < 0 || tag > 'hFFF) fail($sformatf("bench: tag %h does not fit in 12 bits", tag));
      descriptor        = '0;
      descriptor[1:0]   = kind[1:0];
      descriptor[2]     = last;
      descriptor[3]     = fence;
      descriptor[5:4]   = class_id[1:0];
      descriptor[14:6]  = completion[8:0];
      descriptor[18:15] = 4'(entry_turn);
      descriptor[30:19] = tag[11:0];
      descriptor[39:31] = base[8:0];
      descriptor[49:40] = size[9:0];
      entry_turn        = (entry_turn + 1) % 16;
      return descriptor;
    endfunction

    function logic [127:0] with_entry(logic [127:0] descriptor, int entry);
      descriptor[18:15] = entry[3:0];
      return descriptor;
    endfunction

    function logic [71:0] ranks(int r0, int r1 = 0, int r2 = 0, int r3 = 0, int r4 = 0, int r5 = 0,
                                          int r6 = 0, int r7 = 0);
      return {9'(r7), 9'(r6), 9'(r5), 9'(r4), 9'(r3), 9'(r2), 9'(r1), 9'(r0)};
    endfunction

    function logic [127:0] explicit_descriptor(bit last, bit fence, int class_id, int completion, int tag,
                                                         int base, int size, int count, logic [71:0] rank_fields);
      logic [127:0] descriptor;
      descriptor         = descriptor_fields(KIND_EXPLICIT, last, fence, class_id, completion, tag, base, size);
      descriptor[53:50]  = count[3:0];
      descriptor[125:54] = rank_fields;
      return descriptor;
    endfunction

    function logic [127:0] stride_descriptor(bit last, bit fence, int class_id, int completion, int tag,
                                                       int base, int size, int start, int stride, int count);
      logic [127:0] descriptor;
      descriptor        = descriptor_fields(KIND_STRIDE, last, fence, class_id, completion, tag, base, size);
      descriptor[58:50] = start[8:0];
      descriptor[67:59] = stride[8:0];
      descriptor[77:68] = count[9:0];
      return descriptor;
    endfunction

    function logic [127:0] dissemination_descriptor(bit last, bit fence, int class_id, int completion,
                                                              int tag, int base, int size, int own, int distance,
                                                              int k);
      logic [127:0] descriptor;
      descriptor        = descriptor_fields(KIND_DISSEMINATION, last, fence, class_id, completion, tag, base, size);
      descriptor[58:50] = own[8:0];
      descriptor[67:59] = distance[8:0];
      descriptor[69:68] = k[1:0];
      return descriptor;
    endfunction

    function logic [127:0] reserved_descriptor(bit last, bit fence, int tag);
      return descriptor_fields(KIND_RESERVED, last, fence, 0, 0, tag, 0, 1);
    endfunction

    function int random_size(int stream);
      case (random_range(stream, 0, 5))
        0:       return 1;
        1:       return random_range(stream, 2, 8);
        2:       return 512;
        3:       return random_range(stream, 200, 512);
        default: return random_range(stream, 9, 64);
      endcase
    endfunction

    int random_entry_last = 15;

    function logic [127:0] random_descriptor(bit last, int completion, int stream);
      int           kind;
      int           size;
      int           count;
      bit           fence;
      int           class_id;
      int           entry;
      int           tag;
      int           base;
      logic [71:0]  rank_fields;
      logic [127:0] descriptor;
      size     = random_size(stream);
      fence    = chance(stream, 20);
      class_id = random_range(stream, 0, 3);
      entry    = random_range(stream, 0, random_entry_last);
      tag      = random_range(stream, 0, 'hFFF);
      base     = random_range(stream, 0, 511);
      kind     = random_range(stream, 0, 9);
      if (kind < 3) begin
        for (int i = 0; i < 8; i++) rank_fields[9 * i +: 9] = 9'(random_range(stream, 0, size - 1));
        descriptor = explicit_descriptor(last, fence, class_id, completion, tag, base, size,
                                         random_range(stream, 0, 15), rank_fields);
      end else if (kind < 6) begin
        count      = chance(stream, 15) ? random_range(stream, 41, 120) : random_range(stream, 0, 40);
        descriptor = stride_descriptor(last, fence, class_id, completion, tag, base, size,
                                       random_range(stream, 0, size - 1), random_range(stream, 0, size - 1), count);
      end else if (kind < 9) begin
        descriptor = dissemination_descriptor(last, fence, class_id, completion, tag, base, size,
                                              random_range(stream, 0, size - 1), random_range(stream, 0, size - 1),
                                              random_range(stream, 0, 3));
      end else begin
        descriptor = reserved_descriptor(last, fence, tag);
      end
      return with_entry(descriptor, entry);
    endfunction

    // Headers a descriptor sends, from the model's present rank table
    function int header_count(logic [127:0] descriptor);
      expand(descriptor, 0);
      return expansion.size();
    endfunction

    // ==========================================================================
    // Tables and captures
    // ==========================================================================

    // Entry 0 has part length 0, entry 15 the longest part from an offset at which index 1 wraps past 2^36
    function void plan_random_payload();
      for (int p = 0; p < 16; p++)
        payload_plan[p] = payload_word({4'(random_word(STREAM_TEST)), 32'(random_word(STREAM_TEST))},
                                       random_range(STREAM_TEST, 0, 'h1F_FFFF), random_range(STREAM_TEST, 0, 127));
      payload_plan[0][56:36] = '0;
      payload_plan[15][56:0] = {21'h1F_FFFF, 36'hF_FFFF_F000};
    endfunction

    task load_random_tables();
      for (int e = 0; e < 512; e++) node_plan[e] = 16'(random_word(STREAM_TEST));
      issue_rank_words(0, 128);
      plan_random_payload();
      issue_payload_entries(random_range(STREAM_TEST, 0, 15), 16);
      settle_commands("rank and payload tables");
    endtask

    task capture_begin(string label);
      wait_drained(label);
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
    endtask

    task capture_end(string label, int quiet = 300);
      wait_quiet(quiet, 20000, label);
      capture = 1'b0;
      cancel_expectations();
    endtask

    function int count_captured_event(logic [63:0] host_event);
      int count;
      count = 0;
      foreach (captured_events[i]) if (captured_events[i] == host_event) count++;
      return count;
    endfunction

    function int count_captured_address(int address);
      int count;
      count = 0;
      foreach (captured_headers[i]) if (int'(captured_headers[i][44:36]) == address) count++;
      return count;
    endfunction

    // Each captured header must be, on all 128 bits, one that the descriptor at its address gives
    function void check_captured_headers(string label);
      int address;
      bit found;
      int wrong;
      wrong = 0;
      foreach (captured_headers[h]) begin
        address = int'(captured_headers[h][44:36]);
        found   = 1'b0;
        if (model_list_known[address]) begin
          expand(model_list[address], address);
          foreach (expansion[e]) if (expansion[e] == captured_headers[h]) found = 1'b1;
        end
        if (!found) begin
          if (wrong < 3)
            fail($sformatf("%s: header %h is none of the headers of descriptor %0d", label, captured_headers[h],
                           address));
          wrong++;
        end
      end
      if (wrong > 3) fail($sformatf("%s: %0d headers differ from their descriptors", label, wrong));
    endfunction

    // ==========================================================================
    // Reference model cases
    // ==========================================================================

    function bit file_present(string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0) return 1'b0;
      $fclose(descriptor);
      return 1'b1;
    endfunction

    // Entries past the file's end keep a top bit that no line can set
    function int load_commands(string path);
      for (int i = 0; i < CASE_LINES; i++) case_commands[i] = {1'b1, 131'b0};
      $readmemh(path, case_commands);
      for (int i = 0; i < CASE_LINES; i++) if (case_commands[i][131]) return i;
      return CASE_LINES;
    endfunction

    function int load_events(string path);
      for (int i = 0; i < CASE_LINES; i++) case_events[i] = {1'b1, 32'b0};
      $readmemh(path, case_events);
      for (int i = 0; i < CASE_LINES; i++) if (case_events[i][32]) return i;
      return CASE_LINES;
    endfunction

    function int load_nacks(string path);
      for (int i = 0; i < CASE_LINES; i++) case_nacks[i] = {1'b1, 32'b0};
      $readmemh(path, case_nacks);
      for (int i = 0; i < CASE_LINES; i++) if (case_nacks[i][32]) return i;
      return CASE_LINES;
    endfunction

    function int load_headers(string path);
      for (int i = 0; i < CASE_LINES; i++) case_headers[i] = {1'b1, 128'b0};
      $readmemh(path, case_headers);
      for (int i = 0; i < CASE_LINES; i++) if (case_headers[i][128]) return i;
      return CASE_LINES;
    endfunction

    function int load_host_events(string path);
      for (int i = 0; i < CASE_LINES; i++) case_host_events[i] = {1'b1, 63'b0};
      $readmemh(path, case_host_events);
      for (int i = 0; i < CASE_LINES; i++) if (case_host_events[i][63]) return i;
      return CASE_LINES;
    endfunction

    function void compare_header_sets(string name, int expected_count);
      logic [127:0] expected [$];
      int           e;
      int           o;
      int           reported;
      for (int i = 0; i < expected_count; i++) expected.push_back(case_headers[i][127:0]);
      expected.sort();
      observed_headers.sort();
      e = 0;
      o = 0;
      reported = 0;
      while (e < expected.size() || o < observed_headers.size()) begin
        if (o >= observed_headers.size() || (e < expected.size() && expected[e] < observed_headers[o])) begin
          if (reported++ < 3) fail($sformatf("case %s: header %h expected but not sent", name, expected[e]));
          e++;
        end else if (e >= expected.size() || observed_headers[o] < expected[e]) begin
          if (reported++ < 3) fail($sformatf("case %s: header %h sent but not expected", name, observed_headers[o]));
          o++;
        end else begin
          e++;
          o++;
        end
      end
      if (reported > 0)
        fail($sformatf("case %s: %0d header differences (%0d expected, %0d sent)", name, reported, expected.size(),
                       observed_headers.size()));
    endfunction

    function void compare_event_sets(string name, int expected_count);
      logic [63:0] expected [$];
      int          e;
      int          o;
      int          reported;
      for (int i = 0; i < expected_count; i++) expected.push_back(case_host_events[i]);
      expected.sort();
      observed_events.sort();
      e = 0;
      o = 0;
      reported = 0;
      while (e < expected.size() || o < observed_events.size()) begin
        if (o >= observed_events.size() || (e < expected.size() && expected[e] < observed_events[o])) begin
          if (reported++ < 3) fail($sformatf("case %s: host event %h expected but not posted", name, expected[e]));
          e++;
        end else if (e >= expected.size() || observed_events[o] < expected[e]) begin
          if (reported++ < 3) fail($sformatf("case %s: host event %h posted but not expected", name, observed_events[o]));
          o++;
        end else begin
          e++;
          o++;
        end
      end
      if (reported > 0) fail($sformatf("case %s: %0d host event differences", name, reported));
    endfunction

    task play_case(string name);
      string path;
      int    commands;
      int    events;
      int    nacks;
      int    headers;
      int    host_events;
      path = {case_folder, "/", name};
      if (!file_present({path, ".commands.hex"}) || !file_present({path, ".events.hex"})
          || !file_present({path, ".nacks.hex"}) || !file_present({path, ".headers.hex"})
          || !file_present({path, ".host_events.hex"})) begin
        fail($sformatf("case %s: a case file is missing", name));
        return;
      end
      commands    = load_commands({path, ".commands.hex"});
      events      = load_events({path, ".events.hex"});
      nacks       = load_nacks({path, ".nacks.hex"});
      headers     = load_headers({path, ".headers.hex"});
      host_events = load_host_events({path, ".host_events.hex"});
      if (commands == CASE_LINES || events == CASE_LINES || nacks == CASE_LINES || headers == CASE_LINES
          || host_events == CASE_LINES) begin
        fail($sformatf("case %s: more than %0d lines in a case file", name, CASE_LINES - 1));
        return;
      end

      // Commands, then events and nacks each once the engine is idle, with every first header answered
      strict            = 1'b0;
      model_differences = 0;
      observed_headers.delete();
      observed_events.delete();
      ack_mode = ACK_AUTO;
      for (int i = 0; i < commands; i++) host_queue.push_back(case_commands[i][128:0]);
      wait_commands(name);
      wait_quiet(CASE_START_IDLE, 40000, name);
      for (int i = 0; i < events; i++) event_queue.push_back(case_events[i][31:0]);
      wait_quiet(CASE_QUIET, 60000, name);
      if (nacks > 0) begin
        for (int i = 0; i < nacks; i++) ack_queue.push_back(case_nacks[i][31:0]);
        wait_quiet(CASE_QUIET, 60000, name);
      end

      compare_header_sets(name, headers);
      compare_event_sets(name, host_events);
      if (outstanding() > 0 && model_differences == 0) model_differences++;
      if (model_differences > 0)
        note($sformatf("case %s: the bench's own model differs from the reference model in %0d places", name,
                       model_differences));
      $display("CASE %s: %0d commands, %0d events, %0d nacks, %0d headers, %0d host events compared", name, commands,
               events, nacks, headers, host_events);
      cancel_expectations();
      strict   = 1'b1;
      ack_mode = ACK_NONE;
    endtask

    task play_cases(string run);
      int    descriptor;
      int    fields;
      int    played;
      string line;
      string first;
      string second;
      descriptor = $fopen({case_folder, "/cases.txt"}, "r");
      if (descriptor == 0) begin
        fail({case_folder, "/cases.txt is missing"});
        return;
      end
      played = 0;
      while (!$feof(descriptor)) begin
        line = "";
        if ($fgets(line, descriptor) == 0) break;
        first  = "";
        second = "";
        fields = $sscanf(line, "%s %s", first, second);
        if (fields < 2 || first.substr(0, 1) == "//" || first.substr(0, 0) == "#") continue;
        if (first == run) begin
          play_case(second);
          played++;
        end
      end
      $fclose(descriptor);
      if (played == 0) fail($sformatf("%s/cases.txt lists no case of the run %s", case_folder, run));
    endtask

    // ==========================================================================
    // Run workload
    // ==========================================================================

    task test_workload();
      int  event_edge;
      int  start_events;
      int  first_cycles;
      int  span;
      real rate;
      start_up();
      load_random_tables();

      // One list of 512 k = 1 descriptors in class 1, armed on sixteen counters
      for (int a = 0; a < 512; a++)
        list_scratch.push_back(dissemination_descriptor(a == 511, 1'b0, 1, 500, a, 0, 256, a % 256, 1 << (a % 8), 1));
      issue_descriptors(0);
      for (int c = 1; c <= 16; c++) issue_arm(c, 1, 0, c == 1);
      settle_commands("workload set-up");
      wait_drained("workload set-up");

      // One uncontended event
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode          = ACK_PORT0;
      headers_taken     = 0;
      first_header_edge = -1;
      start_events      = events_taken;
      issue_event(1, 1);
      wait_events_taken(start_events + 1, "workload");
      event_edge = last_event_edge;
      wait_headers(1, "workload first header", 200);

      // Counted to the edge that takes the header, one more than to the edge after which it is first offered
      first_cycles = first_header_edge - event_edge;
      note($sformatf("first header taken %0d edges after the event, offered %0d edges after it", first_cycles,
                     first_cycles - 1));

      // Fifteen more fires keep both ports busy
      for (int c = 2; c <= 16; c++) issue_event(c, 1);
      wait_drained("workload", 40000);
      span = last_header_edge - first_header_edge + 1;
      rate = real'(headers_taken) / real'(span);
      $display("FIGURE first_header_cycles %0d", first_cycles);
      $display("FIGURE headers_per_cycle %0.3f", rate);
      note($sformatf("%0d headers in %0d cycles, %0d acks", headers_taken, span, acks_taken));
      if (headers_taken != 16 * 512) fail($sformatf("workload: %0d headers, expected %0d", headers_taken, 16 * 512));
      if (first_cycles > FIRST_HEADER_BOUND)
        fail($sformatf("first header %0d cycles after the event, bound %0d", first_cycles, FIRST_HEADER_BOUND));
      if (rate < HEADERS_PER_CYCLE_MIN)
        fail($sformatf("%0.4f headers per cycle, at least %0.2f required", rate, HEADERS_PER_CYCLE_MIN));
    endtask

    // ==========================================================================
    // Run expansion
    // ==========================================================================

    // Lists of every kind in four classes, each descriptor with at least one header, with split strides and
    // long explicit descriptors holding lanes while single-header descriptors pass them
    task mixed_rate();
      int          start;
      int          count;
      int          expected;
      int          span;
      real         rate;
      logic [71:0] rank_fields;
      ack_mode = ACK_NONE;
      for (int a = 0; a < 256; a++) begin
        for (int r = 0; r < 8; r++) rank_fields[9 * r +: 9] = 9'(random_range(STREAM_TEST, 0, 99));
        case (a % 8)
          0: list_scratch.push_back(explicit_descriptor(a % 32 == 31, 0, a % 4, 460, a, 50, 100, 8, rank_fields));
          1: list_scratch.push_back(stride_descriptor(a % 32 == 31, 0, (a / 8) % 4, 461, a, 60, 100, a % 100, 7, 9 + a % 12));
          2: list_scratch.push_back(dissemination_descriptor(a % 32 == 31, 0, (a + 1) % 4, 462, a, 70, 100, a % 100, 9, 1));
          3: list_scratch.push_back(explicit_descriptor(a % 32 == 31, 0, 2, 463, a, 80, 100, 1, rank_fields));
          4: list_scratch.push_back(stride_descriptor(a % 32 == 31, 0, 3, 464, a, 90, 100, 3, 11, 1 + a % 3));
          5: list_scratch.push_back(dissemination_descriptor(a % 32 == 31, 0, a % 4, 465, a, 100, 100, 99, 33, 3));
          6: list_scratch.push_back(explicit_descriptor(a % 32 == 31, 0, 1, 466, a, 110, 100, 1 + a % 7, rank_fields));
          default: list_scratch.push_back(dissemination_descriptor(a % 32 == 31, 0, 0, 467, a, 120, 100, 5, 1, 2));
        endcase
      end
      issue_descriptors(0);
      for (int list = 0; list < 8; list++) issue_arm(40 + list, 1, 32 * list, 0);
      settle_commands("mixed lists");
      wait_drained("mixed lists set-up");
      expected = 0;
      for (int a = 0; a < 256; a++) expected += header_count(model_list[a]);

      start             = headers_taken;
      first_header_edge = -1;
      for (int list = 0; list < 8; list++) issue_event(40 + list, 1);
      wait_drained("mixed lists", 20000);
      count = headers_taken - start;
      span  = last_header_edge - first_header_edge + 1;
      rate  = real'(count) / real'(span);
      note($sformatf("mixed lists: %0d headers in %0d cycles, %0.3f headers per cycle", count, span, rate));
      if (count != expected) fail($sformatf("mixed lists: %0d headers, expected %0d", count, expected));
      if (rate < HEADERS_PER_CYCLE_MIN)
        fail($sformatf("mixed lists: %0.4f headers per cycle, at least %0.2f required", rate, HEADERS_PER_CYCLE_MIN));
    endtask

    // Strides of more than eight destinations whose step is close to N, so that twice the step passes N. Every
    // descriptor is compared with its own expansion as a multiset, rank and node ID included.
    task long_strides();
      int           address;
      int           sizes   [5];
      int           counts  [5];
      int           size;
      int           stride;
      int           start;
      int           base;
      int           tag;
      int           shown;
      logic [127:0] expected [$];
      logic [127:0] seen     [$];
      string        ranks_seen;
      bit           same;
      sizes  = '{10, 13, 64, 509, 512};
      counts = '{9, 10, 12, 15, 16};
      note("long strides near N: N = 10, start 8, stride 7, nine destinations, and strides N - 1 and N - 2 of 9 to 16 destinations");

      list_scratch.push_back(stride_descriptor(0, 0, 0, 340, 'h0600, 20, 10, 8, 7, 9));
      tag = 'h0601;
      foreach (sizes[n]) begin
        for (int step = 1; step <= 2; step++) begin
          foreach (counts[c]) begin
            size   = sizes[n];
            stride = size - step;
            start  = (size - 1 - c) % size;
            base   = (37 * tag) % 512;
            list_scratch.push_back(stride_descriptor(0, 0, tag % 4, 341, tag, base, size, start, stride, counts[c]));
            tag++;
          end
        end
      end
      list_scratch[list_scratch.size() - 1][2] = 1'b1;
      address = 300;
      issue_descriptors(address);
      settle_commands("long strides near N");

      capture_begin("long strides near N");
      issue_arm(60, 0, address, 0);
      capture_end("long strides near N");

      for (int a = address; a <= address + 50; a++) begin
        expand(model_list[a], a);
        expected = expansion;
        seen.delete();
        foreach (captured_headers[h]) if (int'(captured_headers[h][44:36]) == a) seen.push_back(captured_headers[h]);
        expected.sort();
        seen.sort();
        same = seen.size() == expected.size();
        foreach (seen[i]) if (same && seen[i] != expected[i]) same = 1'b0;
        if (!same) begin
          ranks_seen = "";
          shown      = 0;
          foreach (captured_headers[h]) begin
            if (int'(captured_headers[h][44:36]) == a && shown < 16) begin
              ranks_seen = {ranks_seen, $sformatf(" %0d", captured_headers[h][24:16])};
              shown++;
            end
          end
          fail($sformatf("long strides near N: descriptor %0d (N = %0d, start %0d, stride %0d, %0d destinations) sent %0d headers with ranks%s, expected %0d headers with ranks%s",
                         a, model_list[a][49:40], model_list[a][58:50], model_list[a][67:59], model_list[a][77:68],
                         seen.size(), ranks_seen, expansion.size(), rank_list(expansion)));
        end
      end
      note($sformatf("long strides near N: 51 descriptors, %0d headers compared", captured_headers.size()));
    endtask

    function string rank_list(logic [127:0] headers [$]);
      string text;
      text = "";
      foreach (headers[i]) text = {text, $sformatf(" %0d", headers[i][24:16])};
      return text;
    endfunction

    task test_expansion();
      start_up();
      load_random_tables();
      set_back_pressure(70, 80, 80, 20, 20, 10);
      ack_mode = ACK_AUTO;

      // Explicit lists, duplicate ranks, a count above 8 and bases past entry 511
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 300, 'h0100, 10, 512, 0, ranks(1, 2, 3)));
      list_scratch.push_back(explicit_descriptor(0, 0, 1, 301, 'h0101, 0, 512, 1, ranks(511)));
      list_scratch.push_back(explicit_descriptor(0, 0, 2, 302, 'h0102, 7, 8, 3, ranks(7, 7, 2)));
      list_scratch.push_back(explicit_descriptor(0, 0, 3, 303, 'h0103, 500, 64, 8, ranks(63, 12, 11, 40, 0, 33, 5, 62)));
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 304, 'h0104, 3, 16, 12, ranks(15, 14, 13, 12, 11, 10, 9, 8)));
      list_scratch.push_back(explicit_descriptor(0, 0, 1, 305, 'h0105, 511, 1, 2, ranks(0, 0)));
      list_scratch.push_back(explicit_descriptor(1, 0, 2, 306, 'h0106, 256, 300, 8, ranks(299, 298, 1, 2, 150, 151, 0, 7)));
      issue_descriptors(0);

      // Strides of up to eight and above eight destinations, wrapping modulo N
      list_scratch.push_back(stride_descriptor(0, 0, 0, 310, 'h0200, 5, 16, 3, 5, 8));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 311, 'h0201, 5, 16, 3, 5, 9));
      list_scratch.push_back(stride_descriptor(0, 0, 2, 312, 'h0202, 100, 100, 90, 37, 30));
      list_scratch.push_back(stride_descriptor(0, 0, 3, 313, 'h0203, 17, 1, 0, 0, 4));
      list_scratch.push_back(stride_descriptor(0, 0, 0, 314, 'h0204, 400, 300, 299, 299, 20));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 315, 'h0205, 0, 512, 0, 1, 512));
      list_scratch.push_back(stride_descriptor(0, 0, 2, 316, 'h0206, 0, 64, 0, 1, 0));
      list_scratch.push_back(stride_descriptor(0, 0, 3, 317, 'h0207, 9, 64, 63, 1, 1));
      list_scratch.push_back(stride_descriptor(0, 0, 0, 318, 'h0208, 200, 7, 6, 6, 17));
      list_scratch.push_back(stride_descriptor(1, 0, 1, 319, 'h0209, 480, 40, 39, 13, 41));
      issue_descriptors(20);

      // Dissemination with k = 0 to 3 at wrapping group sizes
      list_scratch.push_back(dissemination_descriptor(0, 0, 0, 320, 'h0300, 0, 7, 5, 3, 1));
      list_scratch.push_back(dissemination_descriptor(0, 0, 1, 321, 'h0301, 0, 7, 5, 3, 2));
      list_scratch.push_back(dissemination_descriptor(0, 0, 2, 322, 'h0302, 0, 7, 5, 3, 3));
      list_scratch.push_back(dissemination_descriptor(0, 0, 3, 323, 'h0303, 100, 512, 500, 256, 3));
      list_scratch.push_back(dissemination_descriptor(0, 0, 0, 324, 'h0304, 30, 2, 1, 1, 3));
      list_scratch.push_back(dissemination_descriptor(0, 0, 1, 325, 'h0305, 490, 27, 26, 9, 2));
      list_scratch.push_back(dissemination_descriptor(0, 0, 2, 326, 'h0306, 0, 27, 26, 9, 0));
      list_scratch.push_back(dissemination_descriptor(0, 0, 3, 327, 'h0307, 5, 1, 0, 0, 3));
      list_scratch.push_back(reserved_descriptor(0, 0, 'h0308));
      list_scratch.push_back(dissemination_descriptor(1, 0, 0, 329, 'h0309, 505, 10, 9, 9, 3));
      issue_descriptors(40);

      // A list that runs to address 511 without a last flag
      for (int i = 0; i < 7; i++)
        list_scratch.push_back(explicit_descriptor(0, 0, i % 4, 330 + i, 'h0400 + i, i * 70, 128, 2, ranks(i, 127 - i)));
      issue_descriptors(505);

      issue_arm(1, 2, 0, 1);
      issue_arm(2, 0, 20, 0);
      issue_arm(3, 5, 40, 1);
      issue_arm(4, 0, 505, 0);
      issue_arm(5, 0, 511, 1);
      settle_commands("expansion set-up");
      issue_event(1, 1);
      issue_event(1, 1);
      issue_event(3, 2);
      issue_event(3, 4);
      wait_drained("explicit, stride and dissemination lists");

      // One list fired by two counters runs once for each fire
      issue_arm(6, 1, 20, 0);
      issue_arm(7, 1, 20, 0);
      settle_commands("double fire");
      issue_event(6, 1);
      issue_event(7, 1);
      wait_drained("one list fired twice");

      set_back_pressure(100, 100, 100, 0, 0, 0);
      mixed_rate();

      // The same lists with port 1 stalled and port 0 throttled, so that every lane waits on the lane-to-bank
      // arbiter with headers ready
      set_back_pressure(50, 100, 100, 0, 0, 0);
      tx_stall[1] = 1'b1;
      for (int list = 0; list < 8; list++) issue_arm(48 + list, 0, 32 * list, 0);
      settle_commands("mixed lists behind a stalled port");
      wait_cycles(300);
      tx_stall[1] = 1'b0;
      wait_drained("mixed lists behind a stalled port");
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_NONE;
      long_strides();

      set_back_pressure(70, 80, 80, 20, 20, 10);
      ack_mode = ACK_AUTO;

      play_cases("expansion");
    endtask

    // ==========================================================================
    // Run rounds
    // ==========================================================================

    // One node's dissemination barrier: a list per round, each armed on the completion counter of the round before
    task program_barrier(int k, int size, int own, int base, int address, int start_counter,
                                   int completion_base, int done_address, int class_id);
      int distance;
      int rounds;
      distance = 1;
      rounds   = 0;
      while (distance < size) begin
        list_scratch.push_back(dissemination_descriptor(1, 0, class_id, completion_base + rounds, rounds, base, size,
                                                        own, distance, k));
        distance = distance * (k + 1);
        rounds++;
      end
      issue_descriptors(address);
      list_scratch.push_back(reserved_descriptor(1, 0, 'hDE0));
      issue_descriptors(done_address);
      settle_commands("barrier lists");
      issue_arm(start_counter, 1, address, 0);
      for (int r = 0; r < rounds; r++)
        issue_arm(completion_base + r, k, (r + 1 < rounds) ? address + r + 1 : done_address, 1);
      settle_commands("barrier arms");
    endtask

    task test_rounds();
      int threshold;
      start_up();
      load_random_tables();
      set_back_pressure(80, 80, 90, 10, 10, 10);
      ack_mode = ACK_AUTO;

      // Barrier of 27 ranks with k = 2
      program_barrier(2, 27, 13, 100, 100, 209, 210, 120, 1);
      issue_event(209, 1);
      wait_drained("barrier k = 2, N = 27");

      // Barrier of 16 ranks with k = 1 under random nacks
      issue_control(0, 30);
      program_barrier(1, 16, 3, 0, 130, 229, 230, 150, 2);
      ack_mode     = ACK_RANDOM;
      nack_percent = 25;
      issue_event(229, 1);
      wait_drained("barrier k = 1, N = 16, with nacks");

      // Two barriers at once, under back-pressure
      ack_mode     = ACK_AUTO;
      nack_percent = 0;
      program_barrier(3, 64, 60, 300, 160, 249, 250, 180, 3);
      program_barrier(1, 5, 4, 507, 190, 269, 270, 200, 0);
      set_back_pressure(50, 40, 60, 30, 30, 10);
      issue_event(249, 1);
      issue_event(269, 1);
      wait_drained("two barriers at once");

      // Rounds of several descriptors, each round's threshold the number of its headers
      set_back_pressure(80, 80, 90, 10, 10, 10);
      list_scratch.push_back(dissemination_descriptor(0, 0, 0, 290, 'h0A00, 40, 50, 45, 13, 3));
      list_scratch.push_back(explicit_descriptor(0, 1, 1, 290, 'h0A01, 41, 50, 4, ranks(1, 49, 2, 48)));
      list_scratch.push_back(stride_descriptor(1, 0, 2, 290, 'h0A02, 42, 50, 7, 11, 10));
      issue_descriptors(220);
      list_scratch.push_back(explicit_descriptor(0, 0, 3, 291, 'h0A03, 43, 50, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      list_scratch.push_back(dissemination_descriptor(1, 1, 0, 291, 'h0A04, 44, 50, 3, 27, 1));
      issue_descriptors(230);
      list_scratch.push_back(reserved_descriptor(1, 0, 'h0A05));
      issue_descriptors(235);
      settle_commands("multi-descriptor rounds");
      threshold = header_count(model_list[220]) + header_count(model_list[221]) + header_count(model_list[222]);
      issue_arm(290, threshold, 230, 1);
      threshold = header_count(model_list[230]) + header_count(model_list[231]);
      issue_arm(291, threshold, 235, 1);
      issue_arm(289, 2, 220, 1);
      settle_commands("multi-descriptor rounds");
      issue_event(289, 1);
      issue_event(289, 1);
      wait_drained("rounds of several descriptors");

      play_cases("rounds");
    endtask

    // ==========================================================================
    // Run fences
    // ==========================================================================

    // Class 1 headers of list E wait in the bank of a stalled port, then list F of one fenced class 0 descriptor
    // runs. No header of F may leave either port before the last header of E has left.
    task fence_across_banks(int held_port, bit fill_both, int fenced_head, int counter, string label);
      int first_fenced;
      int last_earlier;
      int fenced_port;
      int earlier_port;
      int earlier_logged;
      int fenced_logged;
      int fenced_address;
      int fenced_size;
      int address;

      // List E fills the bank of the held port, and with fill_both the other bank too until it is released
      tx_stall[held_port]     = 1'b1;
      tx_stall[1 - held_port] = fill_both;
      issue_arm(counter, 0, 100, 0);
      settle_commands(label);
      wait_list_done(latest_fire(100), label);
      wait_cycles(100);
      tx_stall[1 - held_port] = 1'b0;
      wait_cycles(100);

      // List F, then the held port is released. The fence rule is checked once from the log, so that a
      // violation gives one line instead of one for every header.
      fence_rule_online = 1'b0;
      logged_header.delete();
      logged_edge.delete();
      logged_port.delete();
      log_headers = 1'b1;
      issue_arm(counter + 1, 0, fenced_head, 0);
      settle_commands(label);
      wait_cycles(200);
      tx_stall[held_port] = 1'b0;
      wait_drained(label);
      log_headers       = 1'b0;
      fence_rule_online = 1'b1;

      fenced_address = fenced_head;
      first_fenced   = NEVER;
      last_earlier   = -1;
      earlier_logged = 0;
      fenced_logged  = 0;
      foreach (logged_header[i]) begin
        address = int'(logged_header[i][44:36]);
        if (address >= 100 && address < 103) begin
          earlier_logged++;
          if (logged_edge[i] > last_earlier) begin
            last_earlier = logged_edge[i];
            earlier_port = logged_port[i];
          end
        end else if (address == fenced_address) begin
          fenced_logged++;
          if (logged_edge[i] < first_fenced) begin
            first_fenced = logged_edge[i];
            fenced_port  = logged_port[i];
          end
        end
      end
      fenced_size = header_count(model_list[fenced_address]);
      if (earlier_logged == 0 || fenced_logged != fenced_size)
        fail($sformatf("fence across banks, %s: %0d headers of list E were still queued when F ran and %0d of %0d headers of F were seen, so the case was not reached",
                       label, earlier_logged, fenced_logged, fenced_size));
      else if (first_fenced < last_earlier)
        fail($sformatf("fence across banks, %s: a header of fenced descriptor %0d left port %0d at edge %0d, before the last earlier header left port %0d at edge %0d",
                       label, fenced_address, fenced_port, first_fenced, earlier_port, last_earlier));
      else
        note($sformatf("fence across banks, %s: %0d earlier headers left by edge %0d, the %0d fenced headers from edge %0d",
                       label, earlier_logged, last_earlier, fenced_logged, first_fenced));
    endtask

    // Every header of descriptors head to head + count - 1 was logged, and no header of a fenced one left before
    // the last header of every descriptor before it
    function void check_fence_order(int head, int count, string label);
      int first [$];
      int last  [$];
      int seen  [$];
      int index;
      int expected;
      int earlier_last;
      int fenced;
      bit passed;
      for (int d = 0; d < count; d++) begin
        first.push_back(NEVER);
        last.push_back(-1);
        seen.push_back(0);
      end
      foreach (logged_header[i]) begin
        index = int'(logged_header[i][44:36]) - head;
        if (logged_header[i][61] || index < 0 || index >= count) continue;
        seen[index]++;
        if (logged_edge[i] < first[index]) first[index] = logged_edge[i];
        if (logged_edge[i] > last[index]) last[index] = logged_edge[i];
      end

      earlier_last = -1;
      fenced       = 0;
      passed       = 1'b1;
      for (int d = 0; d < count; d++) begin
        expected = header_count(model_list[head + d]);
        if (seen[d] != expected) begin
          fail($sformatf("%s: %0d of %0d headers of descriptor %0d seen", label, seen[d], expected, head + d));
          passed = 1'b0;
        end else if (model_list[head + d][3] && expected > 0) begin
          fenced++;
          if (first[d] < earlier_last) begin
            fail($sformatf("%s: a header of fenced descriptor %0d left at edge %0d, before the last earlier header at edge %0d",
                           label, head + d, first[d], earlier_last));
            passed = 1'b0;
          end
        end
        if (last[d] > earlier_last) earlier_last = last[d];
      end
      if (passed)
        note($sformatf("%s: %0d headers, fence order held for %0d fenced descriptors, last header at edge %0d", label,
                       logged_header.size(), fenced, earlier_last));
    endfunction

    // The list fires with both ports held. One port is released hold cycles later and the other gap cycles after it.
    task fire_held(int counter, int head, int count, int first_port, int hold, int gap, string label);
      tx_stall = '{1'b1, 1'b1};
      logged_header.delete();
      logged_edge.delete();
      logged_port.delete();
      log_headers = 1'b1;
      issue_arm(counter, 0, head, 0);
      settle_commands(label);
      wait_cycles(hold);
      tx_stall[first_port] = 1'b0;
      wait_cycles(gap);
      tx_stall[1 - first_port] = 1'b0;
      wait_drained(label);
      log_headers = 1'b0;
      check_fence_order(head, count, label);
    endtask

    // Strides of classes 0 and 1 queue in both banks, and the fenced stride behind them lands in both banks too.
    // Its headers in the bank of the port released first must wait for the other bank.
    task fence_in_both_banks(int counter, int head, int first_port, string label);
      int earlier [2][2];
      int fenced  [2];
      int port;
      fire_held(counter, head, 3, first_port, 200, 100, label);
      for (int p = 0; p < 2; p++) begin
        fenced[p] = 0;
        for (int c = 0; c < 2; c++) earlier[p][c] = 0;
      end
      foreach (logged_header[i]) begin
        port = logged_port[i];
        if (int'(logged_header[i][44:36]) == head + 2) fenced[port]++;
        else earlier[port][logged_header[i][25]]++;
      end
      if (earlier[0][0] == 0 || earlier[0][1] == 0 || earlier[1][0] == 0 || earlier[1][1] == 0 || fenced[0] == 0
          || fenced[1] == 0)
        fail($sformatf("%s: earlier headers of classes 0 and 1 on port 0 %0d and %0d, on port 1 %0d and %0d, fenced headers %0d and %0d, so the case was not reached",
                       label, earlier[0][0], earlier[0][1], earlier[1][0], earlier[1][1], fenced[0], fenced[1]));
    endtask

    task test_fences();
      int          fire;
      logic [71:0] rank_fields;
      start_up();
      load_random_tables();
      ack_mode = ACK_AUTO;

      // A stride of eight followed by a fenced descriptor
      list_scratch.push_back(stride_descriptor(0, 0, 0, 300, 'h0010, 0, 64, 0, 1, 8));
      list_scratch.push_back(stride_descriptor(0, 1, 0, 301, 'h0011, 0, 64, 8, 1, 8));
      list_scratch.push_back(explicit_descriptor(1, 0, 1, 302, 'h0012, 0, 64, 3, ranks(1, 2, 3)));
      issue_descriptors(0);

      // Fences across lanes, two fences in a row, and a fence with no header
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 303, 'h0020, 10, 64, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 304, 'h0021, 11, 64, 5, 3, 20));
      list_scratch.push_back(dissemination_descriptor(0, 0, 2, 305, 'h0022, 12, 64, 60, 9, 3));
      list_scratch.push_back(explicit_descriptor(0, 0, 3, 306, 'h0023, 13, 64, 3, ranks(9, 8, 7)));
      list_scratch.push_back(reserved_descriptor(0, 0, 'h0024));
      list_scratch.push_back(stride_descriptor(0, 0, 0, 307, 'h0025, 14, 64, 1, 1, 5));
      list_scratch.push_back(explicit_descriptor(0, 1, 1, 308, 'h0026, 15, 64, 8, ranks(10, 11, 12, 13, 14, 15, 16, 17)));
      list_scratch.push_back(dissemination_descriptor(0, 0, 2, 309, 'h0027, 16, 64, 2, 3, 2));
      list_scratch.push_back(stride_descriptor(0, 0, 3, 310, 'h0028, 17, 64, 40, 7, 12));
      list_scratch.push_back(stride_descriptor(0, 1, 0, 311, 'h0029, 18, 64, 3, 2, 9));
      list_scratch.push_back(dissemination_descriptor(0, 1, 1, 312, 'h002A, 19, 64, 33, 16, 1));
      list_scratch.push_back(explicit_descriptor(0, 0, 2, 313, 'h002B, 20, 64, 4, ranks(20, 21, 22, 23)));
      list_scratch.push_back(reserved_descriptor(0, 1, 'h002C));
      list_scratch.push_back(explicit_descriptor(1, 0, 3, 314, 'h002D, 21, 64, 2, ranks(30, 31)));
      issue_descriptors(20);

      // List A of 96 headers, and list B that starts with a fence
      for (int i = 0; i < 12; i++) begin
        for (int r = 0; r < 8; r++) rank_fields[9 * r +: 9] = 9'(random_range(STREAM_TEST, 0, 127));
        list_scratch.push_back(explicit_descriptor(i == 11, 0, i % 4, 320, 'h0060 + i, 100, 128, 8, rank_fields));
      end
      issue_descriptors(60);
      list_scratch.push_back(explicit_descriptor(0, 1, 0, 321, 'h0080, 200, 64, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      list_scratch.push_back(stride_descriptor(1, 0, 1, 322, 'h0081, 200, 64, 8, 1, 8));
      issue_descriptors(80);
      settle_commands("fence lists");

      // Each list under several back-pressure patterns
      for (int trial = 0; trial < 6; trial++) begin
        set_back_pressure(random_range(STREAM_TEST, 20, 100), random_range(STREAM_TEST, 20, 100), 100, 0, 0, 0);
        issue_arm(10 + trial, 0, 0, 0);
        issue_arm(16 + trial, 0, 20, 0);
        wait_drained("fences across lanes");
      end
      issue_arm(30, 0, 0, 0);
      issue_arm(31, 0, 0, 0);
      issue_arm(32, 0, 20, 0);
      wait_drained("fenced lists fired back to back");

      // Fenced lists queued behind stalled ports
      tx_stall = '{1'b1, 1'b1};
      issue_arm(33, 0, 20, 0);
      issue_arm(34, 0, 0, 0);
      settle_commands("stalled fences");
      wait_cycles(200);
      tx_stall = '{1'b0, 1'b0};
      set_back_pressure(50, 50, 100, 0, 0, 0);
      wait_drained("fences behind stalled ports");

      // A fence behind a list whose LIST_DONE has come
      tx_stall = '{1'b1, 1'b1};
      issue_arm(35, 0, 60, 0);
      settle_commands("fence after LIST_DONE");
      wait_list_done(latest_fire(60), "list A");
      issue_arm(36, 0, 80, 0);
      settle_commands("fence after LIST_DONE");
      wait_cycles(50);
      tx_stall = '{1'b0, 1'b0};
      wait_drained("fence after LIST_DONE");

      // A fence behind resent headers that were due before its list fired
      issue_control(0, 0);
      settle_commands("resend delay");
      tx_stall = '{1'b1, 1'b1};
      issue_arm(37, 0, 60, 0);
      settle_commands("fence after resends");
      fire = latest_fire(60);
      wait_list_done(fire, "list A again");
      resend_handoff_margin = 300;
      issue_nack(60, int'(model_list[60][54 + 9 * 3 +: 9]), 3);
      issue_nack(65, int'(model_list[65][54 + 9 * 5 +: 9]), 5);
      issue_nack(71, int'(model_list[71][54 +: 9]), 0);
      wait_cycles(400);
      resend_handoff_margin = -1;
      issue_arm(38, 0, 80, 0);
      settle_commands("fence after resends");
      tx_stall = '{1'b0, 1'b0};
      wait_drained("fence after resends");

      // Resent headers of fenced descriptors
      issue_nack(80, 2, 2);
      issue_nack(26, 12, 2);
      issue_nack(29, 5, 1);
      wait_drained("resent headers of fenced descriptors");

      // Fence across banks: list E of 24 class 1 headers, and fenced class 0 lists of 2, 8 and 20 destinations
      note("fence across banks: earlier class 1 headers held in one bank, then a fenced class 0 descriptor");
      for (int i = 0; i < 3; i++) begin
        for (int r = 0; r < 8; r++) rank_fields[9 * r +: 9] = 9'(random_range(STREAM_TEST, 0, 127));
        list_scratch.push_back(explicit_descriptor(i == 2, 0, 1, 323, 'h00E0 + i, 300, 128, 8, rank_fields));
      end
      issue_descriptors(100);
      list_scratch.push_back(explicit_descriptor(1, 1, 0, 324, 'h00F0, 310, 64, 2, ranks(5, 6)));
      issue_descriptors(110);
      list_scratch.push_back(explicit_descriptor(1, 1, 0, 325, 'h00F1, 320, 64, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      issue_descriptors(112);
      list_scratch.push_back(stride_descriptor(1, 1, 0, 326, 'h00F2, 330, 64, 3, 5, 20));
      issue_descriptors(114);
      settle_commands("fence across banks");
      set_back_pressure(100, 100, 100, 0, 0, 0);
      fence_across_banks(1, 1'b0, 110, 40, "port 1 held, two fenced destinations");
      fence_across_banks(1, 1'b1, 110, 42, "both ports held, port 0 released first, two fenced destinations");
      fence_across_banks(1, 1'b1, 112, 44, "both ports held, port 0 released first, eight fenced destinations");
      fence_across_banks(1, 1'b1, 114, 46, "both ports held, port 0 released first, twenty fenced destinations");
      fence_across_banks(0, 1'b1, 114, 48, "both ports held, port 1 released first, twenty fenced destinations");
      fence_across_banks(0, 1'b0, 110, 50, "port 0 held, two fenced destinations");

      // Fenced strides in both banks behind strides of their own class and another
      list_scratch.push_back(stride_descriptor(0, 0, 0, 327, 'h0100, 0, 64, 0, 1, 16));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 327, 'h0101, 0, 64, 16, 1, 16));
      list_scratch.push_back(stride_descriptor(1, 1, 0, 327, 'h0102, 0, 64, 32, 1, 12));
      issue_descriptors(120);
      list_scratch.push_back(stride_descriptor(0, 0, 0, 328, 'h0104, 0, 64, 0, 1, 16));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 328, 'h0105, 0, 64, 16, 1, 16));
      list_scratch.push_back(stride_descriptor(1, 1, 1, 328, 'h0106, 0, 64, 32, 1, 12));
      issue_descriptors(124);

      // Five fenced descriptors behind a long stride, more than the four fence epochs can hold at once
      list_scratch.push_back(stride_descriptor(0, 0, 0, 329, 'h0110, 0, 128, 0, 1, 64));
      list_scratch.push_back(explicit_descriptor(0, 1, 1, 329, 'h0111, 0, 128, 3, ranks(64, 65, 66)));
      list_scratch.push_back(stride_descriptor(0, 1, 2, 329, 'h0112, 0, 128, 70, 1, 10));
      list_scratch.push_back(explicit_descriptor(0, 1, 3, 329, 'h0113, 0, 128, 4, ranks(80, 81, 82, 83)));
      list_scratch.push_back(explicit_descriptor(0, 1, 0, 329, 'h0114, 0, 128, 2, ranks(90, 91)));
      list_scratch.push_back(stride_descriptor(1, 1, 1, 329, 'h0115, 0, 128, 100, 1, 12));
      issue_descriptors(130);

      // Two fenced strides back to back
      list_scratch.push_back(stride_descriptor(0, 1, 0, 330, 'h0120, 0, 128, 0, 1, 40));
      list_scratch.push_back(stride_descriptor(1, 1, 1, 330, 'h0121, 0, 128, 40, 1, 40));
      issue_descriptors(140);
      settle_commands("fence lists in both banks, of five fences and of two");

      fence_in_both_banks(52, 120, 0, "fenced class 0 stride in both banks, port 0 released first");
      fence_in_both_banks(53, 120, 1, "fenced class 0 stride in both banks, port 1 released first");
      fence_in_both_banks(54, 124, 0, "fenced class 1 stride in both banks, port 0 released first");
      fence_in_both_banks(55, 124, 1, "fenced class 1 stride in both banks, port 1 released first");
      fire_held(56, 130, 6, 0, 300, 0, "five fenced descriptors behind a stride, both ports released together");
      fire_held(57, 130, 6, 1, 300, 60, "five fenced descriptors behind a stride, port 1 released first");
      fire_held(58, 140, 2, 0, 100, 40, "two fenced strides back to back, port 0 released first");
    endtask

    // ==========================================================================
    // Run fence_rate
    // ==========================================================================

    // Edges of the first and the last logged header of descriptors low to high, and their count
    function void logged_edges(int low, int high, output int first, output int last, output int count);
      int address;
      first = NEVER;
      last  = -1;
      count = 0;
      foreach (logged_header[i]) begin
        address = int'(logged_header[i][44:36]);
        if (address < low || address > high) continue;
        count++;
        if (logged_edge[i] < first) first = logged_edge[i];
        if (logged_edge[i] > last) last = logged_edge[i];
      end
    endfunction

    // One event fires the list on the idle block, with both ports ready, and every header is logged
    task fire_logged(int counter, int head, string label);
      issue_set(counter, 0);
      issue_arm(counter, 1, head, 0);
      settle_commands(label);
      wait_drained(label);
      logged_header.delete();
      logged_edge.delete();
      logged_port.delete();
      log_headers = 1'b1;
      issue_event(counter, 1);
      wait_drained(label, 10000);
      log_headers = 1'b0;
    endtask

    task test_fence_rate();
      int    first;
      int    last;
      int    count;
      int    later_first;
      int    later_last;
      int    later_count;
      int    fenced_first;
      int    fenced_last;
      int    span;
      string label;
      start_up();
      load_random_tables();
      set_back_pressure(100, 100, 100, 0, 0, 0);
      tx_stall          = '{1'b0, 1'b0};
      host_event_stall  = 1'b0;
      ack_mode          = ACK_NONE;
      fence_rule_online = 1'b1;

      // One fenced stride of 200 destinations
      list_scratch.push_back(stride_descriptor(1, 1, 0, 350, 'h0A00, 0, 512, 0, 1, 200));
      issue_descriptors(FENCE_RATE_LIST);

      // A fenced stride, then two strides in other classes that it must not hold
      list_scratch.push_back(stride_descriptor(0, 1, 0, 351, 'h0A10, 0, 512, 0, 1, 200));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 352, 'h0A11, 0, 512, 200, 1, 200));
      list_scratch.push_back(stride_descriptor(1, 0, 2, 353, 'h0A12, 0, 512, 400, 1, 200));
      issue_descriptors(FENCE_MIXED_LIST);

      // A fenced stride between two strides of other classes
      list_scratch.push_back(stride_descriptor(0, 0, 1, 354, 'h0A20, 0, 512, 0, 1, 200));
      list_scratch.push_back(stride_descriptor(0, 1, 0, 355, 'h0A21, 0, 512, 200, 1, 200));
      list_scratch.push_back(stride_descriptor(1, 0, 2, 356, 'h0A22, 0, 512, 400, 1, 200));
      issue_descriptors(FENCE_BEHIND_LIST);

      // Two fenced strides back to back
      list_scratch.push_back(stride_descriptor(0, 1, 0, 357, 'h0A30, 0, 512, 0, 1, 100));
      list_scratch.push_back(stride_descriptor(1, 1, 1, 357, 'h0A31, 0, 512, 100, 1, 100));
      issue_descriptors(FENCE_PAIR_LIST);
      settle_commands("fence rate lists");

      // A fenced descriptor alone drains at about one header a cycle
      label = $sformatf("fenced stride of 200 destinations alone, LANES = %0d", lanes);
      fire_logged(310, FENCE_RATE_LIST, label);
      logged_edges(FENCE_RATE_LIST, FENCE_RATE_LIST, first, last, count);
      span = last - first + 1;
      if (count != 200)
        fail($sformatf("fence rate, %s: %0d of 200 headers seen", label, count));
      else if (span > FENCE_DRAIN_BOUND)
        fail($sformatf("fence rate, %s: 200 headers took %0d cycles from the first (%0.3f headers a cycle), bound %0d cycles",
                       label, span, 200.0 / real'(span), FENCE_DRAIN_BOUND));
      else
        note($sformatf("fence rate, %s: 200 headers in %0d cycles from the first (%0.3f headers a cycle)", label, span,
                       200.0 / real'(span)));

      // Later descriptors pass the fenced one
      label = $sformatf("fenced stride in class 0, then strides in classes 1 and 2, LANES = %0d", lanes);
      fire_logged(311, FENCE_MIXED_LIST, label);
      logged_edges(FENCE_MIXED_LIST, FENCE_MIXED_LIST + 2, first, last, count);
      logged_edges(FENCE_MIXED_LIST + 1, FENCE_MIXED_LIST + 2, later_first, later_last, later_count);
      if (count != 600 || later_count != 400) begin
        fail($sformatf("fence rate, %s: %0d of 600 headers seen, %0d of 400 of the later strides", label, count,
                       later_count));
      end else begin
        if (later_last - first + 1 > FENCE_LIST_BOUND)
          fail($sformatf("fence rate, %s: the later strides' last header left %0d cycles from the list's first, bound %0d cycles",
                         label, later_last - first + 1, FENCE_LIST_BOUND));
        if (last - first + 1 > FENCE_LIST_BOUND)
          fail($sformatf("fence rate, %s: 600 headers took %0d cycles from the first, bound %0d cycles", label,
                         last - first + 1, FENCE_LIST_BOUND));
        note($sformatf("fence rate, %s: later strides done %0d cycles and the whole list %0d cycles from the first header",
                       label, later_last - first + 1, last - first + 1));
      end

      // The fenced stride waits for every header of the stride before it
      label = $sformatf("fenced stride between strides of classes 1 and 2, LANES = %0d", lanes);
      fire_logged(312, FENCE_BEHIND_LIST, label);
      logged_edges(FENCE_BEHIND_LIST, FENCE_BEHIND_LIST, first, last, count);
      logged_edges(FENCE_BEHIND_LIST + 1, FENCE_BEHIND_LIST + 1, fenced_first, fenced_last, later_count);
      if (count != 200 || later_count != 200)
        fail($sformatf("fence rate, %s: %0d and %0d of 200 headers of the first two strides seen", label, count,
                       later_count));
      else if (fenced_first < last)
        fail($sformatf("fence rate, %s: a fenced header left at edge %0d, before the last earlier header at edge %0d",
                       label, fenced_first, last));
      else
        note($sformatf("fence rate, %s: earlier stride done at edge %0d, fenced headers from edge %0d to %0d", label,
                       last, fenced_first, fenced_last));

      // The second fenced stride waits for the first
      label = $sformatf("fenced stride right behind a fenced stride, LANES = %0d", lanes);
      fire_logged(313, FENCE_PAIR_LIST, label);
      check_fence_order(FENCE_PAIR_LIST, 2, $sformatf("fence rate, %s", label));
      logged_edges(FENCE_PAIR_LIST, FENCE_PAIR_LIST + 1, first, last, count);
      if (count == 200)
        note($sformatf("fence rate, %s: 200 headers in %0d cycles from the first", label, last - first + 1));
    endtask

    // ==========================================================================
    // Counter probes
    // ==========================================================================

    int probe_queue [$];

    task write_probe_lists();
      for (int i = 0; i < 5; i++)
        list_scratch.push_back(explicit_descriptor(1, 0, i % 4, 450 + i, 'hB00 + 16 * i, i, 1, 1, ranks(0)));
      issue_descriptors(PROBE_LIST);
      settle_commands("probe lists");
    endtask

    // The value the bench expects, checked on the block by the threshold at which it fires
    function void expect_value(int counter, int value, string label);
      if (int'(model_value[counter]) != value)
        fail($sformatf("bench: %s: model holds %0d in counter %0d, the test expects %0d", label, model_value[counter],
                       counter, value));
      probe_queue.push_back(counter);
    endfunction

    task probe_counters(string label);
      foreach (probe_queue[i])
        if (model_value[probe_queue[i]] != 'hFF_FFFF)
          issue_arm(probe_queue[i], int'(model_value[probe_queue[i]]) + 1, PROBE_LIST, 0);
      settle_commands(label);
      foreach (probe_queue[i]) issue_arm(probe_queue[i], int'(model_value[probe_queue[i]]), PROBE_LIST, 0);
      settle_commands(label);
      wait_drained(label);
      probe_queue.delete();
    endtask

    // ==========================================================================
    // Run resend
    // ==========================================================================

    // Waiting resent headers take the payload entry as it stands when their job reaches a lane
    function void refresh_resends(string label);
      foreach (resend_header[r]) begin
        if (core_cycle >= resend_nack_edge[r] + resend_delay[r])
          fail($sformatf("bench: %s: the PAYLOAD_WRITE settled after the nack for %h was due", label,
                         resend_header[r]));
        resend_header[r] = with_payload(resend_header[r], model_payload[resend_header[r][48:45]]);
      end
    endfunction

    task test_resend();
      int low_before;
      start_up();
      load_random_tables();
      write_probe_lists();
      set_back_pressure(90, 90, 100, 0, 0, 0);
      junk_bits = 1'b1;
      ack_mode  = ACK_NONE;

      list_scratch.push_back(explicit_descriptor(0, 0, 0, 310, 'h0050, 20, 32, 8, ranks(3, 31, 0, 17, 9, 22, 5, 12)));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 311, 'h0051, 40, 64, 5, 3, 12));
      list_scratch.push_back(dissemination_descriptor(1, 0, 2, 312, 'h0052, 60, 27, 20, 9, 3));
      issue_descriptors(0);
      list_scratch.push_back(explicit_descriptor(1, 0, 3, 313, 'h0053, 100, 16, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      issue_descriptors(10);
      list_scratch.push_back(explicit_descriptor(1, 0, 0, 260, 'h0054, 0, 8, 4, ranks(0, 1, 2, 3)));
      issue_descriptors(20);
      list_scratch.push_back(reserved_descriptor(1, 0, 'h0055));
      issue_descriptors(30);

      // Nacks resent after a delay of 200, one of them for a rank that is not a destination
      issue_control(0, 200);
      issue_arm(1, 0, 0, 0);
      settle_commands("resend set-up");
      wait_drained("list for the nacks");
      issue_nack(0, 17, 3);
      issue_nack(0, 12, 7);
      issue_nack(1, 17, 4);
      issue_nack(1, 5, 0);
      issue_nack(2, 11, 1);
      issue_nack(0, 30, 300);
      wait_drained("nacks after a delay of 200");

      // Bits 31:16 of the delay are ignored
      issue_control(0, 32'h0005_0030);
      settle_commands("delay with upper bits");
      issue_nack(0, 3, 0);
      issue_nack(2, 2, 0);
      wait_drained("delay written with upper bits set", 3000);

      // A new delay applies to nacks taken after it
      issue_control(0, 300);
      settle_commands("delay 300");
      issue_nack(0, 9, 4);
      issue_nack(1, 8, 1);
      issue_nack(2, 20, 2);
      wait_cycles(20);
      issue_control(0, 0);
      settle_commands("delay 0");
      issue_nack(0, 22, 5);
      issue_nack(1, 11, 2);
      wait_drained("delay changed with nacks waiting");

      // Nacks with an index: the resent header takes rank and index from the nack, and its source offset from that
      // index, also where the index is no destination's. Entry 12 wraps past 2^36 at index 1, entry 13 holds the
      // longest part and entry 14 a part length of 0.
      payload_plan[12] = payload_word(36'hF_FFFF_FFFF, 1, 127);
      payload_plan[13] = payload_word(36'hF_FFFF_F000, 'h1F_FFFF, 0);
      payload_plan[14] = payload_word(36'h0_0000_0040, 0, 3);
      payload_plan[15] = payload_word(36'h8_0000_0000, 'h10_0000, 5);
      issue_payload_entries(12, 4);
      list_scratch.push_back(with_entry(explicit_descriptor(1, 0, 1, 314, 'h057, 200, 64, 8,
                                                            ranks(5, 9, 63, 0, 17, 33, 2, 40)), 13));
      list_scratch.push_back(with_entry(stride_descriptor(1, 0, 2, 315, 'h058, 300, 512, 0, 1, 20), 12));
      list_scratch.push_back(with_entry(dissemination_descriptor(1, 0, 3, 316, 'h059, 400, 27, 3, 9, 3), 14));
      list_scratch.push_back(with_entry(stride_descriptor(1, 0, 0, 317, 'h05A, 100, 512, 7, 3, 200), 15));
      issue_descriptors(40);
      issue_control(0, 50);
      settle_commands("nacks with an index");
      issue_nack(40, 5, 0);
      issue_nack(40, 9, 1);
      issue_nack(40, 40, 7);
      issue_nack(40, 0, 511);
      issue_nack(41, 7, 7);
      issue_nack(41, 0, 256);
      issue_nack(41, 511, 511);
      issue_nack(42, 12, 0);
      issue_nack(42, 21, 2);
      issue_nack(42, 3, 300);
      issue_nack(43, 7, 0);
      issue_nack(43, 10, 1);
      issue_nack(43, 92, 199);
      issue_nack(43, 100, 256);
      wait_drained("nacks with an index");

      // Entries written again while nacks wait: each resent header takes the entry as it stands when its job
      // reaches a lane, after the delay of 1000
      issue_control(0, 1000);
      settle_commands("nacks across a PAYLOAD_WRITE");
      issue_nack(40, 63, 2);
      issue_nack(41, 5, 300);
      issue_nack(42, 30, 1);
      wait_cycles(20);
      payload_plan[12] = payload_word(36'h0_1234_5678, 'h0_0100, 9);
      payload_plan[13] = payload_word(36'hF_FFFF_FFFF, 'h1F_FFFF, 1);
      payload_plan[14] = payload_word(36'h5_0000_0000, 'h0_0ABC, 0);
      payload_plan[15] = {7'h7F, model_payload[15]};
      issue_payload_entries(12, 4);
      settle_commands("nacks across a PAYLOAD_WRITE");
      refresh_resends("nacks across a PAYLOAD_WRITE");
      wait_drained("nacks across a PAYLOAD_WRITE", 3000);
      issue_control(0, 0);
      settle_commands("delay 0");

      // Nacks for headers still in the queue: both copies are sent
      tx_stall = '{1'b1, 1'b1};
      issue_arm(2, 0, 10, 0);
      settle_commands("queued nacks");
      issue_nack(10, 0, 0);
      issue_nack(10, 5, 5);
      issue_nack(10, 0, 0);
      wait_cycles(300);
      tx_stall = '{1'b0, 1'b0};
      wait_drained("nacks for queued headers");

      // Twenty nacks against a resend FIFO of sixteen hold the ack port
      issue_control(0, 400);
      settle_commands("delay 400");
      low_before = ack_ready_low_cycles;
      for (int i = 0; i < 20; i++) issue_nack(i % 3, i, 511 - i);
      for (int i = 0; i < 5; i++) issue_ack(400, 1);
      wait_drained("full resend FIFO", 6000);
      if (ack_ready_low_cycles == low_before)
        fail("ack_ready never fell while twenty nacks waited for a resend FIFO of sixteen");
      expect_value(400, 5, "acks behind a full resend FIFO");
      probe_counters("acks behind a full resend FIFO");

      // The host rewrites a list only after its completion counter fired, with a nack in flight before that
      issue_control(0, 100);
      issue_arm(260, 4, 30, 1);
      issue_arm(3, 0, 20, 0);
      settle_commands("rewrite after NOTIFY");
      wait_drained("list before the rewrite");
      for (int i = 0; i < 3; i++) issue_ack(260, 1);
      issue_nack(20, 3, 3);
      wait_drained("nack before the NOTIFY");
      issue_ack(260, 1);
      wait_drained("NOTIFY of the completion counter");
      list_scratch.push_back(explicit_descriptor(1, 0, 0, 260, 'h0056, 0, 8, 4, ranks(4, 5, 6, 7)));
      issue_descriptors(20);
      issue_arm(4, 0, 20, 0);
      wait_drained("list after the rewrite");

      // Nacks every cycle while a long list is read, so that resend reads and list reads meet at the scheduler,
      // first after a delay change and then right after a core reset
      for (int a = 0; a < 96; a++)
        list_scratch.push_back(dissemination_descriptor(a == 95, 0, a % 4, 320, 'h0100 + a, 0, 64, a % 64, 5, 1));
      issue_descriptors(100);
      set_back_pressure(100, 100, 100, 0, 0, 0);
      issue_control(0, 0);
      for (int pass = 0; pass < 2; pass++) begin
        issue_arm(5, 1, 100, 0);
        settle_commands("nacks against a list read");
        issue_event(5, 1);
        for (int i = 0; i < 48; i++) issue_nack(i % 3, i % 27, (37 * i) % 512);
        wait_drained("nacks against a list read");
        if (pass == 0) begin
          core_reset_pulse();
          wait_ready("after a core reset between nack streams");
        end
      end
    endtask

    // ==========================================================================
    // Run nack_reserved
    // ==========================================================================

    // A reserved descriptor with every other field set and random bits above them, none of which an event carries
    function logic [127:0] loaded_reserved(bit last, bit fence, int number);
      logic [127:0] descriptor;
      descriptor         = descriptor_fields(KIND_RESERVED, last, fence, number % 4, 220 + number, 'hA00 + number,
                                             (97 * number) % 512, 1 + (61 * number) % 512);
      descriptor[127:50] = 78'({random_word(STREAM_TEST), random_word(STREAM_TEST), random_word(STREAM_TEST)});
      return descriptor;
    endfunction

    task write_nack_lists();
      for (int i = 0; i < RESERVED_COUNT; i++) list_scratch.push_back(loaded_reserved(1, i % 3 == 0, i));
      issue_descriptors(RESERVED_FIRST);
      list_scratch.push_back(explicit_descriptor(1, 0, 0, 200, 'hA40, 20, 64, 8, ranks(3, 31, 0, 17, 9, 22, 5, 12)));
      list_scratch.push_back(stride_descriptor(1, 1, 1, 201, 'hA41, 300, 512, 5, 3, 20));
      list_scratch.push_back(dissemination_descriptor(1, 0, 2, 202, 'hA42, 60, 27, 20, 9, 3));
      issue_descriptors(PLAIN_FIRST);
      list_scratch.push_back(loaded_reserved(1, 1, 9));
      list_scratch.push_back(loaded_reserved(1, 0, 10));
      issue_descriptors(511);
      for (int a = 0; a < TRAFFIC_LENGTH; a++)
        list_scratch.push_back(random_descriptor(a == TRAFFIC_LENGTH - 1, 203, STREAM_TEST));
      issue_descriptors(TRAFFIC_LIST);
      list_scratch.push_back(explicit_descriptor(0, 1, 2, 204, 'hA50, 0, 512, 4, ranks(7, 8, 9, 10)));
      list_scratch.push_back(stride_descriptor(0, 0, 3, 204, 'hA51, 100, 512, 0, 5, 12));
      list_scratch.push_back(explicit_descriptor(1, 1, 0, 204, 'hA52, 5, 9, 2, ranks(1, 2)));
      issue_descriptors(FENCE_LIST);
      list_scratch.push_back(loaded_reserved(1, 0, 11));
      issue_descriptors(DONE_LIST);
      settle_commands("nack lists");
    endtask

    // Waiting nacks take the descriptor as it stands at their resend read, which lies after their due time
    function void reread_waiting_nacks(string label);
      logic [127:0] headers    [$];
      int           addresses  [$];
      int           nack_ranks [$];
      int           indexes    [$];
      int           edges      [$];
      int           delays     [$];
      foreach (resend_header[r]) begin
        headers.push_back(resend_header[r]);
        edges.push_back(resend_nack_edge[r]);
        delays.push_back(resend_delay[r]);
      end
      foreach (reserved_address[r]) begin
        addresses.push_back(reserved_address[r]);
        nack_ranks.push_back(reserved_rank[r]);
        indexes.push_back(reserved_index[r]);
        edges.push_back(reserved_nack_edge[r]);
        delays.push_back(reserved_delay[r]);
      end
      foreach (edges[e])
        if (core_cycle >= edges[e] + delays[e])
          fail($sformatf("bench: %s: the DESCRIPTOR_WRITE settled after a nack was due", label));
      cancel_resends();
      foreach (headers[h])
        add_resend(int'(headers[h][44:36]), int'(headers[h][24:16]), int'(headers[h][70:62]), edges[h], delays[h]);
      foreach (addresses[a])
        add_resend(addresses[a], nack_ranks[a], indexes[a], edges[headers.size() + a], delays[headers.size() + a]);
    endfunction

    // DISCARD events of fifteen different words, from single-beat unknown opcodes and commands of nine beats
    function void issue_filler(int number);
      logic [127:0] beat;
      beat = '0;
      if (number < 10) begin
        beat[3:0] = (number == 0) ? 4'd0 : 4'(number + 6);
        issue_raw(beat, 1);
      end else begin
        beat[3:0] = 4'(number - 9);
        issue_raw(beat, 9);
      end
    endfunction

    function logic [63:0] filler_event(int number);
      if (number < 10) return discard_event((number == 0) ? 0 : number + 6, 2);
      return discard_event(number - 9, 1);
    endfunction

    task wait_event_offered(string label);
      for (int i = 0; i < 400 && !host_event_tvalid; i++) @(negedge host_clk);
      if (!host_event_tvalid) fail({label, ": no host event offered, so the case was not reached"});
    endtask

    // Nacks of reserved, plain and traffic descriptors among lists that run with every port throttled
    task nacks_in_traffic();
      int    reserved_before;
      int    reserved_sent;
      int    address;
      int    rank;
      int    index;
      string label;
      label = "nacks in mid-traffic";
      set_back_pressure(80, 70, 70, 20, 20, 0);
      ack_mode  = ACK_AUTO;
      junk_bits = 1'b1;
      issue_control(0, 24);
      issue_arm(180, 1, TRAFFIC_LIST, 1);
      issue_arm(181, 2, TRAFFIC_LIST, 0);
      settle_commands(label);
      reserved_before = reserved_reported;
      reserved_sent   = 0;
      issue_event(180, 1);
      issue_event(181, 2);
      for (int i = 0; i < 72; i++) begin
        wait_cycles(random_range(STREAM_TEST, 0, 20));
        rank  = random_range(STREAM_TEST, 0, 511);
        index = random_range(STREAM_TEST, 0, 511);
        case (i % 4)
          0:       address = RESERVED_FIRST + random_range(STREAM_TEST, 0, RESERVED_COUNT - 1);
          1:       address = PLAIN_FIRST + random_range(STREAM_TEST, 0, 2);
          2:       address = (i % 8 == 2) ? 0 : 511;
          default: address = TRAFFIC_LIST + random_range(STREAM_TEST, 0, TRAFFIC_LENGTH - 1);
        endcase
        if (i == 2) rank = 0;
        if (i == 6) rank = 511;
        if (model_list[address][1:0] == 2'(KIND_RESERVED)) reserved_sent++;
        issue_nack(address, rank, index);
      end
      wait_drained(label, 40000);
      if (reserved_reported - reserved_before != reserved_sent)
        fail($sformatf("%s: %0d NACK_RESERVED events for %0d nacks of reserved descriptors", label,
                       reserved_reported - reserved_before, reserved_sent));
      note($sformatf("%s: %0d of 72 nacks named a reserved descriptor", label, reserved_sent));
      junk_bits = 1'b0;
      ack_mode  = ACK_NONE;
      set_back_pressure(100, 100, 100, 0, 0, 0);
    endtask

    // With host_event_tready low, ahead DISCARD events, then the NACK_RESERVED, then the rest of fifteen. Every
    // trial posts sixteen events, so the event lands in FIFO entry ahead past a fixed start and leaves in place.
    task nack_in_each_fifo_entry();
      int          first;
      logic [63:0] reported;
      logic [63:0] expected;
      string       label;
      issue_control(0, 0);
      settle_commands("event FIFO entries");
      for (int ahead = 0; ahead < 8; ahead++) begin
        label = $sformatf("NACK_RESERVED behind %0d events", ahead);
        wait_drained(label);
        first            = event_log.size();
        host_event_stall = 1'b1;
        for (int i = 0; i < ahead; i++) issue_filler(i);
        settle_commands(label);
        issue_nack(PLAIN_FIRST + ahead % 3, ahead, 2 * ahead);
        issue_nack(RESERVED_FIRST + ahead, 3 * ahead + 1, 500 - ahead);
        issue_nack(PLAIN_FIRST + (ahead + 1) % 3, 40 + ahead, ahead);
        wait_cycles(100);
        reported = nack_reserved_event(RESERVED_FIRST + ahead, 3 * ahead + 1);
        for (int i = ahead; i < FILLERS; i++) issue_filler(i);
        wait_cycles(600);
        if (!host_event_tvalid) fail({label, ": no host event offered while host_event_tready was low"});
        if (host_queue.size() == 0 && !host_cmd_tvalid)
          fail({label, ": every command was taken, so the event FIFO never filled"});
        host_event_stall = 1'b0;
        wait_drained(label);
        if (event_log.size() - first != FILLERS + 1) begin
          fail($sformatf("%s: %0d host events, expected %0d", label, event_log.size() - first, FILLERS + 1));
          continue;
        end
        for (int j = 0; j <= FILLERS; j++) begin
          expected = (j < ahead) ? filler_event(j) : (j == ahead) ? reported : filler_event(j - 1);
          if (event_log[first + j] != expected) begin
            fail($sformatf("%s: host event %0d of the trial is %h, expected %h", label, j, event_log[first + j],
                           expected));
            break;
          end
        end
      end
    endtask

    // The event FIFO is full, so the NACK_RESERVED waits in the list scheduler with a fenced list and thirty
    // nacks behind it. No header may leave and ack_ready falls, until the host takes events again.
    task nack_against_full_event_fifo();
      int    acks_before;
      int    held_headers;
      int    low_before;
      string label;
      label = "NACK_RESERVED against a full event FIFO";
      issue_control(0, 0);
      issue_set(182, 0);
      issue_arm(182, 1, FENCE_LIST, 0);
      issue_set(183, 0);
      settle_commands(label);
      wait_drained(label);
      host_event_stall = 1'b1;
      for (int i = 0; i < 13; i++) issue_filler(i % 10);
      wait_cycles(400);
      issue_nack(PLAIN_FIRST, 12, 3);
      issue_nack(RESERVED_FIRST + 5, 77, 1);
      wait_cycles(100);
      held_headers = headers_taken;
      low_before   = ack_ready_low_cycles;
      issue_event(182, 1);
      acks_before = acks_taken;
      for (int i = 0; i < 30; i++) issue_nack(PLAIN_FIRST + i % 3, i, i);
      for (int i = 0; i < 3; i++) issue_ack(183, 1);
      wait_cycles(500);
      if (headers_taken != held_headers)
        fail($sformatf("%s: %0d headers left while the event waited in the list scheduler", label,
                       headers_taken - held_headers));
      if (ack_ready_low_cycles == low_before) fail({label, ": ack_ready never fell behind thirty waiting nacks"});
      if (acks_taken - acks_before >= 33) fail({label, ": every nack and ack was taken while the event waited"});
      host_event_stall = 1'b0;
      wait_drained(label);
      expect_value(183, 3, label);
      probe_counters(label);
    endtask

    // Forty nacks back to back, a quarter of them reserved, into a resend FIFO of sixteen with a delay of 300.
    // The NACK_RESERVED events keep the order of their nacks, because the resend reads do.
    task nacks_back_to_back();
      int          low_before;
      int          reserved_before;
      int          resends_before;
      int          first;
      int          address;
      logic [63:0] reported [$];
      logic [63:0] posted   [$];
      string       label;
      label = "nacks of every kind back to back";
      set_back_pressure(100, 100, 60, 0, 0, 0);
      issue_control(0, 300);
      settle_commands(label);
      low_before      = ack_ready_low_cycles;
      reserved_before = reserved_reported;
      resends_before  = resends_checked;
      first           = event_log.size();
      for (int i = 0; i < 40; i++) begin
        address = (i % 4 == 3) ? RESERVED_FIRST + (i / 4) % RESERVED_COUNT : PLAIN_FIRST + i % 4;
        issue_nack(address, (7 * i) % 512, (13 * i) % 512);
        if (i % 4 == 3) reported.push_back(nack_reserved_event(address, (7 * i) % 512));
      end
      wait_drained(label, 8000);
      for (int i = first; i < event_log.size(); i++)
        if (event_log[i][3:0] == 4'(EVENT_NACK_RESERVED)) posted.push_back(event_log[i]);
      if (posted != reported) fail({label, ": the NACK_RESERVED events left in another order than their nacks"});
      if (ack_ready_low_cycles == low_before) fail({label, ": ack_ready never fell"});
      if (reserved_reported - reserved_before != 10 || resends_checked - resends_before != 30)
        fail($sformatf("%s: %0d resent headers and %0d NACK_RESERVED events, expected 30 and 10", label,
                       resends_checked - resends_before, reserved_reported - reserved_before));
      set_back_pressure(100, 100, 100, 0, 0, 0);
    endtask

    function logic [127:0] rewrite_explicit();
      return with_entry(explicit_descriptor(1, 0, 1, 205, 'hA60, 40, 64, 4, ranks(1, 2, 3, 4)), 6);
    endfunction

    task write_rewrite_address(logic [127:0] descriptor);
      list_scratch.push_back(descriptor);
      issue_descriptors(REWRITE_ADDRESS);
    endtask

    // A DESCRIPTOR_WRITE settles while the nacks wait for a delay of 600, so the new descriptor decides
    task rewrite_before_due(bit to_reserved);
      string label;
      label = to_reserved ? "descriptor rewritten reserved before the resend" :
                            "descriptor rewritten plain before the resend";
      write_rewrite_address(to_reserved ? rewrite_explicit() : loaded_reserved(1, 0, 12));
      issue_control(0, 600);
      settle_commands(label);
      issue_nack(REWRITE_ADDRESS, 3, 2);
      issue_nack(REWRITE_ADDRESS, 9, 0);
      wait_cycles(10);
      write_rewrite_address(to_reserved ? loaded_reserved(1, 1, 13) : rewrite_explicit());
      settle_commands(label);
      reread_waiting_nacks(label);
      wait_drained(label, 3000);
    endtask

    // The resend read has been made and its header or event is held by the port. A write after it changes nothing.
    task rewrite_after_read(bit to_reserved);
      string label;
      label = to_reserved ? "descriptor rewritten reserved after the resend read" :
                            "descriptor rewritten plain after the resend read";
      write_rewrite_address(to_reserved ? rewrite_explicit() : loaded_reserved(1, 0, 14));
      issue_control(0, 100);
      settle_commands(label);
      if (to_reserved) tx_stall = '{1'b1, 1'b1};
      else host_event_stall = 1'b1;
      issue_nack(REWRITE_ADDRESS, 4, 3);
      wait_cycles(400);
      if (to_reserved && !tx0_valid && !tx1_valid) fail({label, ": no resent header held by the ports"});
      if (!to_reserved && !host_event_tvalid) fail({label, ": no NACK_RESERVED held by the host event port"});
      write_rewrite_address(to_reserved ? loaded_reserved(1, 0, 15) : rewrite_explicit());
      settle_commands(label);
      tx_stall         = '{1'b0, 1'b0};
      host_event_stall = 1'b0;
      wait_drained(label, 3000);
    endtask

    // The nack is taken offset cycles after the last beat of a DESCRIPTOR_WRITE of its address or, with a resend
    // delay, the write is offered about that delay after the nack, which sweeps the write across the resend read.
    // Each trial gives one header or one event, from the whole old or new word.
    task rewrite_at_the_read(bit to_reserved, int delay);
      logic [127:0] old_descriptor;
      logic [127:0] new_descriptor;
      logic [127:0] header;
      logic [63:0]  reported;
      int           start_beats;
      int           outcome;
      int           first_new;
      int           last_old;
      string        label;
      label          = to_reserved ? "DESCRIPTOR_WRITE to reserved at the resend read" :
                                     "DESCRIPTOR_WRITE to plain at the resend read";
      old_descriptor = to_reserved ? rewrite_explicit() : loaded_reserved(1, 0, 16);
      new_descriptor = to_reserved ? loaded_reserved(1, 1, 17) : rewrite_explicit();
      header         = header_for_rank(rewrite_explicit(), REWRITE_ADDRESS, 5, 1, 1'b1);
      reported       = nack_reserved_event(REWRITE_ADDRESS, 5);
      first_new      = -1;
      last_old       = -1;
      if (delay > 0) label = $sformatf("%s, resend delay %0d", label, delay);
      issue_control(0, delay);
      for (int offset = 0; offset < 24; offset++) begin
        write_rewrite_address(old_descriptor);
        settle_commands(label);
        capture_begin(label);
        start_beats = beats_taken;
        if (delay > 0) begin
          issue_nack(REWRITE_ADDRESS, 5, 1);
          wait_cycles(delay - offset);
        end
        write_rewrite_address(new_descriptor);
        wait_beats(start_beats + 2, label);
        if (delay == 0) begin
          wait_cycles(offset);
          issue_nack(REWRITE_ADDRESS, 5, 1);
        end
        capture_end(label, 200 + delay);
        if (captured_headers.size() == 1 && captured_events.size() == 0 && captured_headers[0] == header)
          outcome = to_reserved ? 0 : 1;
        else if (captured_headers.size() == 0 && captured_events.size() == 1 && captured_events[0] == reported)
          outcome = to_reserved ? 1 : 0;
        else begin
          fail($sformatf("%s: nack %0d cycles after the write gave %0d headers and %0d events, expected one of either",
                         label, offset, captured_headers.size(), captured_events.size()));
          continue;
        end
        if (outcome == 1 && first_new < 0) first_new = offset;
        if (outcome == 0) last_old = offset;
      end
      if (first_new < 0 || last_old < 0 || first_new == 0)
        fail($sformatf("%s: the sweep did not cross the resend read (first new word at offset %0d, last old at %0d)",
                       label, first_new, last_old));
      else note($sformatf("%s: old word up to offset %0d, new word from offset %0d", label, last_old, first_new));
    endtask

    // A list of one reserved descriptor posts LIST_DONE, and NOTIFY with it, while a NACK_RESERVED is raised, the
    // nack offset cycles after the event that fires the list, so that one trial meets the list end in the
    // scheduler's cycle. Then both wait together behind a full event FIFO, raised in either order.
    task nack_against_list_done();
      int    event_cycle;
      int    nack_cycle;
      string label;
      issue_control(0, 0);
      settle_commands("NACK_RESERVED against LIST_DONE");
      for (int offset = -4; offset <= 16; offset++) begin
        label       = $sformatf("NACK_RESERVED %0d cycles after the event that ends a list", offset);
        event_cycle = (offset < 0) ? -offset : 0;
        nack_cycle  = (offset < 0) ? 0 : offset;
        issue_set(184, 0);
        issue_arm(184, 1, DONE_LIST, offset % 2 == 0);
        settle_commands(label);
        for (int i = 0; i <= 20; i++) begin
          add_pattern(0, (i == event_cycle) ? 184 : -1, 1);
          ack_pattern.push_back((i == nack_cycle) ? {1'b1, nack_word(RESERVED_FIRST + 1, offset + 4, offset + 4,
                                                                      STREAM_TEST)} : 33'b0);
        end
        play_pattern(-1, label);
      end
      for (int nack_first = 0; nack_first < 2; nack_first++) begin
        label = nack_first ? "NACK_RESERVED, then LIST_DONE, behind a full event FIFO" :
                             "LIST_DONE, then NACK_RESERVED, behind a full event FIFO";
        issue_set(184, 0);
        issue_arm(184, 1, DONE_LIST, 0);
        settle_commands(label);
        host_event_stall = 1'b1;
        for (int i = 0; i < 13; i++) issue_filler(i % 10);
        wait_cycles(400);
        if (nack_first) issue_nack(RESERVED_FIRST + 1, 400, 0);
        else issue_event(184, 1);
        wait_cycles(100);
        if (nack_first) issue_event(184, 1);
        else issue_nack(RESERVED_FIRST + 1, 400, 0);
        wait_cycles(100);
        host_event_stall = 1'b0;
        wait_drained(label);
      end
    endtask

    // A fenced list fired around the resend read of a reserved descriptor, behind a plain resend
    task fence_behind_reserved_resend();
      string label;
      issue_control(0, 30);
      settle_commands("fence behind a reserved resend");
      for (int offset = 20; offset <= 47; offset += 3) begin
        label = $sformatf("fenced list %0d cycles after a reserved resend", offset);
        issue_set(185, 0);
        issue_arm(185, 1, FENCE_LIST, 0);
        settle_commands(label);
        for (int i = 0; i <= offset; i++) begin
          add_pattern(0, (i == offset) ? 185 : -1, 1);
          if (i == 0) ack_pattern.push_back({1'b1, nack_word(PLAIN_FIRST + 2, 7, 2, STREAM_TEST)});
          else if (i == 1) ack_pattern.push_back({1'b1, nack_word(RESERVED_FIRST + 3, offset, 9, STREAM_TEST)});
          else ack_pattern.push_back(33'b0);
        end
        play_pattern(-1, label);
      end
    endtask

    // ==========================================================================
    // Resets with a NACK_RESERVED on its way
    // ==========================================================================

    // A command and an ack, offered while the reset lasts, are taken in the first cycle that their ports allow
    task core_reset_with_offers(int counter, string label);
      core_reset_assert();
      wait_cycles(OFFER_DELAY);
      issue_ack(counter, 1);
      issue_event(counter + 1, 1);
      issue_set(counter + 2, 5);
      wait_cycles(CORE_RESET_HOLD - OFFER_DELAY);
      core_reset_release();
      wait_ready(label);
      check_first_transfers(label, 1, 1, 1);
    endtask

    // The ack port is not touched by a host reset, so an ack offered as it ends is taken at the next edge
    task host_reset_with_offers(int counter, string label);
      int acks_before;
      host_reset_assert();
      wait_host_cycles(HOST_RESET_HOLD);
      issue_set(counter + 2, 5);
      acks_before = acks_taken;
      host_reset_release();
      issue_ack(counter, 1);
      wait_cycles(2);
      if (acks_taken != acks_before + 1)
        fail({label, ": the ack offered as the host reset ended was not taken at once"});
      wait_ready(label);
      check_first_transfers(label, 0, 0, 1);
    endtask

    task check_reset_counters(int counter, bit core_side, string label);
      expect_value(counter, 1, label);
      if (core_side) expect_value(counter + 1, 1, label);
      expect_value(counter + 2, 5, label);
      probe_counters(label);
    endtask

    task nack_at_core_reset();
      logic [63:0] held;
      string       label;

      // Waiting in the resend FIFO: lost with it
      label = "core reset with a NACK_RESERVED waiting in the resend FIFO";
      issue_control(0, 3000);
      settle_commands(label);
      issue_nack(RESERVED_FIRST + 2, 21, 5);
      issue_nack(PLAIN_FIRST, 3, 1);
      wait_cycles(200);
      core_reset_with_offers(186, label);
      wait_cycles(3000);
      wait_drained(label);
      check_reset_counters(186, 1'b1, label);
      issue_nack(RESERVED_FIRST + 2, 21, 5);
      wait_drained({label, ", nack after it"});

      // Held by the host event port: kept and posted once
      label = "core reset with a NACK_RESERVED held by the host event port";
      host_event_stall = 1'b1;
      issue_nack(RESERVED_FIRST + 3, 99, 7);
      wait_event_offered(label);
      held = host_event_tdata;
      if (held != nack_reserved_event(RESERVED_FIRST + 3, 99))
        fail($sformatf("%s: host event %h offered, expected %h", label, held,
                       nack_reserved_event(RESERVED_FIRST + 3, 99)));
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
      core_reset_with_offers(189, label);
      wait_cycles(100);
      host_event_stall = 1'b0;
      capture_end(label);
      if (captured_events.size() != 1 || count_captured_event(held) != 1)
        fail($sformatf("%s: %0d events after the reset, %0d of them the held one, expected it alone", label,
                       captured_events.size(), count_captured_event(held)));
      check_reset_counters(189, 1'b1, label);

      // Waiting in the scheduler behind a full event FIFO: lost, and only the port's two events are posted
      label = "core reset with a NACK_RESERVED waiting in the list scheduler";
      wait_drained(label);
      host_event_stall = 1'b1;
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
      for (int i = 0; i < 13; i++) issue_filler(i % 10);
      wait_cycles(400);
      issue_nack(RESERVED_FIRST + 4, 123, 0);
      wait_cycles(200);
      if (host_queue.size() != 0 || host_cmd_tvalid) fail({label, ": bench: the commands were not all taken"});
      core_reset_with_offers(192, label);
      wait_cycles(100);
      host_event_stall = 1'b0;
      capture_end(label);
      if (captured_events.size() != 2 || captured_events[0] != filler_event(0) || captured_events[1] != filler_event(1))
        fail($sformatf("%s: %0d events after the reset, expected the two of the port, %h and %h", label,
                       captured_events.size(), filler_event(0), filler_event(1)));
      check_reset_counters(192, 1'b1, label);
    endtask

    task nack_at_host_reset();
      logic [63:0] held;
      logic [63:0] reported;
      int          seen;
      string       label;

      // Waiting in the resend FIFO: kept and posted after the reset
      label = "host reset with a NACK_RESERVED waiting in the resend FIFO";
      issue_control(0, 400);
      settle_commands(label);
      issue_nack(RESERVED_FIRST + 6, 200, 9);
      issue_nack(PLAIN_FIRST + 1, 6, 6);
      wait_cycles(100);
      host_reset_with_offers(206, label);
      wait_drained(label, 3000);
      check_reset_counters(206, 1'b0, label);

      // Held by the host event port: emptied with it
      label = "host reset with a NACK_RESERVED held by the host event port";
      issue_control(0, 0);
      settle_commands(label);
      host_event_stall = 1'b1;
      issue_nack(RESERVED_FIRST + 7, 5, 5);
      wait_event_offered(label);
      held = host_event_tdata;
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
      host_reset_with_offers(209, label);
      wait_cycles(100);
      host_event_stall = 1'b0;
      capture_end(label);
      if (held != nack_reserved_event(RESERVED_FIRST + 7, 5) || captured_events.size() != 0)
        fail($sformatf("%s: %h held before the reset, %0d events after it, expected none", label, held,
                       captured_events.size()));
      check_reset_counters(209, 1'b0, label);

      // Waiting in the scheduler behind a full event FIFO: kept and posted once both sides are out of reset
      label    = "host reset with a NACK_RESERVED waiting in the list scheduler";
      reported = nack_reserved_event(RESERVED_FIRST + 1, 300);
      wait_drained(label);
      host_event_stall = 1'b1;
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
      for (int i = 0; i < FILLERS; i++) issue_filler(i);
      wait_cycles(600);
      issue_nack(RESERVED_FIRST + 1, 300, 3);
      wait_cycles(200);
      host_reset_with_offers(212, label);
      wait_cycles(100);
      host_event_stall = 1'b0;
      capture_end(label);
      if (count_captured_event(reported) != 1)
        fail($sformatf("%s: the NACK_RESERVED %h was posted %0d times, expected once", label, reported,
                       count_captured_event(reported)));
      for (int i = 0; i < FILLERS; i++) begin
        seen = count_captured_event(filler_event(i));
        if (seen > 1 || (i < 2 && seen > 0))
          fail($sformatf("%s: DISCARD %h posted %0d times after the reset", label, filler_event(i), seen));
      end
      foreach (captured_events[e]) begin
        seen = 0;
        for (int i = 0; i < FILLERS; i++) if (captured_events[e] == filler_event(i)) seen = 1;
        if (!seen && captured_events[e] != reported)
          fail($sformatf("%s: host event %h was never raised", label, captured_events[e]));
      end
      check_reset_counters(212, 1'b0, label);
    endtask

    task test_nack_reserved();
      start_up();
      load_random_tables();
      write_probe_lists();
      write_nack_lists();
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_NONE;
      play_cases("nack_reserved");
      ack_mode = ACK_NONE;
      nacks_in_traffic();
      nack_in_each_fifo_entry();
      nack_against_full_event_fifo();
      nacks_back_to_back();
      for (int direction = 0; direction < 2; direction++) begin
        rewrite_before_due(direction == 1);
        rewrite_after_read(direction == 1);
        rewrite_at_the_read(direction == 1, 0);
      end
      nack_against_list_done();
      fence_behind_reserved_resend();
      nack_at_core_reset();
      nack_at_host_reset();
    endtask

    // ==========================================================================
    // Run commands
    // ==========================================================================

    // Beat 0 and count - 1 random beats
    function void issue_raw(logic [127:0] beat, int count);
      command_scratch.push_back(beat);
      for (int i = 1; i < count; i++)
        command_scratch.push_back({random_word(STREAM_TEST), random_word(STREAM_TEST), random_word(STREAM_TEST),
                                   random_word(STREAM_TEST)});
      issue_command();
    endfunction

    // A list of one explicit descriptor that reads the four entries of one rank-table word
    function logic [127:0] word_reader(int word, int tag);
      return explicit_descriptor(1, 0, word % 4, 300 + word % 8, tag, 4 * word, 4, 4, ranks(0, 1, 2, 3));
    endfunction

    task test_commands();
      logic [127:0] beat;
      logic [127:0] expected;
      int           counter;
      logic [15:0]  old_nodes [4];
      int           changed;
      int           entry;
      start_up();
      set_back_pressure(100, 100, 100, 0, 0, 0);
      junk_beat_zero = 1'b1;
      load_random_tables();
      write_probe_lists();
      ack_mode = ACK_AUTO;

      // Back-to-back commands of eight beats: list a reads rank-table word a
      for (int e = 0; e < 224; e++) node_plan[e] = 16'(random_word(STREAM_TEST));
      for (int group = 0; group < 8; group++) begin
        for (int a = 7 * group; a < 7 * group + 7; a++) list_scratch.push_back(word_reader(a, 'h100 + a));
        issue_descriptors(7 * group);
        if (group % 2 == 0) issue_rank_words(7 * group, 14);
      end
      settle_commands("maximal commands");
      for (int a = 0; a < 56; a++) issue_arm(a, 0, a, (a % 2) == 1);
      wait_drained("lists and rank words of back-to-back maximal commands");

      // An 8-beat rank packet that wraps past word 127
      for (int w = 120; w < 134; w++) for (int i = 0; i < 4; i++) node_plan[4 * (w % 128) + i] = 16'(random_word(STREAM_TEST));
      issue_rank_words(120, 14);
      for (int w = 120; w < 134; w++) list_scratch.push_back(word_reader(w % 128, 'h200 + w));
      issue_descriptors(60);
      for (int i = 0; i < 14; i++) issue_arm(60 + i, 0, 60 + i, 0);
      wait_drained("rank packet wrapping past word 127");

      // Rank writes while the lanes look up other words of the table
      for (int i = 0; i < 4; i++) list_scratch.push_back(stride_descriptor(i == 3, 0, i, 300, 'h900 + i, 0, 256, 0, 1, 256));
      issue_descriptors(400);
      settle_commands("rank writes during expansion");
      issue_arm(90, 0, 400, 0);
      for (int pass = 0; pass < 3; pass++) begin
        for (int e = 256; e < 512; e++) node_plan[e] = 16'(random_word(STREAM_TEST));
        issue_rank_words(64, 64);
      end
      wait_drained("rank writes during expansion");

      // A rank write against lookups of the same word: each lookup returns the old or the new entry
      for (int e = 0; e < 4; e++) old_nodes[e] = model_node[4 * 70 + e];
      list_scratch.push_back(stride_descriptor(1, 0, 0, 300, 'h910, 280, 4, 0, 1, 256));
      issue_descriptors(410);
      settle_commands("rank write against lookups");
      capture_begin("rank write against lookups");
      issue_arm(91, 0, 410, 0);
      wait_commands("rank write against lookups");
      wait_cycles(60);
      for (int e = 0; e < 4; e++) node_plan[280 + e] = ~old_nodes[e];
      issue_rank_words(70, 1);
      capture_end("rank write against lookups");
      changed = 0;
      foreach (captured_headers[h]) begin
        entry          = int'(captured_headers[h][24:16]);
        expected       = header_for_rank(model_list[410], 410, entry, int'(captured_headers[h][70:62]), 1'b0);
        expected[15:0] = captured_headers[h][15:0];
        if (captured_headers[h][15:0] == ~old_nodes[entry]) changed++;
        else if (captured_headers[h][15:0] != old_nodes[entry])
          fail($sformatf("rank write against lookups: node %h for entry %0d is neither the old %h nor the new %h",
                         captured_headers[h][15:0], 280 + entry, old_nodes[entry], ~old_nodes[entry]));
        if (captured_headers[h] != expected || int'(captured_headers[h][70:62]) % 4 != entry)
          fail($sformatf("rank write against lookups: header %h differs from %h in more than the node ID",
                         captured_headers[h], expected));
      end
      if (captured_headers.size() != 256)
        fail($sformatf("rank write against lookups: %0d headers, expected 256", captured_headers.size()));
      note($sformatf("rank write against lookups: %0d of 256 headers carry the new node ID", changed));
      issue_arm(92, 0, 410, 0);
      wait_drained("lookups after the rank write");

      // A 9-beat rank packet is discarded whole, and the next command works
      beat        = beat_zero(OP_RANK_WRITE, field_mask(22, 16));
      beat[22:16] = 7'd40;
      issue_raw(beat, 9);
      for (int a = 40; a < 56; a++) issue_arm(100 + a, 0, a, 0);
      wait_drained("9-beat rank packet");

      // A 9-beat descriptor write is discarded whole
      beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
      beat[24:16] = 9'd0;
      issue_raw(beat, 9);
      for (int a = 0; a < 8; a++) issue_arm(200 + a, 0, a, 0);
      wait_drained("9-beat descriptor write");

      // Longer commands, with a valid and an unknown opcode, each give one DISCARD of reason 1
      beat        = beat_zero(OP_ARM, field_mask(24, 16) | field_mask(55, 32) | field_mask(72, 64));
      beat[24:16] = 9'd210;
      beat[55:32] = 24'd0;
      beat[72:64] = 9'd0;
      issue_raw(beat, 16);
      issue_raw(beat_zero(12, '0), 9);
      issue_raw(beat_zero(OP_SET, '0), 12);
      issue_arm(211, 0, 1, 1);
      wait_drained("commands longer than eight beats");

      // Unknown opcodes 0 and 7 to 15 give DISCARD of reason 2, and a PAYLOAD_WRITE among them gives none
      issue_raw(beat_zero(0, '0), 1);
      for (int opcode = 7; opcode < 16; opcode++) issue_raw(beat_zero(opcode, '0), 1 + opcode % 8);
      plan_random_payload();
      issue_payload_entries(5, 2);
      issue_arm(212, 0, 2, 0);
      wait_drained("unknown opcodes");

      // ARM, SET and CONTROL_WRITE ignore their further beats
      beat        = beat_zero(OP_ARM, field_mask(24, 16) | field_mask(55, 32) | field_mask(72, 64) | field_mask(80, 80));
      beat[24:16] = 9'd220;
      beat[55:32] = 24'd5;
      beat[72:64] = 9'd3;
      beat[80]    = 1'b1;
      issue_raw(beat, 3);
      settle_commands("ARM with further beats");
      beat        = beat_zero(OP_SET, field_mask(24, 16) | field_mask(55, 32));
      beat[24:16] = 9'd220;
      beat[55:32] = 24'd5;
      issue_raw(beat, 2);
      wait_drained("SET with further beats");
      beat        = beat_zero(OP_CONTROL_WRITE, field_mask(23, 16) | field_mask(63, 32));
      beat[23:16] = 8'd0;
      beat[63:32] = 32'd150;
      issue_raw(beat, 4);
      settle_commands("CONTROL_WRITE with further beats");
      issue_nack(4, 2, 2);
      issue_nack(5, 1, 1);
      wait_drained("resend delay of 150");

      // Writes to other registers are ignored
      issue_control(1, 0);
      issue_control(255, 0);
      issue_control(128, 32'hFFFF_0000);
      settle_commands("other registers");
      issue_nack(6, 3, 3);
      wait_drained("resend delay after writes to other registers");

      // Single-beat writes write nothing
      beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
      beat[24:16] = 9'd10;
      issue_raw(beat, 1);
      beat        = beat_zero(OP_RANK_WRITE, field_mask(22, 16));
      beat[22:16] = 7'd10;
      issue_raw(beat, 1);
      issue_arm(230, 0, 10, 0);
      wait_drained("single-beat writes");

      // A descriptor write that wraps from address 511 to 0
      for (int i = 0; i < 7; i++) list_scratch.push_back(word_reader(100 + i, 'h300 + i));
      issue_descriptors(509);
      for (int i = 0; i < 7; i++) issue_arm(240 + i, 0, (509 + i) % 512, 0);
      wait_drained("descriptor write wrapping to address 0");

      // A list written by one command is armed by the next
      counter = 250;
      for (int i = 0; i < 4; i++) begin
        list_scratch.push_back(word_reader(10 + i, 'h400 + i));
        issue_descriptors(300 + i);
        issue_arm(counter + i, 0, 300 + i, 0);
      end
      wait_drained("ARM right after its DESCRIPTOR_WRITE");
      for (int i = 0; i < 4; i++) begin
        list_scratch.push_back(word_reader(20 + i, 'h410 + i));
        issue_descriptors(300 + i);
        issue_arm(counter + 4 + i, 0, 300 + i, 0);
      end
      wait_drained("ARM right after a DESCRIPTOR_WRITE over a fired list");

      payload_commands();
      junk_beat_zero = 1'b0;
    endtask

    // ==========================================================================
    // Payload table in run commands
    // ==========================================================================

    // Entry 1 wraps past 2^36 to exactly 0 at index 1, entry 3 at index 5, entry 4 at index 1 with the longest part
    function void plan_edge_payload();
      plan_random_payload();
      payload_plan[1][56:0] = {21'd1, 36'hF_FFFF_FFFF};
      payload_plan[2][56:0] = {21'h1F_FFFF, 36'h0};
      payload_plan[3][56:0] = {21'h1F_FFFF, 36'hF_FF60_0005};
      payload_plan[4][56:0] = {21'h1F_FFFF, 36'hF_FFFF_F000};
    endfunction

    task read_payload_entries(string label);
      for (int p = 0; p < 16; p++) issue_arm(160 + p, 0, 484 + p, 0);
      wait_drained(label);
    endtask

    task payload_commands();
      logic [127:0] beat;
      logic [71:0]  rank_fields;

      // List 484 + p reads entry p, through a split stride of twelve for even p and eight explicit ranks for odd p
      for (int p = 0; p < 16; p++) begin
        if (p % 2 == 0)
          list_scratch.push_back(with_entry(stride_descriptor(1, 0, p % 4, 310, 'hA00 + p, 32 * p, 64, p, 5, 12), p));
        else
          list_scratch.push_back(with_entry(explicit_descriptor(1, 0, p % 4, 310, 'hA00 + p, 32 * p, 64, 8,
                                                                ranks(7, 6, 5, 4, 3, 2, 1, 0)), p));
      end
      issue_descriptors(484);

      // Sixty-four descriptors of eight ranks at 420 to 483, all naming entry 9
      for (int d = 0; d < 64; d++) begin
        for (int r = 0; r < 8; r++) rank_fields[9 * r +: 9] = 9'(random_range(STREAM_TEST, 0, 63));
        list_scratch.push_back(with_entry(explicit_descriptor(d == 63, 0, d % 4, 311, 'hA40 + d, 5 * d, 64, 8,
                                                              rank_fields), 9));
      end
      issue_descriptors(420);

      // Every entry written by two commands, the first from entry 13 so that it wraps past entry 15
      plan_edge_payload();
      issue_payload_entries(13, 14);
      issue_payload_entries(11, 2);
      settle_commands("payload entries");
      read_payload_entries("entries written by PAYLOAD_WRITE");

      // A PAYLOAD_WRITE directly followed by the ARMs of lists that read its two entries
      payload_plan[6] = payload_word(36'h3_0000_0000, 'h1_2345, 1);
      payload_plan[7] = payload_word(36'h7_0000_0000, 'h5_4321, 2);
      issue_payload_entries(6, 2);
      issue_arm(177, 0, 491, 0);
      issue_arm(178, 0, 490, 0);
      wait_drained("ARM right after its PAYLOAD_WRITE");

      // A single-beat PAYLOAD_WRITE writes nothing, and a 9-beat one is discarded whole
      beat        = beat_zero(OP_PAYLOAD_WRITE, field_mask(19, 16));
      beat[19:16] = 4'd3;
      issue_raw(beat, 1);
      beat[19:16] = 4'd0;
      issue_raw(beat, 9);
      settle_commands("single-beat and 9-beat PAYLOAD_WRITE");
      read_payload_entries("entries after a single-beat and a 9-beat PAYLOAD_WRITE");

      payload_race(1'b1, "PAYLOAD_WRITE while stalled lanes hold a list");
      payload_race(1'b0, "PAYLOAD_WRITE 60 cycles after the ARM of a list");
      read_payload_entries("entries after the races");
    endtask

    // A PAYLOAD_WRITE of entry 9 meets the hand-off of the 64 descriptors at 420 that name it, 60 cycles after the
    // ARM was taken or, with stalled ports, at least 200 cycles after it. Each header must carry the whole old or the
    // whole new entry, the eight headers of one descriptor the same one, and no descriptor may take the old entry
    // after an earlier one of the list took the new one. With stalled ports the first descriptor went to a lane long
    // before the write, so it must keep the old entry.
    task payload_race(bit stalled, string label);
      logic [56:0]  old_entry;
      logic [56:0]  new_entry;
      logic [127:0] header;
      logic [127:0] renewed;
      logic [7:0]   indexes [64];
      int           version [64];
      int           address;
      int           slot;
      int           taken;
      int           old_count;
      int           new_count;
      bit           found;
      bit           later_new;
      old_entry = model_payload[9];
      new_entry = {~old_entry[56:36], old_entry[35:0] + 36'h8_0000_0001};
      for (int d = 0; d < 64; d++) begin
        indexes[d] = '0;
        version[d] = -1;
      end

      capture_begin(label);
      if (stalled) tx_stall = '{1'b1, 1'b1};
      issue_arm(179, 0, 420, 0);
      if (stalled) begin
        settle_commands(label);
        wait_cycles(100);
      end else begin
        wait_commands(label);
        wait_cycles(60);
      end
      payload_plan[9]  = {7'h55, new_entry};
      payload_plan[10] = {7'h2A, model_payload[10]};
      issue_payload_entries(9, 2);
      settle_commands(label);
      tx_stall = '{1'b0, 1'b0};
      capture_end(label);

      foreach (captured_headers[h]) begin
        header  = captured_headers[h];
        address = int'(header[44:36]);
        slot    = address - 420;
        if (slot < 0 || slot >= 64 || header[61]) begin
          fail($sformatf("%s: header %h is not from the list at 420", label, header));
          continue;
        end

        // The model holds the new entry, so the header is first compared with the part length and offset swapped
        renewed = with_payload(header, new_entry);
        expand(model_list[address], address);
        found = 1'b0;
        foreach (expansion[e]) if (expansion[e] == renewed) found = 1'b1;
        if (!found || header[70:62] > 7 || indexes[slot][header[70:62]]) begin
          fail($sformatf("%s: header %h is none of the headers of descriptor %0d, or is sent twice", label, header,
                         address));
          continue;
        end
        indexes[slot][header[70:62]] = 1'b1;
        if (header == renewed) taken = 1;
        else if (header == with_payload(header, old_entry)) taken = 0;
        else begin
          fail($sformatf("%s: header %h of descriptor %0d has part length %h and source offset %h, from neither the whole old entry %h nor the whole new entry %h",
                         label, header, address, header[91:71], header[127:92], old_entry, new_entry));
          continue;
        end
        if (version[slot] < 0) version[slot] = taken;
        else if (version[slot] != taken)
          fail($sformatf("%s: descriptor %0d sent headers with the old and with the new entry", label, address));
      end

      old_count = 0;
      new_count = 0;
      later_new = 1'b0;
      for (int d = 0; d < 64; d++) begin
        if (indexes[d] != 8'hFF)
          fail($sformatf("%s: descriptor %0d sent the indexes %b of 0 to 7", label, 420 + d, indexes[d]));
        if (version[d] == 1) begin
          new_count++;
          later_new = 1'b1;
        end else if (version[d] == 0) begin
          old_count++;
          if (later_new)
            fail($sformatf("%s: descriptor %0d took the old entry after an earlier descriptor of its list took the new one",
                           label, 420 + d));
        end
      end
      if (stalled && version[0] != 0)
        fail($sformatf("%s: descriptor 420, handed to a lane at least 200 cycles before the write, sent the new entry",
                       label));
      note($sformatf("%s: %0d descriptors took the old entry, then %0d the new one", label, old_count, new_count));
    endtask

    // ==========================================================================
    // Run counters
    // ==========================================================================

    task offer_pair(int counter, int increment, int count, string label);
      pair_event_word = event_word(counter, increment, STREAM_TEST);
      pair_ack_word   = ack_word(counter, count, STREAM_TEST);
      pair_request    = 1'b1;
      bench_wait(WAIT_PAIR, 0, 1000, label);
      wait_cycles(2);
      if (last_event_edge != pair_edge || last_ack_edge != pair_edge)
        fail($sformatf("bench: %s: the event and the ack did not transfer at one edge", label));
    endtask

    // An ARM that moves a counter from list A to list B races an event that passes the old threshold
    task arm_race_trials();
      int counter;
      int offset;
      int fired_a;
      int fired_b;
      int both;
      for (int t = 0; t < 32; t++) begin
        issue_set(100 + t, 10);
        issue_arm(100 + t, 12, LIST_A, 0);
      end
      settle_commands("arm race set-up");
      capture_begin("arm race");
      for (int t = 0; t < 32; t++) begin
        counter = 100 + t;
        offset  = t - 6;
        if (offset < 0) begin
          issue_event(counter, 5);
          wait_cycles(-offset);
          issue_arm(counter, 40, LIST_B, 0);
          wait_commands("arm race");
        end else begin
          issue_arm(counter, 40, LIST_B, 0);
          wait_commands("arm race");
          wait_cycles(offset);
          issue_event(counter, 5);
        end
        wait_cycles(40);
      end
      for (int t = 0; t < 32; t++) issue_event(100 + t, 30);
      capture_end("arm race");
      check_captured_headers("arm race");
      both = 0;
      for (int t = 0; t < 32; t++) begin
        counter = 100 + t;
        fired_a = count_captured_event(list_done_event(counter, LIST_A));
        fired_b = count_captured_event(list_done_event(counter, LIST_B));
        if (fired_a > 1 || fired_b != 1)
          fail($sformatf("arm race on counter %0d: list A ran %0d times and list B %0d times, serial orders give 0 or 1 and 1",
                         counter, fired_a, fired_b));
        both += fired_a;
      end
      if (count_captured_address(LIST_A) != both || count_captured_address(LIST_B) != 32)
        fail($sformatf("arm race: %0d headers of list A and %0d of list B for %0d and 32 fires",
                       count_captured_address(LIST_A), count_captured_address(LIST_B), both));
      note($sformatf("arm race: the event came first in %0d of 32 trials", both));
    endtask

    // A SET to 60 races an event of +5 on a counter at 10, armed at threshold 50
    task set_race_trials();
      int counter;
      int high;
      for (int t = 0; t < 16; t++) begin
        issue_set(140 + t, 10);
        issue_arm(140 + t, 50, LIST_A, 0);
      end
      settle_commands("set race set-up");
      capture_begin("set race");
      for (int t = 0; t < 16; t++) begin
        counter = 140 + t;
        issue_set(counter, 60);
        wait_commands("set race");
        wait_cycles(t * 2);
        issue_event(counter, 5);
        wait_cycles(40);
      end
      settle_commands("set race");
      for (int t = 0; t < 16; t++) issue_arm(140 + t, 61, LIST_B, 0);
      settle_commands("set race");
      for (int t = 0; t < 16; t++) issue_arm(140 + t, 60, LIST_C, 0);
      settle_commands("set race");
      for (int t = 0; t < 16; t++) issue_arm(140 + t, 66, LIST_D, 0);
      capture_end("set race");
      check_captured_headers("set race");
      high = 0;
      for (int t = 0; t < 16; t++) begin
        counter = 140 + t;
        if (count_captured_event(list_done_event(counter, LIST_A)) != 1
            || count_captured_event(list_done_event(counter, LIST_C)) != 1
            || count_captured_event(list_done_event(counter, LIST_D)) != 0
            || count_captured_event(list_done_event(counter, LIST_B)) > 1)
          fail($sformatf("set race on counter %0d: lists A, B, C, D ran %0d, %0d, %0d, %0d times; a value of 60 or 65 gives 1, 0 or 1, 1, 0",
                         counter, count_captured_event(list_done_event(counter, LIST_A)),
                         count_captured_event(list_done_event(counter, LIST_B)),
                         count_captured_event(list_done_event(counter, LIST_C)),
                         count_captured_event(list_done_event(counter, LIST_D))));
        high += count_captured_event(list_done_event(counter, LIST_B));
      end
      note($sformatf("set race: the SET came first in %0d of 16 trials", high));
    endtask

    // Counter A takes a_count updates in consecutive cycles on the event port, and counter B of the same bank one
    // update b_offset cycles after the first, on the event port or the ack port. Each value is then read back by an
    // ARM one above it, which must not fire, and an ARM at it, which must.
    task same_bank_trials();
      int    shapes;
      int    a_count  [8];
      int    b_offset [8];
      bit    b_on_ack [8];
      int    counter_a [$];
      int    counter_b [$];
      int    value_a   [$];
      int    value_b   [$];
      string shape     [$];
      string port_name;
      int    first;
      int    span;
      int    above;
      int    at;
      a_count  = '{2, 2, 2, 2, 2, 3, 3, 3};
      b_offset = '{2, 1, 2, 3, 3, -1, 3, 2};
      b_on_ack = '{0, 1, 1, 0, 1, 0, 0, 1};
      shapes   = 8;
      note("same-bank write-back: two or three updates of counter A in consecutive cycles, counter B of its bank 1 to 3 cycles after the first");

      for (int parity = 0; parity < 2; parity++) begin
        for (int s = 0; s < shapes; s++) begin
          first = 256 + 8 * counter_a.size() + counter_a.size() % 4;
          counter_a.push_back(first);
          counter_b.push_back(first + 4);
          value_a.push_back(a_count[s]);
          value_b.push_back(b_offset[s] >= 0 ? 1 : 0);
          port_name = "event";
          if (b_on_ack[s]) port_name = "ack";
          if (b_offset[s] < 0) shape.push_back($sformatf("A x%0d, parity %0d", a_count[s], parity));
          else shape.push_back($sformatf("A x%0d, B %0d cycles after the first A on the %s port, parity %0d", a_count[s],
                                         b_offset[s], port_name, parity));
          span = (b_offset[s] + 1 > a_count[s]) ? b_offset[s] + 1 : a_count[s];
          for (int cycle = 0; cycle < span; cycle++) begin
            if (cycle < a_count[s]) add_pattern(0, first, 1);
            else if (!b_on_ack[s] && cycle == b_offset[s]) add_pattern(0, first + 4, 1);
            else add_pattern(0, -1, 0);
            if (b_on_ack[s]) add_pattern(1, cycle == b_offset[s] ? first + 4 : -1, 1);
          end
          play_pattern(parity, "same-bank write-back");
        end
      end

      // Read every value back through ARMs
      capture_begin("same-bank write-back probes");
      foreach (counter_a[t]) begin
        issue_arm(counter_a[t], value_a[t] + 1, LIST_A, 0);
        issue_arm(counter_b[t], value_b[t] + 1, LIST_B, 0);
      end
      settle_commands("same-bank write-back probes");
      foreach (counter_a[t]) begin
        issue_arm(counter_a[t], value_a[t], LIST_C, 0);
        issue_arm(counter_b[t], value_b[t], LIST_D, 0);
      end
      capture_end("same-bank write-back probes");
      check_captured_headers("same-bank write-back probes");
      foreach (counter_a[t]) begin
        above = count_captured_event(list_done_event(counter_a[t], LIST_A));
        at    = count_captured_event(list_done_event(counter_a[t], LIST_C));
        if (above != 0 || at != 1)
          fail($sformatf("same-bank write-back, %s: counter A (%0d) must hold %0d, but an ARM at %0d fired %0d times and an ARM at %0d fired %0d times",
                         shape[t], counter_a[t], value_a[t], value_a[t] + 1, above, value_a[t], at));
        above = count_captured_event(list_done_event(counter_b[t], LIST_B));
        at    = count_captured_event(list_done_event(counter_b[t], LIST_D));
        if (above != 0 || at != 1)
          fail($sformatf("same-bank write-back, %s: counter B (%0d) must hold %0d, but an ARM at %0d fired %0d times and an ARM at %0d fired %0d times",
                         shape[t], counter_b[t], value_b[t], value_b[t] + 1, above, value_b[t], at));
      end
      note($sformatf("same-bank write-back: %0d patterns played and read back", counter_a.size()));
    endtask

    task test_counters();
      int counter;
      int pick [8];
      int low_before;
      start_up();
      load_random_tables();
      write_probe_lists();
      set_back_pressure(100, 100, 100, 0, 0, 0);
      junk_bits = 1'b1;
      ack_mode  = ACK_NONE;
      list_scratch.push_back(stride_descriptor(1, 0, 2, 455, 'hF1F, 0, 64, 0, 1, 64));
      issue_descriptors(400);

      // Back-to-back events across a threshold fire once
      issue_arm(10, 5, PROBE_LIST, 1);
      settle_commands("back-to-back events");
      for (int i = 0; i < 9; i++) issue_event(10, 1);
      wait_drained("back-to-back events across a threshold");
      expect_value(10, 9, "back-to-back events");

      // Different counters of one bank in consecutive cycles
      for (int c = 20; c <= 28; c += 4) issue_arm(c, 3, PROBE_LIST, 0);
      settle_commands("one bank");
      issue_event(20, 1); issue_event(24, 1); issue_event(20, 1); issue_event(28, 1); issue_event(24, 1);
      issue_event(20, 1); issue_event(28, 1); issue_event(24, 1); issue_event(28, 1);
      wait_drained("different counters of one bank");
      expect_value(20, 3, "one bank");
      expect_value(24, 3, "one bank");
      expect_value(28, 3, "one bank");

      // Every bank in adjacent cycles from both ports
      for (int c = 40; c < 44; c++) issue_arm(c, 4, PROBE_LIST, 0);
      settle_commands("four banks");
      for (int i = 0; i < 2; i++) for (int c = 40; c < 44; c++) issue_event(c, 1);
      for (int i = 0; i < 2; i++) for (int c = 43; c >= 40; c--) issue_ack(c, 1);
      wait_drained("four banks from both ports");
      for (int c = 40; c < 44; c++) expect_value(c, 4, "four banks");

      // Random updates on two banks from both ports, every cycle
      pick = '{60, 61, 64, 65, 68, 69, 72, 73};
      foreach (pick[i]) issue_arm(pick[i], random_range(STREAM_TEST, 20, 70), PROBE_LIST, (i % 2) == 1);
      settle_commands("random updates");
      for (int i = 0; i < 300; i++) begin
        issue_event(pick[random_range(STREAM_TEST, 0, 7)], random_range(STREAM_TEST, 0, 3));
        issue_ack(pick[random_range(STREAM_TEST, 0, 7)], random_range(STREAM_TEST, 0, 3));
      end
      wait_drained("random updates on two banks");
      foreach (pick[i]) expect_value(pick[i], int'(model_value[pick[i]]), "random updates");
      probe_counters("values after back-to-back updates");

      // ARM after the threshold was reached, at the threshold, above it, and at threshold 0
      issue_event(50, 7);
      wait_drained("value before the arms");
      issue_arm(50, 5, PROBE_LIST, 1);
      settle_commands("arm past the threshold");
      issue_arm(50, 7, PROBE_LIST, 0);
      settle_commands("arm at the threshold");
      issue_arm(50, 8, PROBE_LIST, 0);
      settle_commands("arm above the value");
      issue_event(50, 1);
      issue_arm(51, 0, PROBE_LIST, 1);
      wait_drained("arms past and at the threshold");

      // ARM on a counter still armed replaces its list
      issue_arm(52, 10, LIST_A, 0);
      issue_arm(52, 3, LIST_B, 1);
      settle_commands("re-arm");
      issue_event(52, 5);
      wait_drained("ARM replacing an ARM");

      // SET below and above the threshold, then down again
      issue_arm(54, 100, PROBE_LIST, 0);
      issue_set(54, 99);
      settle_commands("SET below the threshold");
      issue_set(54, 150);
      wait_drained("SET above the threshold");
      expect_value(54, 150, "SET");
      probe_counters("SET");
      issue_set(54, 5);
      settle_commands("SET down");
      expect_value(54, 5, "SET down");
      probe_counters("SET down");

      // Saturation at 2^24 - 1
      issue_set(70, 'hFF_FFFD);
      settle_commands("saturation");
      issue_event(70, 2);
      issue_event(70, 'hFFFF);
      issue_event(70, 'hFFFF);
      issue_ack(70, 'hFFFF);
      wait_drained("saturating updates");
      expect_value(70, 'hFF_FFFF, "saturation");
      probe_counters("saturation");
      issue_arm(71, 'hFF_FFFF, PROBE_LIST, 1);
      issue_set(71, 'hFF_FFF0);
      settle_commands("threshold 2^24 - 1");
      issue_event(71, 8);
      issue_event(71, 8);
      issue_event(71, 1);
      wait_drained("fire at threshold 2^24 - 1");

      // Event and ack on one counter in one cycle
      for (int t = 0; t < 4; t++) begin
        issue_arm(80 + t, 4, PROBE_LIST, 0);
        issue_arm(84 + t, 2, PROBE_LIST, 0);
      end
      settle_commands("event and ack in one cycle");
      for (int t = 0; t < 4; t++) begin
        offer_pair(80 + t, 3, 2, "event and ack in one cycle");
        offer_pair(84 + t, 1, 1, "event and ack in one cycle");
      end
      wait_drained("event and ack in one cycle");
      for (int t = 0; t < 4; t++) begin
        expect_value(80 + t, 5, "event and ack in one cycle");
        expect_value(84 + t, 2, "event and ack in one cycle");
      end
      probe_counters("event and ack in one cycle");

      // Forty fires of 64 headers fill the queue banks, the lanes and the fire queue of sixteen, and the event
      // FIFO fills while the host event port is held
      for (int c = 200; c < 240; c++) issue_arm(c, 1, 400, c % 3 == 0);
      settle_commands("fire queue");
      tx_stall         = '{1'b1, 1'b1};
      host_event_stall = 1'b1;
      low_before       = event_ready_low_cycles;
      for (int c = 200; c < 240; c++) issue_event(c, 1);
      wait_cycles(600);
      if (event_ready_low_cycles == low_before)
        fail("counter_event_ready never fell with forty fires waiting behind stalled ports");
      tx_stall         = '{1'b0, 1'b0};
      host_event_stall = 1'b0;
      wait_drained("forty fires with the ports stalled");

      arm_race_trials();
      set_race_trials();
      same_bank_trials();
    endtask

    // ==========================================================================
    // Run counter_rate
    // ==========================================================================

    int burst_value [512];

    // BURST_WORDS words offered one a cycle on each port whose first counter is not negative, each adding 1, the
    // counter stepping by the given step modulo 512. A stall is an edge at which a word was offered and not taken.
    task counter_burst(int event_first, int event_step, int ack_first, int ack_step, string label);
      int    event_stalls;
      int    ack_stalls;
      int    event_start;
      int    ack_start;
      int    event_span;
      int    ack_span;
      int    counter;
      bit    late;
      string report;
      late   = 1'b0;
      report = "";
      for (int i = 0; i < BURST_WORDS; i++) begin
        if (event_first >= 0) begin
          counter = (event_first + i * event_step) % 512;
          add_pattern(0, counter, 1);
          burst_value[counter]++;
        end
        if (ack_first >= 0) begin
          counter = (ack_first + i * ack_step) % 512;
          add_pattern(1, counter, 1);
          burst_value[counter]++;
        end
      end

      event_stalls     = event_stall_edges;
      ack_stalls       = ack_stall_edges;
      event_start      = events_taken;
      ack_start        = acks_taken;
      event_first_edge = -1;
      ack_first_edge   = -1;
      play_pattern(-1, label);
      event_stalls = event_stall_edges - event_stalls;
      ack_stalls   = ack_stall_edges - ack_stalls;
      event_span   = last_event_edge - event_first_edge + 1;
      ack_span     = last_ack_edge - ack_first_edge + 1;

      if (event_first >= 0) begin
        if (events_taken - event_start != BURST_WORDS)
          report = {report, $sformatf(", %0d of %0d counter events taken", events_taken - event_start, BURST_WORDS)};
        else
          report = {report, $sformatf(", %0d counter events in %0d cycles with %0d stall cycles", BURST_WORDS,
                                      event_span, event_stalls)};
        late = late || events_taken - event_start != BURST_WORDS || event_stalls > BURST_STALL_BOUND;
      end
      if (ack_first >= 0) begin
        if (acks_taken - ack_start != BURST_WORDS)
          report = {report, $sformatf(", %0d of %0d acks taken", acks_taken - ack_start, BURST_WORDS)};
        else
          report = {report, $sformatf(", %0d acks in %0d cycles with %0d stall cycles", BURST_WORDS, ack_span,
                                      ack_stalls)};
        late = late || acks_taken - ack_start != BURST_WORDS || ack_stalls > BURST_STALL_BOUND;
      end
      if (late) fail($sformatf("counter rate, %s%s, at most %0d allowed on each port", label, report,
                               BURST_STALL_BOUND));
      else note($sformatf("counter rate, %s%s", label, report));
    endtask

    // Every counter is cleared and armed out of reach, so that no burst fires a list. Each value is read back
    // at the end by an ARM one above it, which must not fire, and an ARM at it, which must.
    task test_counter_rate();
      start_up();
      load_random_tables();
      write_probe_lists();
      set_back_pressure(100, 100, 100, 0, 0, 0);
      tx_stall         = '{1'b0, 1'b0};
      host_event_stall = 1'b0;
      ack_mode         = ACK_NONE;
      for (int c = 0; c < 512; c++) begin
        issue_set(c, 0);
        issue_arm(c, 'hFF_FFFF, PROBE_LIST, 0);
        burst_value[c] = 0;
      end
      settle_commands("counter rate set-up");
      wait_drained("counter rate set-up");

      // One counter every cycle
      counter_burst(300, 0, -1, 0, "events to counter 300 every cycle");
      counter_burst(-1, 0, 301, 0, "acks to counter 301 every cycle");

      // New counters in turn over the four banks
      counter_burst(256, 1, -1, 0, "events to counters 256, 257, 258 and so on");
      counter_burst(-1, 0, 256, 1, "acks to counters 256, 257, 258 and so on");
      counter_burst(64, 1, 130, 1, "events to counters 64, 65 and so on with acks to 130, 131 and so on");
      counter_burst(0, 2, -1, 0, "events to counters 0, 2, 4 and so on (banks 0 and 2)");

      for (int c = 0; c < 512; c++) expect_value(c, burst_value[c], "counter rate");
      probe_counters("counter rate values");
    endtask

    // ==========================================================================
    // Runs core_reset and host_reset
    // ==========================================================================

    task check_first_transfers(string label, bit events, bit acks, bit commands);
      wait_cycles(8);
      if (events && (event_first_edge < 0 || event_first_edge != event_ready_edge))
        fail($sformatf("%s: the counter event offered during the reset was taken at edge %0d, the port was ready at %0d",
                       label, event_first_edge, event_ready_edge));
      if (acks && (ack_first_edge < 0 || ack_first_edge != ack_ready_edge))
        fail($sformatf("%s: the ack offered during the reset was taken at edge %0d, the port was ready at %0d", label,
                       ack_first_edge, ack_ready_edge));
      if (commands && (command_first_edge < 0 || command_first_edge != command_ready_edge))
        fail($sformatf("%s: the command beat offered during the reset was taken at host edge %0d, the port was ready at %0d",
                       label, command_first_edge, command_ready_edge));
    endtask

    // Seven one-header lists are rewritten by one command that a reset cuts: each must read old or new, new ones first
    task cut_command_trial(bit core_side, int address, int counter_base, int delay, int trial);
      logic [127:0] old_descriptor [7];
      logic [127:0] new_descriptor [7];
      logic [127:0] old_header;
      logic [127:0] new_header;
      logic [127:0] seen;
      int           written;
      bit           gap;
      string        label;
      label = $sformatf("%s reset %0d cycles after a descriptor write", core_side ? "core" : "host", delay);
      for (int i = 0; i < 7; i++) begin
        old_descriptor[i] = explicit_descriptor(1, 0, i % 4, 460, 'h500 + 16 * trial + i, i, 512, 1, ranks(0));
        new_descriptor[i] = explicit_descriptor(1, 0, i % 4, 461, 'h600 + 16 * trial + i, i, 512, 1, ranks(0));
        list_scratch.push_back(old_descriptor[i]);
      end
      issue_descriptors(address);
      settle_commands(label);
      for (int i = 0; i < 7; i++) list_scratch.push_back(new_descriptor[i]);
      issue_descriptors(address);
      wait_commands(label);
      wait_cycles(delay);
      if (core_side) core_reset_pulse();
      else host_reset_pulse();
      wait_ready(label);

      capture_begin(label);
      for (int i = 0; i < 7; i++) issue_arm(counter_base + i, 0, address + i, 0);
      settle_commands(label);
      capture_end(label);
      written = 0;
      gap     = 1'b0;
      for (int i = 0; i < 7; i++) begin
        old_header = header_for_rank(old_descriptor[i], address + i, 0, 0, 1'b0);
        new_header = header_for_rank(new_descriptor[i], address + i, 0, 0, 1'b0);
        if (count_captured_address(address + i) != 1) begin
          fail($sformatf("%s: %0d headers from address %0d, expected one", label, count_captured_address(address + i),
                         address + i));
          continue;
        end
        foreach (captured_headers[h]) if (int'(captured_headers[h][44:36]) == address + i) seen = captured_headers[h];
        if (seen == new_header) begin
          if (gap) fail($sformatf("%s: address %0d was written after an address that was not", label, address + i));
          written++;
          model_list[address + i] = new_descriptor[i];
        end else if (seen == old_header) begin
          gap = 1'b1;
          model_list[address + i] = old_descriptor[i];
        end else begin
          fail($sformatf("%s: header %h from address %0d is from neither the old nor the new descriptor", label, seen,
                         address + i));
        end
      end
      note($sformatf("%s: %0d of 7 descriptors written", label, written));
    endtask

    // Beats 4 to 7 read as opcode 15, so a block that took them as a new command would post a DISCARD
    function logic [127:0] cut_beat(int index);
      logic [127:0] beat;
      if (index == 0) begin
        beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
        beat[24:16] = 9'd40;
        return beat;
      end
      if (index >= 4) return reserved_descriptor(1, 1, 'h740 + index);
      return explicit_descriptor(1, 0, 1, 335, 'h740 + index, 0, 8, 1, ranks(index));
    endfunction

    // One-header lists at 140 to 155: list 140 + p reads entry p at index 0
    function void write_entry_readers();
      for (int p = 0; p < 16; p++)
        list_scratch.push_back(with_entry(explicit_descriptor(1, 0, p % 4, 338, 'hE00 + p, 3 * p, 512, 1, ranks(p)),
                                          p));
      issue_descriptors(140);
    endfunction

    task read_entries(string label);
      for (int p = 0; p < 16; p++) issue_arm(456 + p, 0, 140 + p, 0);
      wait_drained(label);
    endtask

    // An 8-beat PAYLOAD_WRITE of fourteen entries from entry start is cut by a reset delay core cycles after its
    // last beat was taken. Each entry then holds its old or its new value whole, the new ones are a prefix of the
    // command, and the two entries outside it keep their old values.
    task payload_cut_trial(bit core_side, int start, int delay);
      logic [56:0]  old_entry [16];
      logic [56:0]  new_entry [16];
      logic [127:0] expected;
      logic [127:0] header;
      bit           is_old [16];
      bit           is_new [16];
      int           entry;
      int           written;
      bit           gap;
      string        label;
      label = $sformatf("%s reset %0d cycles after a PAYLOAD_WRITE from entry %0d", core_side ? "core" : "host", delay,
                        start);
      for (int p = 0; p < 16; p++) begin
        old_entry[p] = model_payload[p];
        new_entry[p] = old_entry[p];
        is_old[p]    = 1'b0;
        is_new[p]    = 1'b0;
      end
      for (int k = 0; k < 14; k++) begin
        entry            = (start + k) % 16;
        new_entry[entry] = {old_entry[entry][56:36] ^ 21'h15_5555, old_entry[entry][35:0] ^ 36'hA_AAAA_AAAA};
        payload_plan[entry] = {7'(random_word(STREAM_TEST)), new_entry[entry]};
      end
      issue_payload_entries(start, 14);
      wait_commands(label);
      wait_cycles(delay);
      if (core_side) core_reset_pulse();
      else host_reset_pulse();
      wait_ready(label);

      capture_begin(label);
      for (int p = 0; p < 16; p++) issue_arm(456 + p, 0, 140 + p, 0);
      settle_commands(label);
      capture_end(label);
      foreach (captured_headers[h]) begin
        header = captured_headers[h];
        entry  = int'(header[44:36]) - 140;
        if (entry < 0 || entry >= 16) begin
          fail($sformatf("%s: header %h is not from a reader list", label, header));
          continue;
        end
        expected      = header_for_rank(model_list[140 + entry], 140 + entry, entry, 0, 1'b0);
        is_old[entry] = header == with_payload(expected, old_entry[entry]);
        is_new[entry] = header == with_payload(expected, new_entry[entry]);
        if (!is_old[entry] && !is_new[entry])
          fail($sformatf("%s: header %h for entry %0d is expected as %h with the old entry or %h with the new one",
                         label, header, entry, with_payload(expected, old_entry[entry]),
                         with_payload(expected, new_entry[entry])));
      end
      for (int p = 0; p < 16; p++)
        if (count_captured_address(140 + p) != 1)
          fail($sformatf("%s: %0d headers from the reader of entry %0d, expected one", label,
                         count_captured_address(140 + p), p));

      // New entries form a prefix of the command, and the entries outside it keep their old values
      written = 0;
      gap     = 1'b0;
      for (int k = 0; k < 16; k++) begin
        entry = (start + k) % 16;
        if (is_new[entry] && !is_old[entry]) begin
          if (gap)
            fail($sformatf("%s: entry %0d was written after an entry of the command that was not", label, entry));
          written++;
        end else begin
          gap = 1'b1;
        end
        model_payload[entry] = is_new[entry] ? new_entry[entry] : old_entry[entry];
      end
      note($sformatf("%s: %0d of 14 entries written", label, written));
    endtask

    task write_reset_lists(int long_descriptors);
      for (int i = 0; i < long_descriptors; i++)
        list_scratch.push_back(stride_descriptor(i == long_descriptors - 1, 0, i % 4, 320 + i % 4, 'h700 + i, 8 * i,
                                                 128, i, 5, 24));
      issue_descriptors(0);
      list_scratch.push_back(explicit_descriptor(1, 0, 3, 333, 'h770, 400, 16, 8, ranks(15, 0, 1, 14, 2, 13, 3, 12)));
      issue_descriptors(40);
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 330, 'h760, 300, 64, 8, ranks(5, 6, 7, 8, 60, 61, 62, 63)));
      list_scratch.push_back(stride_descriptor(0, 0, 1, 331, 'h761, 310, 64, 3, 7, 12));
      list_scratch.push_back(dissemination_descriptor(1, 0, 2, 332, 'h762, 320, 27, 25, 9, 3));
      issue_descriptors(50);
      list_scratch.push_back(reserved_descriptor(1, 0, 'h780));
      issue_descriptors(60);
    endtask

    // ==========================================================================
    // Commands and host events at a core reset
    // ==========================================================================

    // Core reset of exactly the given number of core cycles
    task core_reset_cycles(int cycles);
      core_reset_assert();
      repeat (cycles - 1) @(negedge core_clk);
      core_reset_release();
      if (!core_reset_applied) begin
        model_core_reset();
        core_reset_applied = 1'b1;
      end
    endtask

    // Unknown opcodes 0 and 7, an 8-beat DESCRIPTOR_WRITE of reserved descriptors over the one-header lists at 70
    // to 76, and opcodes 8 to 11 are offered back to back from the host cycle after core_rst_n falls. A command
    // with a beat taken during the reset runs at most once and whole, and one taken after it runs exactly once.
    task commands_at_core_reset();
      logic [127:0] old_descriptor [7];
      logic [127:0] old_header;
      logic [127:0] beat;
      int           opcodes [6];
      int           positions [6];
      int           first_taken;
      int           during;
      int           discards;
      int           headers;
      int           new_lists;
      real          assert_ns;
      bit           write_cut;
      bit           write_inside;
      string        label;
      label     = "commands at a core reset";
      opcodes   = '{0, 7, 8, 9, 10, 11};
      positions = '{0, 1, 10, 11, 12, 13};
      note("commands at a core reset: one-beat and 8-beat commands offered from the host cycle after core_rst_n falls");
      for (int i = 0; i < 7; i++) begin
        old_descriptor[i] = explicit_descriptor(1, 0, i % 4, 336, 'h7B0 + i, i, 512, 1, ranks(0));
        list_scratch.push_back(old_descriptor[i]);
      end
      issue_descriptors(70);
      settle_commands(label);

      capture_begin(label);
      first_taken = beats_taken;
      core_reset_assert();
      assert_ns = $realtime;
      for (int i = 0; i < 2; i++) host_queue.push_back({1'b1, beat_zero(opcodes[i], '0)});
      beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
      beat[24:16] = 9'd70;
      host_queue.push_back({1'b0, beat});
      for (int i = 0; i < 7; i++) host_queue.push_back({i == 6, reserved_descriptor(1, 1, 'h7C0 + i)});
      for (int i = 2; i < 6; i++) host_queue.push_back({1'b1, beat_zero(opcodes[i], '0)});
      wait_cycles(CORE_RESET_HOLD);
      during = beats_taken - first_taken;
      core_reset_release();
      if (during > 0)
        note($sformatf("commands at a core reset: the port took %0d beats after core_rst_n fell, the last %0.2f ns after it",
                       during, last_beat_ns - assert_ns));
      wait_ready(label);
      check_first_transfers(label, 0, 0, 1);
      settle_commands(label);
      for (int i = 0; i < 7; i++) issue_arm(470 + i, 0, 70 + i, 0);
      capture_end(label);

      // One-beat commands
      for (int i = 0; i < 6; i++) begin
        discards = count_captured_event(discard_event(opcodes[i], 2));
        if (positions[i] < during ? discards > 1 : discards != 1)
          fail($sformatf("commands at a core reset: opcode %0d, taken %s the reset, posted %0d DISCARD events, expected %s",
                         opcodes[i], positions[i] < during ? "during" : "after", discards,
                         positions[i] < during ? "at most one" : "exactly one"));
      end
      if (count_captured_event(discard_event(15, 2)) != 0)
        fail("commands at a core reset: a descriptor beat of the cut DESCRIPTOR_WRITE was taken as a command");
      discards = 0;
      for (int i = 0; i < 6; i++) if (positions[i] < during) discards += count_captured_event(discard_event(opcodes[i], 2));
      note($sformatf("commands at a core reset: of the one-beat commands taken during the reset, %0d ran", discards));

      // The DESCRIPTOR_WRITE: dropped whole when the reset cut it, written whole or not at all when it was taken
      // entirely during the reset, written when taken after it
      write_cut    = 2 < during && 9 >= during;
      write_inside = 9 < during;
      new_lists    = 0;
      for (int i = 0; i < 7; i++) begin
        old_header = header_for_rank(old_descriptor[i], 70 + i, 0, 0, 1'b0);
        headers    = count_captured_address(70 + i);
        if (headers == 0) begin
          new_lists++;
          model_list[70 + i] = reserved_descriptor(1, 1, 'h7C0 + i);
        end else if (headers == 1) begin
          model_list[70 + i] = old_descriptor[i];
          foreach (captured_headers[h])
            if (int'(captured_headers[h][44:36]) == 70 + i && captured_headers[h] != old_header)
              fail($sformatf("commands at a core reset: list %0d sent %h, expected its old header %h", 70 + i,
                             captured_headers[h], old_header));
        end else begin
          fail($sformatf("commands at a core reset: list %0d sent %0d headers, expected 0 or 1", 70 + i, headers));
        end
      end
      if (write_cut && new_lists != 0)
        fail($sformatf("commands at a core reset: the DESCRIPTOR_WRITE cut by the reset (%0d of its 8 beats taken during it) wrote %0d descriptors",
                       during - 2, new_lists));
      else if (write_inside && new_lists != 0 && new_lists != 7)
        fail($sformatf("commands at a core reset: a DESCRIPTOR_WRITE taken during the reset wrote %0d of 7 descriptors",
                       new_lists));
      else if (!write_cut && !write_inside && new_lists != 7)
        fail($sformatf("commands at a core reset: the DESCRIPTOR_WRITE taken after the reset wrote %0d of 7 descriptors",
                       new_lists));
    endtask

    // A decoder held by a full fire queue keeps committed commands in the command FIFO. Counter events on bank 0
    // fire the 64-header list at 300 with both ports stalled until the event port stops, so bank 0 waits on the
    // fire queue. An ARM on bank 0 and one on bank 1 then hold the decoder, and behind them the command FIFO takes
    // DESCRIPTOR_WRITEs over the one-header lists at 80 and 81, an ARM of the one-header list at 90, and filler
    // ARMs. After a core reset of reset_cycles core cycles none of the held commands runs, and new commands run
    // once each.
    task commands_held_at_core_reset(int reset_cycles);
      logic [127:0] old_descriptor [2];
      logic [127:0] old_header;
      logic [127:0] beat;
      int           first_taken;
      int           held;
      int           headers;
      string        label;
      label = $sformatf("commands held through a core reset of %0d cycles", reset_cycles);
      note($sformatf("%s: committed commands in the command FIFO behind a decoder that waits on a full fire queue", label));
      for (int i = 0; i < 2; i++) begin
        old_descriptor[i] = explicit_descriptor(1, 0, i, 337, 'h800 + 16 * reset_cycles + i, 8 + i, 512, 1, ranks(0));
        list_scratch.push_back(old_descriptor[i]);
      end
      issue_descriptors(80);
      list_scratch.push_back(explicit_descriptor(1, 0, 2, 337, 'h8F0, 10, 512, 1, ranks(0)));
      issue_descriptors(90);
      list_scratch.push_back(stride_descriptor(1, 0, 3, 338, 'h8F8, 0, 512, 0, 1, 64));
      issue_descriptors(300);
      for (int k = 0; k < 40; k++) issue_arm(200 + 4 * k, 1, 300, 0);
      settle_commands(label);
      wait_drained(label);

      // Bank 0 waits on the fire queue
      tx_stall = '{1'b1, 1'b1};
      for (int k = 0; k < 40; k++) issue_event(200 + 4 * k, 1);
      wait_cycles(600);
      if (event_queue.size() == 0) begin
        fail($sformatf("%s: the event port took all 40 events, so bank 0 was not held by the fire queue", label));
        tx_stall = '{1'b0, 1'b0};
        wait_drained(label);
        return;
      end

      // Commands behind the held decoder
      first_taken = beats_taken;
      issue_arm(400, 'hFF_FFFF, 300, 0);
      issue_arm(401, 'hFF_FFFF, 300, 0);
      for (int i = 0; i < 2; i++) begin
        beat        = beat_zero(OP_DESCRIPTOR_WRITE, field_mask(24, 16));
        beat[24:16] = 9'(80 + i);
        command_scratch.push_back(beat);
        command_scratch.push_back(reserved_descriptor(1, 0, 'h8E0 + i));
        issue_command();
      end
      issue_arm(248, 0, 90, 0);
      for (int c = 402; c < 410; c++) issue_arm(c, 'hFF_FFFF, 300, 0);
      wait_cycles(300);
      held = beats_taken - first_taken;
      if (held < 7 || host_queue.size() == 0) begin
        fail($sformatf("%s: the port took %0d of 15 beats, so the commands were not held in the FIFO", label, held));
        tx_stall = '{1'b0, 1'b0};
        event_queue.delete();
        wait_drained(label);
        return;
      end

      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;
      core_reset_cycles(reset_cycles);
      tx_stall = '{1'b0, 1'b0};
      event_queue.delete();
      issue_arm(260, 0, 80, 0);
      issue_arm(261, 0, 81, 0);
      wait_ready(label);
      check_first_transfers(label, 0, 0, 1);
      settle_commands(label);
      capture_end(label);

      if (count_captured_address(300) != 0)
        fail($sformatf("%s: %0d headers of lists fired before the reset were sent after it", label,
                       count_captured_address(300)));
      if (count_captured_address(90) != 0)
        fail($sformatf("%s: an ARM held in the command FIFO ran after the reset (%0d headers of list 90)", label,
                       count_captured_address(90)));
      for (int i = 0; i < 2; i++) begin
        old_header = header_for_rank(old_descriptor[i], 80 + i, 0, 0, 1'b0);
        headers    = count_captured_address(80 + i);
        model_list[80 + i] = old_descriptor[i];
        if (headers == 0) begin
          fail($sformatf("%s: the DESCRIPTOR_WRITE of address %0d held in the command FIFO ran after the reset, or the ARM after it did not run",
                         label, 80 + i));
          model_list[80 + i] = reserved_descriptor(1, 0, 'h8E0 + i);
        end else if (headers > 1) begin
          fail($sformatf("%s: the ARM of list %0d after the reset sent %0d headers, expected one", label, 80 + i, headers));
        end else begin
          foreach (captured_headers[h])
            if (int'(captured_headers[h][44:36]) == 80 + i && captured_headers[h] != old_header)
              fail($sformatf("%s: list %0d sent %h, expected its old header %h", label, 80 + i, captured_headers[h],
                             old_header));
        end
      end
      note($sformatf("%s: %0d of 15 beats were taken before the reset", label, held));
    endtask

    // The host holds host_event_tready low with an event offered, and a core reset alone comes. The event stays
    // offered, unchanged, until the host takes it.
    task host_event_at_core_reset();
      logic [63:0] held;
      int          errors_before;
      int          taken;
      string       label;
      label = "host event held through a core reset";
      note("host event held through a core reset: host_event_tready low with host_event_tvalid high, then core_rst_n alone");
      host_event_stall = 1'b1;
      issue_arm(262, 0, 60, 1);
      settle_commands(label);
      for (int i = 0; i < 200 && !host_event_tvalid; i++) @(negedge host_clk);
      if (!host_event_tvalid) begin
        fail({label, ": no host event offered, so the case was not reached"});
        host_event_stall = 1'b0;
        return;
      end
      held          = host_event_tdata;
      errors_before = error_count;
      captured_headers.delete();
      captured_events.delete();
      capture = 1'b1;

      // Event, ack and command offered during the reset, taken in the first cycle the ports are ready
      core_reset_assert();
      wait_cycles(OFFER_DELAY);
      issue_event(263, 1);
      issue_ack(264, 1);
      issue_arm(265, 0, 60, 0);
      wait_cycles(CORE_RESET_HOLD - OFFER_DELAY);
      core_reset_release();
      wait_ready(label);
      check_first_transfers(label, 1, 1, 1);
      wait_cycles(100);
      host_event_stall = 1'b0;
      capture_end(label);
      taken = count_captured_event(held);
      if (error_count == errors_before && taken != 1)
        fail($sformatf("%s: the event %h offered before the reset was taken %0d times, expected once", label, held, taken));
      expect_value(263, 1, label);
      expect_value(264, 1, label);
      probe_counters(label);
    endtask

    task test_core_reset();
      int start_headers;
      start_up();
      load_random_tables();
      write_probe_lists();
      write_reset_lists(24);
      write_entry_readers();
      issue_control(0, 2000);
      settle_commands("core reset set-up");
      issue_event(5, 7);
      issue_set(9, 50);
      issue_arm(6, 100, PROBE_LIST, 1);
      settle_commands("core reset set-up");
      wait_drained("core reset set-up");

      // Core reset in mid-traffic, with an event and an ack offered while it lasts
      set_back_pressure(60, 60, 80, 50, 30, 0);
      ack_mode = ACK_AUTO;
      issue_arm(20, 1, 0, 1);
      issue_arm(21, 1, 50, 0);
      settle_commands("traffic");
      start_headers = headers_taken;
      issue_event(20, 1);
      issue_event(21, 1);
      for (int i = 0; i < 200; i++) issue_event(300 + i % 8, 1);
      wait_headers(start_headers + 100, "traffic before the core reset");
      core_reset_assert();
      wait_cycles(RESET_SETTLE + 2);
      event_queue.delete();
      ack_queue.delete();
      ack_mode = ACK_NONE;
      issue_event(9, 3);
      issue_ack(9, 2);
      wait_cycles(CORE_RESET_HOLD - RESET_SETTLE - 2);
      core_reset_release();
      wait_ready("after a core reset in mid-traffic");
      check_first_transfers("core reset in mid-traffic", 1, 1, 0);
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_AUTO;
      wait_drained("after a core reset in mid-traffic");

      // Counters cleared, lists and rank table kept, resend delay back to 0
      expect_value(9, 5, "counter updated in the first cycle after the reset");
      expect_value(5, 0, "counter cleared by the reset");
      probe_counters("counters after the core reset");
      issue_event(6, 200);
      wait_drained("arm cleared by the reset");
      issue_arm(22, 0, 0, 0);
      issue_arm(23, 0, 50, 1);
      wait_drained("lists and rank table after the core reset");
      read_entries("payload table after the core reset");
      issue_nack(50, 3, 7);
      issue_nack(52, 7, 0);
      wait_drained("resend delay cleared by the core reset", 1000);

      // Core reset with four beats of an 8-beat command taken, the rest offered while it lasts
      for (int i = 0; i < 4; i++) host_queue.push_back({1'b0, cut_beat(i)});
      wait_commands("first beats of the cut command");
      core_reset_assert();
      wait_cycles(OFFER_DELAY);
      for (int i = 4; i < 8; i++) host_queue.push_back({i == 7, cut_beat(i)});
      issue_arm(24, 0, 50, 0);
      wait_cycles(CORE_RESET_HOLD - OFFER_DELAY);
      core_reset_release();
      wait_ready("after a core reset in a command");
      check_first_transfers("core reset in a command", 0, 0, 1);
      wait_drained("command after the cut command");
      issue_arm(25, 0, 40, 0);
      wait_drained("list under the cut command");

      // An ARM offered during the reset is taken when the port is ready
      core_reset_assert();
      wait_cycles(OFFER_DELAY);
      issue_arm(26, 0, 40, 1);
      wait_cycles(CORE_RESET_HOLD - OFFER_DELAY);
      core_reset_release();
      wait_ready("after a core reset with an ARM offered");
      check_first_transfers("ARM offered during a core reset", 0, 0, 1);
      wait_drained("ARM offered during a core reset");

      // Commands cut while the decoder executes them
      cut_command_trial(1'b1, 100, 400, 0, 0);
      cut_command_trial(1'b1, 100, 410, 5, 1);
      cut_command_trial(1'b1, 100, 420, 10, 2);
      cut_command_trial(1'b1, 100, 430, 16, 3);
      payload_cut_trial(1'b1, 13, 0);
      payload_cut_trial(1'b1, 5, 6);
      payload_cut_trial(1'b1, 9, 14);

      // Core reset with port 0 stalled and its queue bank full
      tx_stall = '{1'b1, 1'b1};
      issue_arm(27, 0, 0, 0);
      issue_arm(28, 0, 0, 0);
      settle_commands("full queue bank");
      wait_cycles(500);
      tx_stall[1] = 1'b0;
      wait_cycles(300);
      if (!tx0_valid) fail("port 0 offers no header after 800 stalled cycles");
      core_reset_pulse();
      tx_stall[0] = 1'b0;
      wait_ready("after a core reset with a full queue bank");
      wait_quiet(300, 20000, "stale headers after the sweep");
      wait_drained("no stale header after the sweep");
      issue_arm(29, 0, 50, 0);
      issue_arm(30, 0, 0, 1);
      wait_drained("both ports after a reset with a full queue bank");

      // Shortest core reset, with both ports stalled and every lane holding headers and a lookup
      tx_stall = '{1'b1, 1'b1};
      issue_arm(31, 0, 0, 0);
      settle_commands("shortest core reset");
      wait_cycles(400);
      core_reset_assert();
      wait_cycles(int'($ceil(SHORTEST_RESET_NS / core_period_ns)));
      core_reset_release();
      tx_stall = '{1'b0, 1'b0};
      wait_ready("after the shortest core reset");
      wait_quiet(300, 20000, "stale headers after the shortest core reset");
      wait_drained("no stale header after the shortest core reset");
      issue_arm(32, 0, 0, 1);
      issue_arm(33, 0, 50, 0);
      wait_drained("lists after the shortest core reset");

      // Every counter armed above its value before a reset, then an event that a kept arm would fire, and a
      // probe of the value in every row of every bank
      ack_mode = ACK_NONE;
      for (int c = 0; c < 512; c++) begin
        issue_arm(c, 1000, PROBE_LIST + c % 5, 1);
        issue_set(c, 7);
      end
      settle_commands("every counter armed");
      wait_drained("every counter armed");
      core_reset_pulse();
      wait_ready("after a core reset with every counter armed");
      for (int c = 0; c < 512; c++) issue_event(c, 1000);
      wait_drained("events on every counter after the sweep");
      for (int c = 0; c < 512; c++) expect_value(c, 1000, "every counter after the sweep");
      probe_counters("every row of every bank after the sweep");

      // Commands and host events at a core reset
      core_reset_pulse();
      wait_ready("before the commands at a core reset");
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_NONE;
      commands_at_core_reset();
      commands_held_at_core_reset(2);
      commands_held_at_core_reset(int'($ceil(SHORTEST_RESET_NS / core_period_ns)));
      host_event_at_core_reset();
    endtask

    // An 8-beat RANK_WRITE of fourteen words from word first_word is cut by a host reset delay core cycles after
    // its last beat was taken, with an ARM offered from the first cycle after the reset. The ARM fires a stride
    // list that reads words first_word - 1 to first_word + 15: each word holds its old or its new value whole, the
    // new ones are a prefix of the command, and the words around it keep their old values.
    task rank_packet_host_reset(int first_word, int delay, int trial);
      logic [15:0] old_node [68];
      logic [15:0] new_node [68];
      logic [15:0] seen_node [68];
      bit          seen_entry [68];
      int          rank;
      int          word;
      int          written;
      bit          gap;
      bit          is_old;
      bit          is_new;
      string       label;
      label = $sformatf("host reset in a rank packet, %0d cycles after its last beat", delay);
      list_scratch.push_back(stride_descriptor(1, 0, trial % 4, 339, 'h8C0 + trial, 4 * (first_word - 1), 512, 0, 1, 68));
      issue_descriptors(130);
      settle_commands(label);
      for (int e = 0; e < 68; e++) begin
        old_node[e]   = model_node[4 * (first_word - 1) + e];
        new_node[e]   = (e >= 4 && e < 60) ? ~old_node[e] : old_node[e];
        seen_entry[e] = 1'b0;
        node_plan[4 * (first_word - 1) + e] = new_node[e];
      end

      capture_begin(label);
      issue_rank_words(first_word, 14);
      wait_commands(label);
      wait_cycles(delay);
      host_reset_assert();
      wait_host_cycles(HOST_RESET_HOLD);
      issue_arm(480 + trial, 0, 130, 0);
      host_reset_release();
      wait_ready(label);
      check_first_transfers(label, 0, 0, 1);
      capture_end(label);

      // A second ARM reads the table again when the first did not run
      if (count_captured_address(130) != 68) begin
        fail($sformatf("%s: the ARM offered in the first cycle after the reset gave %0d headers, expected 68", label,
                       count_captured_address(130)));
        capture_begin(label);
        issue_arm(496 + trial, 0, 130, 0);
        capture_end(label);
        if (count_captured_address(130) != 68) return;
      end
      foreach (captured_headers[h]) begin
        rank = int'(captured_headers[h][24:16]);
        if (int'(captured_headers[h][44:36]) == 130 && rank < 68) begin
          seen_node[rank]  = captured_headers[h][15:0];
          seen_entry[rank] = 1'b1;
        end
      end
      written = 0;
      gap     = 1'b0;
      for (int w = 0; w < 17; w++) begin
        word   = first_word - 1 + w;
        is_old = 1'b1;
        is_new = 1'b1;
        for (int i = 0; i < 4; i++) begin
          if (!seen_entry[4 * w + i] || seen_node[4 * w + i] != old_node[4 * w + i]) is_old = 1'b0;
          if (!seen_entry[4 * w + i] || seen_node[4 * w + i] != new_node[4 * w + i]) is_new = 1'b0;
        end
        if (w == 0 || w > 14) is_new = 1'b0;
        if (!is_old && !is_new) begin
          fail($sformatf("%s: rank-table word %0d holds %h %h %h %h, neither its old nor its new value", label, word,
                         seen_node[4 * w + 3], seen_node[4 * w + 2], seen_node[4 * w + 1], seen_node[4 * w]));
        end else if (is_new && !is_old) begin
          if (gap) fail($sformatf("%s: rank-table word %0d was written after a word of the command that was not", label,
                                  word));
          written++;
        end else if (w >= 1 && w <= 14) begin
          gap = 1'b1;
        end
        for (int i = 0; i < 4; i++) begin
          model_node[4 * word + i] = seen_node[4 * w + i];
          node_plan[4 * word + i]  = seen_node[4 * w + i];
        end
      end
      check_captured_headers(label);
      note($sformatf("%s: %0d of 14 words written", label, written));
    endtask

    task test_host_reset();
      int start_headers;
      int start_beats;
      start_up();
      load_random_tables();
      write_probe_lists();
      write_reset_lists(40);
      write_entry_readers();
      issue_control(0, 300);
      settle_commands("host reset set-up");
      issue_event(5, 7);
      issue_arm(6, 10, 50, 1);
      settle_commands("host reset set-up");
      wait_drained("host reset set-up");

      // Host reset in mid-traffic, in the second of a stream of commands
      set_back_pressure(30, 30, 100, 30, 30, 0);
      ack_mode = ACK_AUTO;
      issue_arm(20, 1, 0, 1);
      settle_commands("traffic");
      start_headers = headers_taken;
      issue_event(20, 1);
      for (int i = 0; i < 300; i++) issue_event(300 + i % 8, 1);
      wait_headers(start_headers + 50, "traffic before the host reset");
      wait_host_event_seen(notify_event(20, 0), "NOTIFY before the host reset");
      start_beats = beats_taken;
      for (int group = 0; group < 4; group++) begin
        for (int i = 0; i < 7; i++) list_scratch.push_back(random_descriptor(1, 333, STREAM_TEST));
        issue_descriptors(200 + 7 * group);
      end
      wait_beats(start_beats + 11, "beats before the host reset");
      host_reset_assert();
      wait_host_cycles(10);
      issue_event(6, 10);
      wait_host_cycles(HOST_RESET_HOLD - 10);
      issue_arm(7, 0, 60, 1);
      host_reset_release();
      for (int a = 200; a < 228; a++) model_list_known[a] = 1'b0;
      wait_ready("after a host reset in mid-traffic");
      check_first_transfers("host reset in mid-traffic", 0, 0, 1);
      set_back_pressure(100, 100, 100, 0, 0, 0);
      wait_drained("traffic through a host reset", 30000);

      // Counters, lists and the resend delay kept
      expect_value(5, 7, "counter kept by the host reset");
      probe_counters("counters after the host reset");
      issue_arm(21, 0, 50, 0);
      wait_drained("lists after the host reset");
      read_entries("payload table after the host reset");
      issue_nack(50, 2, 2);
      issue_nack(51, 3, 0);
      wait_drained("resend delay kept by the host reset");

      // Host reset with four beats of an 8-beat command taken
      for (int i = 0; i < 4; i++) host_queue.push_back({1'b0, cut_beat(i)});
      wait_commands("first beats of the cut command");
      host_reset_assert();
      wait_host_cycles(HOST_RESET_HOLD);
      issue_arm(22, 0, 40, 0);
      host_reset_release();
      wait_ready("after a host reset in a command");
      check_first_transfers("host reset in a command", 0, 0, 1);
      wait_drained("list under the command cut by a host reset");

      // Commands cut while the decoder executes them
      cut_command_trial(1'b0, 100, 400, 0, 0);
      cut_command_trial(1'b0, 100, 410, 4, 1);
      cut_command_trial(1'b0, 100, 420, 9, 2);
      payload_cut_trial(1'b0, 13, 0);
      payload_cut_trial(1'b0, 2, 4);
      payload_cut_trial(1'b0, 8, 9);

      // ARM streams cut by a host reset at several points
      for (int i = 0; i < 32; i++)
        list_scratch.push_back(explicit_descriptor(1, 0, i % 4, 470, 'hC00 + i, i, 512, 1, ranks(0)));
      issue_descriptors(STREAM_BASE);
      settle_commands("ARM stream lists");
      arm_stream_trial(2, 0);
      arm_stream_trial(6, 1);
      arm_stream_trial(11, 0);
      arm_stream_trial(17, 2);
      arm_stream_trial(24, 1);
      arm_stream_trial(30, 0);

      // Host reset while the decoder is in a rank packet
      note("host reset in a rank packet: host_rst_n alone while the decoder writes an 8-beat RANK_WRITE");
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_NONE;
      for (int trial = 0; trial < 12; trial++) rank_packet_host_reset(1 + 9 * trial, trial, trial);
    endtask

    // Thirty-two single-beat ARMs, each firing its own one-header list at once. The ARMs that ran before the reset
    // must be the first ones sent, each once, and every later one is lost.
    task arm_stream_trial(int beats_before, int delay);
      int    start_beats;
      int    taken;
      int    ran;
      int    seen;
      string label;
      label = $sformatf("host reset after %0d beats of an ARM stream", beats_before);
      capture_begin(label);
      start_beats = beats_taken;
      for (int i = 0; i < 32; i++) issue_arm(STREAM_BASE + i, 0, STREAM_BASE + i, 0);
      wait_beats(start_beats + beats_before, label);
      wait_cycles(delay);
      host_reset_pulse();
      taken = beats_taken - start_beats;
      wait_ready(label);
      capture_end(label);
      check_captured_headers(label);
      ran = 0;
      while (ran < 32 && count_captured_address(STREAM_BASE + ran) == 1) ran++;
      for (int i = ran; i < 32; i++) begin
        seen = count_captured_address(STREAM_BASE + i);
        if (seen != 0)
          fail($sformatf("%s: ARM %0d ran %0d times, but only the first %0d ran once each", label, i, seen, ran));
      end
      if (captured_headers.size() != ran)
        fail($sformatf("%s: %0d headers for %0d ARMs that ran", label, captured_headers.size(), ran));
      if (ran > taken) fail($sformatf("%s: %0d ARMs ran, but the port took only %0d beats", label, ran, taken));
      note($sformatf("%s: %0d of %0d ARMs taken ran", label, ran, taken));
    endtask

    // ==========================================================================
    // Run stress
    // ==========================================================================

    task stress_epoch(int epoch);
      int           base;
      int           address;
      int           length;
      int           heads     [$];
      int           ends      [$];
      int           increments[$];
      int           targets   [$];
      int           swap_index;
      int           threshold;
      int           sum;
      int           completion;
      int           headers_by_counter [4];
      bit           fires     [8];
      bit           used_word [128];
      bit           used_address [512];
      bit           used_entry [16];
      int           action;
      int           start;
      int           entry;
      int           opcode;
      logic [127:0] beat;
      string        label;
      label = $sformatf("stress epoch %0d", epoch);
      base  = 10 + 80 * epoch;

      set_back_pressure(random_range(STREAM_TEST, 25, 100), random_range(STREAM_TEST, 25, 100),
                        random_range(STREAM_TEST, 30, 100), random_range(STREAM_TEST, 0, 60),
                        random_range(STREAM_TEST, 0, 60), random_range(STREAM_TEST, 0, 40));
      ack_mode     = ACK_RANDOM;
      nack_percent = random_range(STREAM_TEST, 0, 15);
      issue_control(0, random_range(STREAM_TEST, 0, 80));
      for (int i = 0; i < 10; i++) begin
        address = random_range(STREAM_TEST, 0, 127);
        for (int e = 0; e < 4; e++) node_plan[4 * address + e] = 16'(random_word(STREAM_TEST));
        issue_rank_words(address, 1);
      end

      // Eight lists of the first round, then four armed on completion counters
      address = random_range(STREAM_TEST, 0, 40);
      for (int a = 0; a < 512; a++) used_address[a] = 1'b0;
      for (int list = 0; list < 12; list++) begin
        length = random_range(STREAM_TEST, 1, 6);
        heads.push_back(address);
        for (int i = 0; i < length; i++) begin
          completion = (list < 8) ? base + 30 + random_range(STREAM_TEST, 0, 3) : base + 40 + random_range(STREAM_TEST, 0, 3);
          list_scratch.push_back(random_descriptor(i == length - 1, completion, STREAM_TEST));
          used_address[address + i] = 1'b1;
        end
        issue_descriptors(address);
        ends.push_back(address + length - 1);
        address += length + random_range(STREAM_TEST, 0, 8);
      end
      settle_commands(label);

      // Trigger counters: most reach their threshold
      for (int c = 0; c < 4; c++) headers_by_counter[c] = 0;
      for (int list = 0; list < 8; list++) begin
        threshold = random_range(STREAM_TEST, 1, 12);
        fires[list] = chance(STREAM_TEST, 85);
        issue_arm(base + list, threshold, heads[list], chance(STREAM_TEST, 50));
        sum = 0;
        while (fires[list] ? sum < threshold : sum + 4 < threshold) begin
          increments.push_back(random_range(STREAM_TEST, 1, 4));
          targets.push_back(base + list);
          sum += increments[increments.size() - 1];
        end
        if (fires[list] && chance(STREAM_TEST, 30)) begin
          increments.push_back(random_range(STREAM_TEST, 1, 4));
          targets.push_back(base + list);
        end
        if (fires[list])
          for (int a = heads[list]; a <= ends[list]; a++)
            headers_by_counter[int'(model_list[a][14:6]) - base - 30] += header_count(model_list[a]);
      end
      for (int c = 0; c < 4; c++)
        issue_arm(base + 30 + c, int'(model_value[base + 30 + c]) + headers_by_counter[c], heads[8 + c],
                  chance(STREAM_TEST, 50));

      // Unused words of the rank table and unused addresses take background writes, and payload entries in use
      // are written again with their own values
      for (int w = 0; w < 128; w++) used_word[w] = 1'b0;
      for (int p = 0; p < 16; p++) used_entry[p] = 1'b0;
      for (int a = PROBE_LIST; a < PROBE_LIST + 5; a++) used_entry[int'(model_list[a][18:15])] = 1'b1;
      for (int list = 0; list < 12; list++)
        for (int a = heads[list]; a <= ends[list]; a++) begin
          used_entry[int'(model_list[a][18:15])] = 1'b1;
          expand(model_list[a], a);
          for (int e = 0; e < expansion.size(); e++)
            used_word[((int'(model_list[a][39:31]) + int'(expansion[e][24:16])) % 512) / 4] = 1'b1;
        end
      for (int i = 0; i < 40; i++) begin
        increments.push_back(random_range(STREAM_TEST, 0, 5));
        targets.push_back(base + 50 + random_range(STREAM_TEST, 0, 19));
      end
      for (int i = increments.size() - 1; i > 0; i--) begin
        swap_index = random_range(STREAM_TEST, 0, i);
        {increments[i], increments[swap_index]} = {increments[swap_index], increments[i]};
        {targets[i], targets[swap_index]} = {targets[swap_index], targets[i]};
      end
      settle_commands(label);
      wait_drained({label, " set-up"});

      // Traffic, with background commands that must not change the outcome
      foreach (increments[i]) issue_event(targets[i], increments[i]);
      for (int i = 0; i < 12; i++) begin
        wait_cycles(random_range(STREAM_TEST, 20, 120));
        action = random_range(STREAM_TEST, 0, 7);
        case (action)
          0: begin
            opcode = random_range(STREAM_TEST, 6, 15);
            if (opcode == OP_PAYLOAD_WRITE) opcode = 0;
            issue_raw(beat_zero(opcode, '0), random_range(STREAM_TEST, 1, 8));
          end
          1: issue_raw(beat_zero(random_range(STREAM_TEST, 0, 15), '0), random_range(STREAM_TEST, 9, 11));
          2: issue_arm(base + 50 + random_range(STREAM_TEST, 0, 19), 'h80_0000 + random_range(STREAM_TEST, 0, 1000),
                       PROBE_LIST, chance(STREAM_TEST, 50));
          3: issue_set(base + 50 + random_range(STREAM_TEST, 0, 19), random_range(STREAM_TEST, 0, 'h3F_FFFF));
          4: begin
            address = random_range(STREAM_TEST, 0, 504);
            start   = 1;
            for (int a = address; a < address + 7; a++) if (used_address[a] || a >= 500) start = 0;
            if (start != 0) begin
              for (int a = 0; a < 7; a++) list_scratch.push_back(random_descriptor(a == 6, 0, STREAM_TEST));
              issue_descriptors(address);
            end
          end
          5: begin
            address = random_range(STREAM_TEST, 0, 127);
            if (!used_word[address]) begin
              for (int e = 0; e < 4; e++) node_plan[4 * address + e] = 16'(random_word(STREAM_TEST));
              issue_rank_words(address, 1);
            end
          end
          6: issue_control(random_range(STREAM_TEST, 1, 255), random_word(STREAM_TEST));
          default: begin
            start = random_range(STREAM_TEST, 0, 15);
            for (int i = 0; i < 14; i++) begin
              entry = (start + i) % 16;
              if (used_entry[entry])
                payload_plan[entry] = {7'(random_word(STREAM_TEST)), model_payload[entry]};
              else
                payload_plan[entry] = payload_word({4'(random_word(STREAM_TEST)), 32'(random_word(STREAM_TEST))},
                                                   random_range(STREAM_TEST, 0, 'h1F_FFFF), 0);
            end
            issue_payload_entries(start, 2 * random_range(STREAM_TEST, 1, 7));
          end
        endcase
      end
      wait_drained(label, 60000);
      note($sformatf("%s: %0d headers, %0d resent, %0d fenced headers checked", label, headers_checked,
                     resends_checked, fences_checked));
    endtask

    task test_stress();
      start_up();
      load_random_tables();
      write_probe_lists();
      junk_bits         = 1'b1;
      random_entry_last = 11;
      for (int epoch = 0; epoch < 6; epoch++) stress_epoch(epoch);
    endtask

    // ==========================================================================
    // Run protocol
    // ==========================================================================

    // Offers on the event and ack ports, one entry a cycle: counter < 0 leaves the cycle idle
    function void add_pattern(bit ack_port, int counter, int amount);
      logic [32:0] entry;
      entry = '0;
      if (counter >= 0) entry = {1'b1, ack_port ? ack_word(counter, amount, STREAM_TEST)
                                                 : event_word(counter, amount, STREAM_TEST)};
      if (ack_port) ack_pattern.push_back(entry);
      else event_pattern.push_back(entry);
    endfunction

    task play_pattern(int parity, string label);
      pattern_parity = parity;
      pattern_go     = 1'b1;
      wait_drained(label);
    endtask

    function int logged_count(int address, int port);
      int count;
      count = 0;
      foreach (logged_header[i])
        if (int'(logged_header[i][44:36]) == address && (port < 0 || logged_port[i] == port)) count++;
      return count;
    endfunction

    // Counterexamples of the message model
    task protocol_fences();
      int last_stride;
      int resent_edge;
      int fenced_edge;
      int held;

      // Fence held in the crossbar
      list_scratch.push_back(stride_descriptor(0, 0, 0, 5, 'h16, 0, 512, 0, 1, 8));
      list_scratch.push_back(explicit_descriptor(1, 1, 1, 5, 'h17, 0, 512, 2, ranks(100, 101)));
      issue_descriptors(16);
      issue_arm(1, 1, 16, 0);
      settle_commands("fence held in the crossbar");
      issue_event(1, 1);
      wait_drained("fence held in the crossbar");

      // Every header of a fenced descriptor waits, with either port held
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 5, 'h32, 0, 512, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      list_scratch.push_back(explicit_descriptor(1, 1, 0, 5, 'h33, 0, 512, 8, ranks(8, 9, 10, 11, 12, 13, 14, 15)));
      issue_descriptors(32);
      for (int swap = 0; swap < 2; swap++) begin
        held           = swap;
        tx_stall[held] = 1'b1;
        issue_set(2, 0);
        issue_arm(2, 1, 32, 0);
        settle_commands("every fenced header waits");
        issue_event(2, 1);
        wait_cycles(200);
        logged_header.delete();
        logged_edge.delete();
        logged_port.delete();
        log_headers    = 1'b1;
        tx_stall[held] = 1'b0;
        wait_drained("every fenced header waits");
        log_headers = 1'b0;
        if (logged_count(32, held) == 0)
          fail($sformatf("every fenced header waits: no header of descriptor 32 left port %0d after its release, so the case was not reached",
                         held));
      end

      // A fence waits for a resend job handed before it
      list_scratch.push_back(explicit_descriptor(1, 0, 0, 3, 'h00, 0, 512, 1, ranks(10)));
      issue_descriptors(0);
      list_scratch.push_back(stride_descriptor(1, 0, 2, 4, 'h16, 0, 512, 0, 1, 256));
      issue_descriptors(16);
      list_scratch.push_back(explicit_descriptor(1, 1, 1, 5, 'h40, 0, 512, 1, ranks(20)));
      issue_descriptors(40);
      issue_control(0, 0);
      for (int c = 0; c < 3; c++) issue_set(c, 0);
      issue_arm(0, 1, 0, 0);
      issue_arm(1, 1, 16, 0);
      issue_arm(2, 1, 40, 0);
      settle_commands("fence after a resend job");
      issue_event(0, 1);
      wait_drained("fence after a resend job");
      tx_stall = '{1'b1, 1'b1};
      issue_event(1, 1);
      wait_cycles(600);
      if (!tx0_valid || !tx1_valid) fail("fence after a resend job: a port has nothing to send after 600 stalled cycles");
      resend_handoff_margin = 50;
      issue_nack(0, 10, 0);
      wait_cycles(50);
      resend_handoff_margin = -1;
      issue_event(2, 1);
      wait_cycles(50);
      logged_header.delete();
      logged_edge.delete();
      logged_port.delete();
      log_headers = 1'b1;
      tx_stall    = '{1'b0, 1'b0};
      wait_drained("fence after a resend job");
      log_headers = 1'b0;
      last_stride = -1;
      resent_edge = -1;
      fenced_edge = -1;
      foreach (logged_header[i]) begin
        if (logged_header[i][61]) resent_edge = logged_edge[i];
        else if (int'(logged_header[i][44:36]) == 16) last_stride = logged_edge[i];
        else if (int'(logged_header[i][44:36]) == 40) fenced_edge = logged_edge[i];
      end
      if (logged_header.size() != 258)
        fail($sformatf("fence after a resend job: %0d headers after the release, expected 258", logged_header.size()));
      if (resent_edge < 0 || fenced_edge < 0 || resent_edge > fenced_edge || last_stride > fenced_edge)
        fail($sformatf("fence after a resend job: resent header at edge %0d, last stride header at %0d, fenced header at %0d",
                       resent_edge, last_stride, fenced_edge));
    endtask

    // Counterexamples of the counter bank model
    task protocol_counters();
      list_scratch.push_back(explicit_descriptor(1, 0, 0, 7, 'h48, 0, 512, 1, ranks(48)));
      issue_descriptors(48);
      list_scratch.push_back(explicit_descriptor(1, 0, 1, 7, 'h52, 0, 512, 1, ranks(52)));
      issue_descriptors(52);

      // Forward from the sum register clears armed: three events, then three events with three acks
      for (int with_acks = 0; with_acks < 2; with_acks++) begin
        issue_set(6, 0);
        issue_arm(6, 2, 48, 1);
        settle_commands("forward from the sum register");
        for (int i = 0; i < 3; i++) begin
          add_pattern(0, 6, 1);
          if (with_acks == 1) add_pattern(1, 6, 1);
        end
        play_pattern(-1, "forward from the sum register");
      end

      // Forward from the write-back register: one to three idle cycles, or another counter of the bank between
      for (int gap = 1; gap <= 4; gap++) begin
        issue_set(9, 0);
        issue_set(13, 0);
        issue_arm(9, 2, 52, 0);
        settle_commands("forward from the write-back register");
        add_pattern(0, 9, 1);
        if (gap == 4) add_pattern(0, 13, 1);
        else for (int i = 0; i < gap; i++) add_pattern(0, -1, 0);
        add_pattern(0, 9, 1);
        play_pattern(-1, "forward from the write-back register");
      end

      // Dirty write-back held across a read: one to three events, two idle cycles, counter 14 of the same bank
      for (int count = 1; count <= 3; count++) begin
        issue_set(10, 0);
        issue_set(14, 0);
        settle_commands("write-back held dirty");
        for (int i = 0; i < count; i++) add_pattern(0, 10, 1);
        add_pattern(0, -1, 0);
        add_pattern(0, -1, 0);
        add_pattern(0, 14, 1);
        play_pattern(-1, "write-back held dirty");
        wait_cycles(20);
        issue_arm(10, count, 52, 0);
        wait_drained("write-back held dirty");
      end

      // Read only behind an empty address stage: counter 11, one idle cycle, three events on counter 15
      for (int count = 1; count <= 2; count++) begin
        issue_set(11, 0);
        issue_set(15, 0);
        settle_commands("read behind an empty address stage");
        for (int i = 0; i < count; i++) add_pattern(0, 11, 1);
        add_pattern(0, -1, 0);
        for (int i = 0; i < 3; i++) add_pattern(0, 15, 1);
        play_pattern(-1, "read behind an empty address stage");
        wait_cycles(20);
        issue_arm(11, count, 52, 0);
        issue_arm(15, 3, 52, 0);
        wait_drained("read behind an empty address stage");
      end
    endtask

    // Counterexamples and cases of the message model on reserved resends
    function logic [127:0] as_reserved(logic [127:0] descriptor);
      descriptor[1:0] = 2'(KIND_RESERVED);
      return descriptor;
    endfunction

    task write_one(int address, logic [127:0] descriptor);
      list_scratch.push_back(descriptor);
      issue_descriptors(address);
    endtask

    // Rewrites that settle while nacks wait are read at the resend
    task rewrite_one(int address, logic [127:0] descriptor, string label);
      write_one(address, descriptor);
      settle_commands(label);
      reread_waiting_nacks(label);
    endtask

    task fire_once(int counter, int head, string label);
      issue_set(counter, 0);
      issue_arm(counter, 1, head, 0);
      settle_commands(label);
      issue_event(counter, 1);
      wait_drained(label);
    endtask

    // Sixteen DISCARD events with host_event_tready low, more than the event path holds
    task fill_event_path();
      host_event_stall = 1'b1;
      for (int i = 0; i < 16; i++) issue_raw(128'h0, 1);
    endtask

    task expect_no_header(int held, string label);
      if (headers_taken != held)
        fail($sformatf("%s: %0d headers left while the NACK_RESERVED waited", label, headers_taken - held));
    endtask

    task protocol_reserved();
      logic [127:0] list_64;
      logic [127:0] list_80;
      logic [127:0] list_130;
      logic [127:0] list_150;
      logic [127:0] list_151;
      int           held;
      int           first;
      logic [63:0]  posted [$];
      string        label;
      list_64  = explicit_descriptor(1, 0, 0, 17, 'h640, 0, 512, 2, ranks(30, 31));
      list_80  = explicit_descriptor(1, 0, 0, 19, 'h800, 0, 512, 1, ranks(50));
      list_130 = explicit_descriptor(1, 0, 0, 39, 'h820, 0, 512, 1, ranks(80));
      list_150 = explicit_descriptor(0, 0, 0, 43, 'h960, 0, 512, 1, ranks(100));
      list_151 = explicit_descriptor(1, 0, 1, 43, 'h970, 0, 512, 1, ranks(101));

      // C1a, RESERVED_RESEND_HELD: a rewrite to reserved while the nack waits gives no header, and cuts the round
      label = "C1a: nack of a sent header, rewritten reserved";
      issue_control(0, 1000);
      write_one(64, list_64);
      write_one(72, explicit_descriptor(1, 0, 0, 18, 'h720, 0, 512, 1, ranks(40)));
      issue_set(17, 0);
      issue_arm(17, 2, 72, 0);
      fire_once(16, 64, label);
      issue_ack(17, 1);
      issue_nack(64, 30, 0);
      wait_cycles(100);
      rewrite_one(64, as_reserved(list_64), label);
      wait_drained(label, 3000);

      // C8: the cut round stays cut through a new ARM, and a SET recovers it
      label = "C8: round cut by a NACK_RESERVED";
      issue_arm(17, 2, 72, 0);
      settle_commands(label);
      wait_cycles(500);
      wait_drained(label);
      issue_set(17, 2);
      wait_drained(label);

      // C1b, the model's own trace: the nacked header is still queued
      label = "C1b: nack of a queued header, rewritten reserved";
      write_one(64, list_64);
      settle_commands(label);
      tx_stall = '{1'b1, 1'b1};
      issue_set(16, 0);
      issue_arm(16, 1, 64, 0);
      settle_commands(label);
      issue_event(16, 1);
      wait_cycles(200);
      issue_nack(64, 30, 0);
      wait_cycles(100);
      rewrite_one(64, as_reserved(list_64), label);
      wait_cycles(1500);
      tx_stall = '{1'b0, 1'b0};
      wait_drained(label);

      // C2, NACK_EVENT_WAITS: the NACK_RESERVED meets sixteen LIST_DONE events in a full event path
      label = "C2: NACK_RESERVED behind a full event path";
      issue_control(0, 3000);
      write_one(80, list_80);
      for (int i = 0; i < 16; i++) list_scratch.push_back(reserved_descriptor(1, 0, 'h900 + i));
      issue_descriptors(96);
      for (int c = 20; c < 36; c++) begin
        issue_set(c, 0);
        issue_arm(c, 1, 96 + c - 20, 0);
      end
      fire_once(18, 80, label);
      host_event_stall = 1'b1;
      for (int c = 20; c < 36; c++) issue_event(c, 1);
      issue_nack(80, 50, 0);
      wait_cycles(100);
      rewrite_one(80, as_reserved(list_80), label);
      held = headers_taken;
      wait_cycles(4000);
      expect_no_header(held, label);
      host_event_stall = 1'b0;
      wait_drained(label);

      // C3: rewritten reserved and back, then reserved again, while the nack waits
      for (int rewrites = 2; rewrites <= 3; rewrites++) begin
        label = $sformatf("C3: %0d rewrites while the nack waits", rewrites);
        issue_control(0, 2000);
        write_one(64, list_64);
        fire_once(16, 64, label);
        issue_ack(17, 1);
        issue_nack(64, 30, 0);
        wait_cycles(100);
        rewrite_one(64, as_reserved(list_64), label);
        wait_cycles(500);
        rewrite_one(64, list_64, label);
        if (rewrites == 3) begin
          wait_cycles(500);
          rewrite_one(64, as_reserved(list_64), label);
        end
        wait_drained(label, 3000);
      end

      // C4: the rewrite swept across the resend read, with a resend delay of 200
      rewrite_at_the_read(1'b1, 200);

      // C5: a fenced descriptor read behind a held reserved resend
      label = "C5: fenced descriptor behind a held reserved resend";
      issue_control(0, 3000);
      write_one(130, list_130);
      fire_once(38, 130, label);
      list_scratch.push_back(explicit_descriptor(0, 0, 0, 41, 'h8C0, 0, 512, 8, ranks(0, 1, 2, 3, 4, 5, 6, 7)));
      list_scratch.push_back(explicit_descriptor(1, 1, 1, 41, 'h8D0, 0, 512, 1, ranks(90)));
      issue_descriptors(140);
      issue_set(40, 0);
      issue_arm(40, 1, 140, 0);
      settle_commands(label);
      issue_nack(130, 80, 0);
      wait_cycles(100);
      rewrite_one(130, as_reserved(list_130), label);
      fill_event_path();
      wait_cycles(3300);
      held = headers_taken;
      issue_event(40, 1);
      wait_cycles(500);
      expect_no_header(held, label);
      host_event_stall = 1'b0;
      wait_drained(label);

      // C6: a held reserved resend ahead of an ordinary one, then both reserved, then the second alone
      for (int trial = 0; trial < 3; trial++) begin
        label = $sformatf("C6: two nacks, trial %0d", trial);
        issue_control(0, 2000);
        write_one(150, list_150);
        write_one(151, list_151);
        fire_once(42, 150, label);
        first = event_log.size();
        issue_nack(150, 100, 0);
        wait_cycles(10);
        issue_nack(151, 101, 0);
        wait_cycles(100);
        write_one(150, (trial == 2) ? list_150 : as_reserved(list_150));
        rewrite_one(151, (trial == 0) ? list_151 : as_reserved(list_151), label);
        fill_event_path();
        held = headers_taken;
        wait_cycles(3000);
        if (trial == 2 && headers_taken != held + 1)
          fail($sformatf("%s: %0d headers before the release, expected the resent header of rank 100", label,
                         headers_taken - held));
        if (trial < 2) expect_no_header(held, label);
        host_event_stall = 1'b0;
        wait_drained(label);
        posted.delete();
        for (int i = first; i < event_log.size(); i++)
          if (event_log[i][3:0] == 4'(EVENT_NACK_RESERVED)) posted.push_back(event_log[i]);
        if (trial == 1 && (posted.size() != 2 || posted[0] != nack_reserved_event(150, 100)
                           || posted[1] != nack_reserved_event(151, 101)))
          fail({label, ": the two NACK_RESERVED events left out of the order of their reads"});
      end

      // C7: two nacks of one descriptor, rewritten between their reads, and rewritten before and back
      for (int trial = 0; trial < 2; trial++) begin
        label = $sformatf("C7: two nacks of one descriptor, trial %0d", trial);
        issue_control(0, 1000);
        write_one(64, list_64);
        fire_once(16, 64, label);
        issue_nack(64, 30, 0);
        if (trial == 1) begin
          wait_cycles(100);
          rewrite_one(64, as_reserved(list_64), label);
          wait_cycles(400 - COMMAND_SETTLE);
        end else begin
          wait_cycles(500);
        end
        issue_nack(64, 31, 0);
        wait_cycles(trial == 0 ? 750 : 600);
        rewrite_one(64, trial == 0 ? as_reserved(list_64) : list_64, label);
        wait_drained(label, 3000);
      end

      // C9: NACK_RESERVED due as a list that posts LIST_DONE fires, offsets -6 to +6
      issue_control(0, 100);
      write_one(64, as_reserved(list_64));
      write_one(160, explicit_descriptor(1, 0, 0, 45, 'hA00, 0, 512, 1, ranks(110)));
      settle_commands("C9");
      for (int offset = -6; offset <= 6; offset++) begin
        label = $sformatf("C9: LIST_DONE %0d cycles from the NACK_RESERVED's due time", offset);
        issue_set(44, 0);
        issue_arm(44, 1, 160, 0);
        settle_commands(label);
        for (int i = 0; i <= 110; i++) begin
          add_pattern(0, (i == 100 + offset) ? 44 : -1, 1);
          ack_pattern.push_back((i == 0) ? {1'b1, nack_word(64, 30, 0, STREAM_TEST)} : 33'b0);
        end
        play_pattern(-1, label);
      end
      issue_control(0, 0);
      settle_commands("protocol cases of reserved resends");
    endtask

    task test_protocol();
      start_up();
      for (int e = 0; e < 512; e++) node_plan[e] = 16'(e);
      issue_rank_words(0, 128);
      plan_random_payload();
      issue_payload_entries(0, 16);
      settle_commands("rank and payload tables");
      set_back_pressure(100, 100, 100, 0, 0, 0);
      ack_mode = ACK_NONE;
      protocol_fences();
      protocol_counters();
      protocol_reserved();

      // A sum past 2^24 - 1 saturates instead of wrapping below the threshold
      issue_set(16, 'hFF_FFF0);
      issue_arm(16, 'hFF_FFFE, 52, 0);
      settle_commands("saturation");
      issue_event(16, 'hFFFF);
      wait_drained("saturation");
    endtask

    task finish_run();
      wait_quiet(200, 20000, "end of run");
      if (outstanding() > 0) fail({"end of run: still expected:", describe_outstanding()});
      $display("SUMMARY [%s] %0d headers, %0d host events, %0d resent headers and %0d fenced headers checked in %0d cycles",
               test_name, headers_checked, host_events_checked, resends_checked, fences_checked, core_cycle);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL [%s] %0d failures", test_name, error_count);
      $finish;
    endtask

  endclass

  bench_sequences sequences;

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 200000.0;
    #(limit_ns);
    $display("BENCH FAIL [%s] watchdog: the run did not end within %0.0f ns", test_name, limit_ns);
    $finish;
  end

  // A run may name several tests, separated by commas, which then run one after another
  initial begin
    int    seed;
    string tests [$];
    int    first;
    sequences = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 4;
    seed_random(seed);
    $display("TEST %s, seed %0d", test_name, seed);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (tests[t]) begin
      case (tests[t])
        "workload":      sequences.test_workload();
        "expansion":     sequences.test_expansion();
        "rounds":        sequences.test_rounds();
        "fences":        sequences.test_fences();
        "fence_rate":    sequences.test_fence_rate();
        "resend":        sequences.test_resend();
        "nack_reserved": sequences.test_nack_reserved();
        "commands":      sequences.test_commands();
        "counters":      sequences.test_counters();
        "counter_rate":  sequences.test_counter_rate();
        "core_reset":    sequences.test_core_reset();
        "host_reset":    sequences.test_host_reset();
        "stress":        sequences.test_stress();
        "protocol":      sequences.test_protocol();
        default:         fail($sformatf("no test named %s", tests[t]));
      endcase
    end
    sequences.finish_run();
  end

endmodule
