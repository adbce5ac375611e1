// =============================================================================
// glu_part_tb.sv : self-checking testbench of the partition
// =============================================================================

module glu_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import glu_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Loops carry unroll_disable because Verilator inlines every task and
  // function at each call, and unrolled copies made the bench take minutes to
  // compile.

  // Reset lengths. The top's minimum comes from the Gather Load Unit
  // Specification, section 6.3. The partition registers rst_n at its port,
  // so two cycles reset it and its outputs fall on the second edge.
  localparam int RESET_MIN_CYCLES  = 64;
  localparam int RESET_INIT_CYCLES = 80;
  localparam int SHIFT_CYCLES      = 600;
  localparam int RESET_SHORT       = 2;
  localparam int RESET_ACT_EDGES   = 2;

  // Figure limits from the Gather Load Unit Interface, section 4.7
  localparam int HIT_LATENCY_MAX   = 10;
  localparam int CONTIGUOUS_MAX    = 2;
  localparam int SCATTERED_MAX     = 16;

  // Watchdogs
  localparam int WARP_AGE_MAX      = 8000;
  localparam int STALL_MAX         = 4000;
  localparam int ERROR_MAX         = 20;

  // Waiting places of the miss queue, from the Gather Load Unit
  // Specification, section 2.1
  localparam int WAIT_PLACES = 16;

  localparam int CFG_CONTROL = 0;
  localparam int CFG_STATUS  = 1;
  localparam int CFG_HITS    = 2;
  localparam int CFG_DROPS   = 3;

  localparam int STATUS_BIST_BUSY = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_INV_BUSY  = 2;
  localparam int STATUS_INV_DONE  = 3;
  localparam int STATUS_IDLE      = 4;
  localparam int FAIL_BITS        = 2 + BANKS + 4;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  logic                   cfg_sel;
  logic                   cfg_we;
  logic [CFG_ADDR_W-1:0]  cfg_addr;
  logic [CFG_WDATA_W-1:0] cfg_wdata;
  logic [CFG_RDATA_W-1:0] cfg_rdata;

  logic                   req_valid;
  logic                   req_ready;
  logic [LANES*ADDR_W-1:0] req_addr;
  logic [LANES-1:0]       req_mask;
  logic [SLOT_W-1:0]      req_slot;

  logic                   rsp_valid;
  logic                   rsp_ready;
  logic [RSP_W-1:0]       rsp_data;
  logic [SLOT_W-1:0]      rsp_slot;
  logic                   rsp_half;
  logic [HALF_LANES-1:0]  rsp_mask;

  logic                   miss_valid;
  logic                   miss_ready;
  logic [LINE_W-1:0]      miss_addr;

  logic                   fill_valid;
  logic                   fill_beat;
  logic [LINE_W-1:0]      fill_addr;
  logic [FILL_W-1:0]      fill_data;

  // GLU_SCAN_EN_LEAK lets scan_en follow the last scan_in bit. It is a bad
  // design for the scan noise run to fail on, and no sign-off run sets it.
`ifdef GLU_SCAN_EN_LEAK
  wire scan_en_pin = scan_en | scan_in[PART_CHAINS-1];
`else
  wire scan_en_pin = scan_en;
`endif

  glu_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en_pin),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_sel    (cfg_sel),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_mask   (req_mask),
    .req_slot   (req_slot),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_slot   (rsp_slot),
    .rsp_half   (rsp_half),
    .rsp_mask   (rsp_mask),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_beat  (fill_beat),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data)
  );

  // ===========================================================================
  // Clock and cycle count
  // ===========================================================================

  // Pins are driven from 15% (test sequence) and 30% (drivers) of the period
  // after the rising edge, and the monitor samples at the falling edge.
  real         period_ns;
  int unsigned cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle = cycle + 1;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [63:0] test_rng;
  logic [63:0] drive_rng;

  function automatic logic [63:0] xorshift(logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int unsigned rand_test();
    test_rng = xorshift(test_rng);
    return test_rng[47:16];
  endfunction

  function automatic int unsigned below(int unsigned n);
    return (n == 0) ? 0 : rand_test() % n;
  endfunction

  function automatic int unsigned rand_drive();
    drive_rng = xorshift(drive_rng);
    return drive_rng[47:16];
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) value[32*k +: 32] = rand_drive();
    return value;
  endfunction

  // ===========================================================================
  // Packet memory contents
  // ===========================================================================

  // Every 64-bit word is a hash of line, word and generation, the same
  // function as mem_word in the reference model.
  function automatic logic [63:0] mem_word(logic [LINE_W-1:0] line, int unsigned word, int unsigned gen);
    logic [63:0] z;
    z = {3'd0, line, 35'd0} ^ {29'd0, word[2:0], gen};
    z = z + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z;
  endfunction

  // A line in rewritten holds its own generation in the packet memory, and
  // a line in expect_gen is expected to return that one from the cache.
  int unsigned mem_gen;
  int unsigned rewritten  [logic [LINE_W-1:0]];
  int unsigned expect_gen [logic [LINE_W-1:0]];

  function automatic int unsigned memory_gen(logic [LINE_W-1:0] line);
    return rewritten.exists(line) ? rewritten[line] : mem_gen;
  endfunction

  function automatic int unsigned line_gen(logic [LINE_W-1:0] line);
    return expect_gen.exists(line) ? expect_gen[line] : memory_gen(line);
  endfunction

  function automatic logic [31:0] lane_data(logic [31:0] address);
    logic [63:0] word;
    word = mem_word(address[31:6], int'(address[5:3]), line_gen(address[31:6]));
    return address[2] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [FILL_W-1:0] beat_data(logic [LINE_W-1:0] line, logic beat, int unsigned gen);
    logic [FILL_W-1:0] data;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) data[64*k +: 64] = mem_word(line, 4*int'(beat) + k, gen);
    return data;
  endfunction

  // ===========================================================================
  // Warps
  // ===========================================================================

  typedef struct packed {
    logic [LANES*ADDR_W-1:0] addr;
    logic [LANES-1:0]        mask;
    logic [SLOT_W-1:0]       slot;
    logic                    any_slot;
    int unsigned             id;
  } warp_t;

  function automatic logic [1:0] halves_of(logic [LANES-1:0] mask);
    logic [1:0] halves;
    halves[0] = |mask[7:0];
    halves[1] = |mask[15:8];
    if (mask == '0) halves = 2'b01;
    return halves;
  endfunction

  function automatic logic [31:0] lane_address(logic [LINE_W-1:0] line, int unsigned word, int unsigned half);
    return {line, word[2:0], half[0], 2'b00};
  endfunction

  function automatic logic [LINE_W-1:0] line_at(int unsigned tag, int unsigned set);
    return {tag[TAG_W-1:0], set[SET_W-1:0]};
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int unsigned errors;
  int unsigned next_id;
  int unsigned last_progress;
  int unsigned max_cycles;

  warp_t       request_queue [$];
  bit          head_presented;

  warp_t       in_flight [SLOTS][$];
  logic [1:0]  halves_due [SLOTS];
  bit          head_started [SLOTS];

  int unsigned accept_edge [int unsigned];
  int unsigned first_edge  [int unsigned];
  int unsigned done_edge   [int unsigned];
  int unsigned warps_done;
  int unsigned beats_taken;
  bit          valid_armed;
  int unsigned valid_edge;

  // Responses and misses held under back-pressure
  bit                 rsp_stalled;
  logic [SLOT_W-1:0]  stall_slot;
  logic               stall_half;
  logic [7:0]         stall_mask;
  logic [RSP_W-1:0]   stall_data;
  bit                 miss_stalled;
  logic [LINE_W-1:0]  stall_line;
  int unsigned        reset_edges;

  // Packet memory
  typedef struct packed {
    logic [LINE_W-1:0] line;
    int unsigned       due0;
    int unsigned       due1;
    logic              sent0;
  } fetch_t;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic              beat;
  } beat_t;

  fetch_t      fetches [$];
  bit          requested [logic [LINE_W-1:0]];
  beat_t       forced_beats [$];
  int unsigned miss_count;
  int unsigned miss_seen [logic [LINE_W-1:0]];
  int unsigned drops_sent;
  int unsigned fill_beats_sent;

  // Knobs set by the tests
  int unsigned rsp_ready_pct;
  int unsigned miss_ready_pct;
  int unsigned req_gap_pct;
  int unsigned fill_latency_min;
  int unsigned fill_latency_span;
  int unsigned fill_gap_span;
  bit          memory_auto;
  bit          no_miss_allowed;
  bit          must_hit [logic [LINE_W-1:0]];
  bit          accept_blocked;
  bit          side_done;
  int unsigned blocked_accepts [$];
  int unsigned running_edge;
  bit          reset_garbage_fills;
  bit          shifting;
  bit          fill_noise;
  int unsigned next_fresh_tag;
  int unsigned next_slot;

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  // The calling process carries on after $finish under Verilator, so it
  // is parked here to keep BENCH PASS from being printed after it.
  task automatic finish_fail();
    $display("BENCH FAIL (%0d errors, cycle %0d)", errors, cycle);
    $finish;
    forever @(posedge clk);
  endtask

  function automatic void step(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_MAX) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= ERROR_MAX) finish_fail();
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_fail();
    end
    if (rst_n && !shifting && outstanding() && cycle - last_progress > STALL_MAX) begin
      fail($sformatf("no transfer for %0d cycles with work outstanding", STALL_MAX));
      show_outstanding();
      finish_fail();
    end
    if (cycle % 64 == 0) check_ages();
  end

  function automatic bit outstanding();
    if (request_queue.size() != 0 || fetches.size() != 0 || forced_beats.size() != 0) return 1;
    /*verilator unroll_disable*/ for (int s = 0; s < SLOTS; s++)
      if (in_flight[s].size() != 0) return 1;
    return 0;
  endfunction

  function automatic void show_outstanding();
    $display("  queued requests %0d, misses unfilled %0d, forced beats %0d", request_queue.size(), fetches.size(), forced_beats.size());
    for (int s = 0; s < SLOTS; s++)
      if (in_flight[s].size() != 0)
        $display("  slot %0d: %0d warps, head %0d accepted at %0d, halves due %b", s, in_flight[s].size(),
                 in_flight[s][0].id, accept_edge[in_flight[s][0].id], halves_due[s]);
    foreach (fetches[k])
      $display("  line %h: beat 0 %s", fetches[k].line, fetches[k].sent0 ? "sent" : "not sent");
  endfunction

  function automatic void check_ages();
    /*verilator unroll_disable*/ for (int s = 0; s < SLOTS; s++)
      if (in_flight[s].size() != 0)
        if (int'(cycle) - int'(accept_edge[in_flight[s][0].id]) > WARP_AGE_MAX)
          fail($sformatf("warp %0d in slot %0d not finished after %0d cycles", in_flight[s][0].id, s, WARP_AGE_MAX));
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  function automatic void clear_traffic();
    /*verilator unroll_disable*/ for (int s = 0; s < SLOTS; s++) begin
      in_flight[s].delete();
      halves_due[s] = 2'b00;
      head_started[s] = 0;
    end
    fetches.delete();
    requested.delete();
    forced_beats.delete();
    rsp_stalled = 0;
    miss_stalled = 0;
  endfunction

  function automatic bit slot_free(int s);
    if (in_flight[s].size() != 0) return 0;
    /*verilator unroll_disable*/ foreach (request_queue[k])
      if (!request_queue[k].any_slot && int'(request_queue[k].slot) == s) return 0;
    return 1;
  endfunction

  function automatic void start_head(int s);
    head_started[s] = 0;
    halves_due[s] = (in_flight[s].size() != 0) ? halves_of(in_flight[s][0].mask) : 2'b00;
  endfunction

  function automatic void accept_request(int unsigned edge_number);
    warp_t w;
    if (request_queue.size() == 0) begin
      fail("request accepted while the bench drove none");
      return;
    end
    w = request_queue.pop_front();
    head_presented = 0;
    if (accept_blocked) blocked_accepts.push_back(edge_number);
    accept_edge[w.id] = edge_number;
    in_flight[w.slot].push_back(w);
    if (in_flight[w.slot].size() == 1) start_head(int'(w.slot));
  endfunction

  function automatic void take_response(int unsigned edge_number);
    warp_t       w;
    int          s;
    int          h;
    int          lane;
    logic [31:0] expected;
    s = int'(rsp_slot);
    h = int'(rsp_half);
    if (in_flight[s].size() == 0) begin
      fail($sformatf("response for slot %0d, which is not in flight", s));
      return;
    end
    w = in_flight[s][0];
    if (!halves_due[s][h] || (h == 1 && halves_due[s][0])) begin
      fail($sformatf("warp %0d slot %0d: half %0d out of order or repeated (due %b)", w.id, s, h, halves_due[s]));
      return;
    end
    if (rsp_mask != w.mask[8*h +: 8])
      fail($sformatf("warp %0d slot %0d half %0d: mask %h, expected %h", w.id, s, h, rsp_mask, w.mask[8*h +: 8]));
    /*verilator unroll_disable*/ for (int i = 0; i < HALF_LANES; i++) begin
      lane = 8*h + i;
      if (w.mask[lane]) begin
        expected = lane_data(w.addr[32*lane +: 32]);
        if (rsp_data[32*i +: 32] !== expected)
          fail($sformatf("warp %0d slot %0d lane %0d address %h: data %h, expected %h", w.id, s, lane, w.addr[32*lane +: 32], rsp_data[32*i +: 32], expected));
      end
    end
    beats_taken++;
    if (!head_started[s]) begin
      head_started[s] = 1;
      first_edge[w.id] = edge_number;
    end
    halves_due[s][h] = 1'b0;
    if (halves_due[s] == 2'b00) begin
      done_edge[w.id] = edge_number;
      warps_done++;
      void'(in_flight[s].pop_front());
      start_head(s);
    end
  endfunction

  function automatic bit line_wanted(logic [LINE_W-1:0] line);
    /*verilator unroll_disable*/ for (int s = 0; s < SLOTS; s++)
      for (int k = 0; k < in_flight[s].size(); k++)
        for (int lane = 0; lane < LANES; lane++)
          if (in_flight[s][k].mask[lane] && in_flight[s][k].addr[32*lane+6 +: LINE_W] == line) return 1;
    return 0;
  endfunction

  function automatic void take_miss(int unsigned edge_number);
    fetch_t f;
    logic [LINE_W-1:0] line;
    line = miss_addr;
    miss_count++;
    miss_seen[line] = miss_seen.exists(line) ? miss_seen[line] + 1 : 1;
    if (no_miss_allowed || must_hit.exists(line))
      fail($sformatf("miss for line %h where every line request must hit", line));
    if (requested.exists(line)) begin
      fail($sformatf("second miss for line %h, which is requested and not yet filled", line));
      return;
    end
    if (!line_wanted(line))
      fail($sformatf("miss for line %h, which no warp in flight reads", line));
    requested[line] = 1;
    if (requested.num() > MQ_ENTRIES)
      fail($sformatf("%0d misses outstanding, more than the %0d miss queue entries", requested.num(), MQ_ENTRIES));
    f.line  = line;
    f.due0  = edge_number + fill_latency_min + below(fill_latency_span + 1);
    f.due1  = f.due0 + 1 + below(fill_gap_span + 1);
    f.sent0 = 0;
    fetches.push_back(f);
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  // Inputs are stable here and outputs have settled since the last rising
  // edge, so a transfer seen here happens at the next rising edge.
  always @(negedge clk) begin
    int unsigned edge_number;
    edge_number = cycle + 1;
    if (shifting) begin
      clear_traffic();
      last_progress = cycle;
    end else if (!rst_n) begin
      if (reset_edges >= RESET_ACT_EDGES) begin
        if (req_ready)  fail("req_ready high during reset");
        if (rsp_valid)  fail("rsp_valid high during reset");
        if (miss_valid) fail("miss_valid high during reset");
      end
      reset_edges++;
      clear_traffic();
      last_progress = cycle;
    end else begin
      reset_edges = 0;

      // Response port
      if (valid_armed && rsp_valid) begin
        valid_armed = 0;
        valid_edge  = edge_number;
      end
      if (rsp_stalled) begin
        if (!rsp_valid)
          fail("rsp_valid fell before the beat was taken");
        else if (rsp_slot != stall_slot || rsp_half != stall_half || rsp_mask != stall_mask)
          fail("response slot, half or mask changed before the beat was taken");
        else
          for (int i = 0; i < HALF_LANES; i++)
            if (stall_mask[i] && rsp_data[32*i +: 32] !== stall_data[32*i +: 32])
              fail($sformatf("response data of lane %0d changed before the beat was taken", i));
      end
      if (rsp_valid && rsp_ready) begin
        take_response(edge_number);
        last_progress = cycle;
      end
      rsp_stalled = rsp_valid && !rsp_ready;
      stall_slot  = rsp_slot;
      stall_half  = rsp_half;
      stall_mask  = rsp_mask;
      stall_data  = rsp_data;

      // Miss port
      if (miss_stalled) begin
        if (!miss_valid)
          fail("miss_valid fell before the miss was taken");
        else if (miss_addr != stall_line)
          fail("miss_addr changed before the miss was taken");
      end
      if (miss_valid && miss_ready) begin
        take_miss(edge_number);
        last_progress = cycle;
      end
      miss_stalled = miss_valid && !miss_ready;
      stall_line   = miss_addr;

      // Request port
      if (req_valid && req_ready) begin
        accept_request(edge_number);
        last_progress = cycle;
      end
    end
  end

  // ===========================================================================
  // Drivers
  // ===========================================================================

  // A warp issued without a slot gets the next free one, round robin, when
  // it reaches the port. A slot is reused only after its last response beat,
  // as a core does.
  function automatic int free_slot();
    int slot;
    slot = -1;
    /*verilator unroll_disable*/ for (int k = 0; k < SLOTS && slot < 0; k++)
      if (slot_free((next_slot + k) % SLOTS)) slot = (next_slot + k) % SLOTS;
    return slot;
  endfunction

  function automatic void drive_request();
    warp_t w;
    int    slot;
    req_valid = 1'b0;
    req_addr  = {junk256(), junk256()};
    req_mask  = LANES'(rand_drive());
    req_slot  = SLOT_W'(rand_drive());
    if (request_queue.size() == 0) return;
    if (!head_presented && rand_drive() % 100 < req_gap_pct) return;
    w = request_queue[0];
    if (w.any_slot) begin
      slot = free_slot();
      if (slot < 0) return;
      next_slot = (slot + 1) % SLOTS;
      w.slot = SLOT_W'(slot);
      w.any_slot = 0;
      request_queue[0] = w;
    end
    head_presented = 1;
    req_valid = 1'b1;
    req_addr  = w.addr;
    req_mask  = w.mask;
    req_slot  = w.slot;
  endfunction

  function automatic void send_beat(logic [LINE_W-1:0] line, logic beat, int unsigned gen);
    fill_valid = 1'b1;
    fill_beat  = beat;
    fill_addr  = line;
    fill_data  = beat_data(line, beat, gen);
    fill_beats_sent++;
    last_progress = cycle;
  endfunction

  // A forced beat counts as solicited only when its line is requested and
  // waits for exactly that beat, otherwise the partition must drop it. After
  // a forced beat 0 the memory holds beat 1 back for the usual latency.
  function automatic void send_forced();
    beat_t  b;
    fetch_t f;
    int     index;
    b = forced_beats.pop_front();
    index = -1;
    /*verilator unroll_disable*/ foreach (fetches[k])
      if (fetches[k].line == b.line) index = k;
    if (index >= 0 && fetches[index].sent0 == b.beat) begin
      send_beat(b.line, b.beat, memory_gen(b.line));
      f = fetches[index];
      if (b.beat) begin
        fetches.delete(index);
        requested.delete(b.line);
      end else begin
        f.sent0 = 1;
        f.due1  = cycle + 1 + fill_latency_min;
        fetches[index] = f;
      end
    end else begin
      send_beat(b.line, b.beat, mem_gen ^ 32'h00DE_AD00);
      drops_sent++;
    end
  endfunction

  function automatic void send_due();
    int     due [$];
    int     pick;
    fetch_t f;
    /*verilator unroll_disable*/ foreach (fetches[k]) begin
      if (!fetches[k].sent0 && cycle + 1 >= fetches[k].due0) due.push_back(k);
      if (fetches[k].sent0 && cycle + 1 >= fetches[k].due1) due.push_back(k);
    end
    if (due.size() == 0) return;
    pick = due[rand_drive() % due.size()];
    f = fetches[pick];
    send_beat(f.line, f.sent0, memory_gen(f.line));
    if (f.sent0) begin
      fetches.delete(pick);
      requested.delete(f.line);
    end else begin
      f.sent0 = 1;
      fetches[pick] = f;
    end
  endfunction

  // Beats for lines that are never requested fill every idle cycle of the
  // fill port, so bank reads wait behind them while lookups go on.
  function automatic void send_noise();
    logic [LINE_W-1:0] line;
    line = LINE_W'(rand_drive()) | (LINE_W'(1) << (LINE_W - 1));
    if (requested.exists(line)) return;
    send_beat(line, rand_drive() % 2 == 1, mem_gen ^ 32'h00DE_AD00);
    drops_sent++;
  endfunction

  function automatic void drive_fill();
    fill_valid = 1'b0;
    fill_beat  = rand_drive() % 2 == 1;
    fill_addr  = LINE_W'(rand_drive());
    fill_data  = junk256();
    if (!rst_n) begin
      if (reset_garbage_fills && rand_drive() % 4 == 0) begin
        fill_valid = 1'b1;
        fill_addr  = LINE_W'(rand_drive()) | (LINE_W'(1) << (LINE_W - 1));
      end
    end else if (forced_beats.size() != 0) begin
      send_forced();
    end else if (memory_auto) begin
      send_due();
    end
    if (rst_n && fill_noise && !fill_valid) send_noise();
  endfunction

  // Each valid/ready pair is driven in its own step, and the outputs of that
  // interface are compared across it, because ready must not depend on the
  // valid or payload of the same cycle, nor valid on ready.
  logic                  ready_before;
  logic [SLOT_W+9:0]     response_before;
  logic [LINE_W:0]       miss_before;

  always @(posedge clk) begin
    #(period_ns * 0.3);
    drive_fill();

    // Random address and data on an idle register bus, so a decode that
    // ignores cfg_sel is caught
    if (!cfg_sel) begin
      cfg_we    = rand_drive() % 2 == 1;
      cfg_addr  = CFG_ADDR_W'(rand_drive());
      cfg_wdata = CFG_WDATA_W'(rand_drive());
    end

    #(period_ns * 0.02);
    ready_before = req_ready;
    drive_request();
    #(period_ns * 0.02);
    if (rst_n && !shifting && req_ready !== ready_before) fail("req_ready changed with req_valid or its payload in the same cycle");

    response_before = {rsp_valid, rsp_slot, rsp_half, rsp_mask};
    rsp_ready = (rand_drive() % 100) < rsp_ready_pct;
    #(period_ns * 0.02);
    if (rst_n && !shifting && {rsp_valid, rsp_slot, rsp_half, rsp_mask} !== response_before)
      fail("response changed with rsp_ready in the same cycle");

    miss_before = {miss_valid, miss_addr};
    miss_ready = (rand_drive() % 100) < miss_ready_pct;
    #(period_ns * 0.02);
    if (rst_n && !shifting && {miss_valid, miss_addr} !== miss_before)
      fail("miss changed with miss_ready in the same cycle");
  end

  // ===========================================================================
  // Scan input noise
  // ===========================================================================

  // With +scan_noise every scan_in bit takes a new random value in every
  // cycle while scan_en is low, from a generator of its own, so the traffic
  // is the same as without it. The flops' scan inputs are then deselected,
  // so no output but scan_out may move when scan_in does, and the run must
  // pass as it does without the noise. test_mode reaches no logic of the
  // partition, so this stands for capture too.
  bit          scan_noise   = 1'b0;
  logic [63:0] noise_rng;
  int unsigned noise_cycles = 0;

  always @(posedge clk) begin
    logic [RSP_W+SLOT_W+HALF_LANES+LINE_W+CFG_RDATA_W+3:0] held;
    #(period_ns * 0.42);
    if (scan_noise && !scan_en && !shifting) begin
      held      = {req_ready, rsp_valid, rsp_data, rsp_slot, rsp_half, rsp_mask, miss_valid, miss_addr, cfg_rdata};
      noise_rng = xorshift(noise_rng);
      scan_in   = noise_rng[PART_CHAINS+7:8];
      noise_cycles++;
      #(period_ns * 0.02);
      if ({req_ready, rsp_valid, rsp_data, rsp_slot, rsp_half, rsp_mask, miss_valid, miss_addr, cfg_rdata} !== held)
        fail("an output other than scan_out changed with scan_in");
    end
  end

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic tick(int unsigned count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns * 0.15);
    end
  endtask

  function automatic bit bench_idle();
    return !outstanding() && !rsp_stalled && !miss_stalled;
  endfunction

  task automatic wait_idle(int unsigned limit = 6000);
    int unsigned start;
    start = cycle;
    while (!bench_idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        finish_fail();
      end
      tick();
    end
  endtask

  task automatic wait_queue(int unsigned depth);
    while (request_queue.size() >= depth) tick();
  endtask

  int unsigned last_id;

  function automatic void issue_in_slot(warp_t w);
    w.id = next_id;
    next_id++;
    last_id = w.id;
    request_queue.push_back(w);
  endfunction

  function automatic void issue(warp_t w);
    w.any_slot = 1;
    issue_in_slot(w);
  endfunction

  task automatic wait_miss(logic [LINE_W-1:0] line, int unsigned limit = 400);
    int unsigned start;
    start = cycle;
    while (!requested.exists(line)) begin
      if (cycle - start > limit) begin
        fail($sformatf("no miss for line %h within %0d cycles", line, limit));
        finish_fail();
      end
      tick();
    end
  endtask

  task automatic force_beat(logic [LINE_W-1:0] line, logic beat);
    beat_t b;
    b.line = line;
    b.beat = beat;
    forced_beats.push_back(b);
  endtask

  // ===========================================================================
  // Register bus
  // ===========================================================================

  task automatic cfg_write(int unsigned address, int unsigned data);
    cfg_sel   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = CFG_ADDR_W'(address);
    cfg_wdata = CFG_WDATA_W'(data);
    tick();
    cfg_sel   = 1'b0;
    last_progress = cycle;
  endtask

  task automatic cfg_read(int unsigned address, output logic [31:0] data);
    cfg_sel   = 1'b1;
    cfg_we    = 1'b0;
    cfg_addr  = CFG_ADDR_W'(address);
    cfg_wdata = CFG_WDATA_W'(rand_test());
    tick();
    cfg_sel   = 1'b0;
    data = cfg_rdata;
    last_progress = cycle;
  endtask

  task automatic read_counts(output int unsigned hits, output int unsigned misses);
    logic [31:0] value;
    cfg_read(CFG_HITS, value);
    hits   = 32'(value[15:0]);
    misses = 32'(value[31:16]);
  endtask

  // A negative count leaves that half of HITS unchecked.
  task automatic check_counts(int unsigned hits_before, int unsigned misses_before,
                              int hits_added, int misses_added, string what);
    int unsigned hits;
    int unsigned misses;
    read_counts(hits, misses);
    if (hits_added >= 0 && ((hits - hits_before) & 'hFFFF) != (hits_added & 'hFFFF))
      fail($sformatf("%s: HITS counted %0d hit line requests, expected %0d", what, (hits - hits_before) & 'hFFFF, hits_added));
    if (misses_added >= 0 && ((misses - misses_before) & 'hFFFF) != (misses_added & 'hFFFF))
      fail($sformatf("%s: HITS counted %0d miss line requests, expected %0d", what, (misses - misses_before) & 'hFFFF, misses_added));
  endtask

  // Requests are held off from the second cycle after a BIST or invalidate
  // start until STATUS shows it done. STATUS is polled, so an acceptance counts as
  // early only when it came at least two cycles before a poll that still
  // showed the operation running.
  task automatic start_control(int unsigned start_bit);
    cfg_write(CFG_CONTROL, 1 << start_bit);
    tick();
    blocked_accepts.delete();
    accept_blocked = 1;
    running_edge = cycle;
  endtask

  task automatic poll_control(int unsigned busy_bit, int unsigned done_bit, output logic [31:0] status);
    cfg_read(CFG_STATUS, status);
    if (!status[done_bit] || status[busy_bit]) running_edge = cycle;
  endtask

  task automatic end_control();
    accept_blocked = 0;
    /*verilator unroll_disable*/ foreach (blocked_accepts[k])
      if (blocked_accepts[k] + 2 <= running_edge)
        fail($sformatf("request accepted at cycle %0d while BIST or invalidate was still running at cycle %0d", blocked_accepts[k], running_edge));
    expect_gen.delete();
  endtask

  task automatic run_control(int unsigned start_bit, int unsigned busy_bit, int unsigned done_bit,
                             int unsigned limit, output logic [31:0] status);
    int unsigned start;
    start_control(start_bit);
    start = cycle;
    status = '0;
    while (!status[done_bit] || status[busy_bit]) begin
      if (cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d not set within %0d cycles of the start", done_bit, limit));
        finish_fail();
      end
      tick(4);
      poll_control(busy_bit, done_bit, status);
    end
    end_control();
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  task automatic apply_reset(int unsigned length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    expect_gen.delete();
  endtask

  // ===========================================================================
  // Warp patterns
  // ===========================================================================

  function automatic warp_t blank_warp();
    warp_t w;
    w.addr = '0;
    w.mask = '1;
    w.slot = '0;
    w.any_slot = 0;
    w.id   = 0;
    return w;
  endfunction

  // One line, lane i reading 32-bit element i
  function automatic warp_t contiguous_warp(logic [LINE_W-1:0] line);
    warp_t w;
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) w.addr[32*lane +: 32] = lane_address(line, lane / 2, lane % 2);
    return w;
  endfunction

  // Lane j reads word j, lane 8+j the upper half of word j, so half 0 needs
  // all eight words.
  function automatic warp_t worst_warp(logic [LINE_W-1:0] line);
    warp_t w;
    w = blank_warp();
    /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) begin
      w.addr[32*j +: 32] = lane_address(line, j, 0);
      w.addr[32*(8 + j) +: 32] = lane_address(line, j, 1);
    end
    return w;
  endfunction

  function automatic warp_t uniform_warp(logic [LINE_W-1:0] line, int unsigned word, int unsigned half);
    warp_t w;
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) w.addr[32*lane +: 32] = lane_address(line, word, half);
    return w;
  endfunction

  function automatic warp_t random_line_warp(logic [LINE_W-1:0] line);
    warp_t w;
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      w.addr[32*lane +: 32] = lane_address(line, below(WORDS), below(2));
      w.addr[32*lane +: 2] = 2'(rand_test());
    end
    return w;
  endfunction

  function automatic warp_t scattered_warp(logic [LINE_W-1:0] lines [LANES]);
    warp_t w;
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) w.addr[32*lane +: 32] = lane_address(lines[lane], below(WORDS), below(2));
    return w;
  endfunction

  function automatic logic [LINE_W-1:0] fresh_line(int unsigned set);
    next_fresh_tag++;
    return line_at(next_fresh_tag, set);
  endfunction

  function automatic logic [LANES-1:0] random_mask();
    int unsigned choice;
    choice = below(100);
    if (choice < 60) return '1;
    if (choice < 63) return '0;
    if (choice < 70) return LANES'(1 << below(LANES));
    if (choice < 75) return {8'h00, 8'(rand_test())};
    if (choice < 80) return {8'(rand_test()), 8'h00};
    return LANES'(rand_test());
  endfunction

  // Hot lines hit after their first use, fresh lines always miss.
  logic [LINE_W-1:0] hot_lines [$];

  function automatic void make_hot_lines(int unsigned count);
    hot_lines.delete();
    /*verilator unroll_disable*/ for (int k = 0; k < int'(count); k++) hot_lines.push_back(line_at('h100 + k / SETS, k % SETS));
  endfunction

  function automatic warp_t mixed_warp(int unsigned fresh_pct, int unsigned line_span);
    warp_t             w;
    logic [LINE_W-1:0] lines [LANES];
    int unsigned       kind;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      if (below(100) < fresh_pct) lines[lane] = fresh_line(below(SETS));
      else lines[lane] = hot_lines[below(hot_lines.size())];
    end
    kind = below(100);
    if (kind < 15) w = contiguous_warp(lines[0]);
    else if (kind < 20) w = worst_warp(lines[0]);
    else if (kind < 25) w = uniform_warp(lines[0], below(WORDS), below(2));
    else begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
        if (line_span != 0) lines[lane] = lines[lane % line_span];
      w = scattered_warp(lines);
    end
    w.mask = random_mask();
    return w;
  endfunction

  task automatic random_traffic(int unsigned warps, int unsigned fresh_pct, int unsigned depth);
    /*verilator unroll_disable*/ for (int k = 0; k < int'(warps); k++) begin
      wait_queue(depth);
      issue(mixed_warp(fresh_pct, below(3) == 0 ? 1 + below(16) : 0));
    end
  endtask

  // Scattered warps over the lower half of the sets, two reused lines a set
  // and some fresh ones
  task automatic lower_set_traffic(int unsigned warps);
    logic [LINE_W-1:0] lines [LANES];
    warp_t             w;
    /*verilator unroll_disable*/ for (int k = 0; k < int'(warps); k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
        lines[lane] = below(100) < 15 ? fresh_line(below(SETS / 2)) : line_at('h680 + below(2), below(SETS / 2));
      w = scattered_warp(lines);
      w.mask = random_mask();
      wait_queue(3);
      issue(w);
    end
  endtask

  task automatic warm_lines(logic [LINE_W-1:0] lines [$]);
    warp_t w;
    /*verilator unroll_disable*/ for (int k = 0; k < lines.size(); k += LANES) begin
      w = blank_warp();
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
        w.addr[32*lane +: 32] = lane_address(lines[(k + lane) < lines.size() ? k + lane : k], lane % WORDS, 0);
      issue(w);
    end
    wait_idle();
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  // Cycles between the acceptances of consecutive warps after the first
  // skipped ones, with rsp_ready held at 1
  function automatic real steady_rate(int unsigned ids [$], int unsigned skip);
    int unsigned first;
    int unsigned last;
    first = accept_edge[ids[skip]];
    last  = accept_edge[ids[ids.size() - 1]];
    return real'(last - first) / real'(ids.size() - 1 - skip);
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // One-line hits without contention, the R4 pattern and uniform addresses
  task automatic test_latency();
    warp_t             patterns [$];
    logic [LINE_W-1:0] line;
    warp_t             w;
    int unsigned       latency;
    int unsigned       worst;
    int unsigned       hits0;
    int unsigned       misses0;
    worst = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) begin
      line = line_at('h200 + k, (3 * k + 1) % SETS);
      case (k % 12)
        0:  w = worst_warp(line);
        1:  w = contiguous_warp(line);
        2:  w = uniform_warp(line, 5, 1);
        3:  w = uniform_warp(line, 0, 0);
        4:  w = random_line_warp(line);
        5:  begin w = worst_warp(line); w.mask = 'hFF00; end
        6:  begin w = contiguous_warp(line); w.mask = 'h0001; end
        7:  begin w = worst_warp(line); w.mask = 'h8001; end
        8:  begin w = random_line_warp(line); w.mask = 'h0F0F; end
        9:  w = worst_warp(line);
        10: begin w = uniform_warp(line, 7, 0); w.mask = 'hAAAA; end
        default: w = random_line_warp(line);
      endcase
      issue(w);
      wait_idle();
      read_counts(hits0, misses0);
      no_miss_allowed = 1;
      repeat (2) begin
        issue(w);
        wait_idle();
        latency = first_edge[last_id] - accept_edge[last_id];
        if (latency > worst) worst = latency;
        if (latency > HIT_LATENCY_MAX)
          fail($sformatf("one-line hit of pattern %0d took %0d cycles to its first beat", k, latency));
      end

      // Latency is counted to the first edge with rsp_valid at 1, so the
      // bound holds with rsp_ready low until then. The beat is held a few
      // cycles before it is taken.
      valid_armed = 1;
      rsp_ready_pct = 0;
      issue(w);
      while (valid_armed) tick();
      tick(3);
      rsp_ready_pct = 100;
      wait_idle();
      latency = valid_edge - accept_edge[last_id];
      if (latency > worst) worst = latency;
      if (latency > HIT_LATENCY_MAX)
        fail($sformatf("one-line hit of pattern %0d with rsp_ready low took %0d cycles to rsp_valid", k, latency));
      no_miss_allowed = 0;
      check_counts(hits0, misses0, 3, 0, "one-line hits");
    end
    if (errors == 0) $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // Contiguous warps that hit, back to back
  task automatic test_contiguous();
    logic [LINE_W-1:0] lines [$];
    int unsigned       ids [$];
    int unsigned       hits0;
    int unsigned       misses0;
    real               rate;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) lines.push_back(line_at('h300 + k, 4 * k + 2));
    /*verilator unroll_disable*/ foreach (lines[k]) issue(contiguous_warp(lines[k]));
    wait_idle();
    read_counts(hits0, misses0);
    no_miss_allowed = 1;
    /*verilator unroll_disable*/ for (int k = 0; k < 64; k++) begin
      wait_queue(4);
      issue(contiguous_warp(lines[k % 8]));
      ids.push_back(last_id);
    end
    wait_idle();
    no_miss_allowed = 0;
    check_counts(hits0, misses0, 64, 0, "contiguous hits");
    rate = steady_rate(ids, 16);
    if (rate > real'(CONTIGUOUS_MAX))
      fail($sformatf("contiguous hits took %0.2f cycles a warp", rate));
    if (errors == 0) $display("FIGURE contiguous_warp_cycles %0.2f", rate);
  endtask

  // Warps scattered over sixteen cached lines
  task automatic test_scattered();
    logic [LINE_W-1:0] lines [$];
    logic [LINE_W-1:0] pick [LANES];
    int unsigned       ids [$];
    int unsigned       hits0;
    int unsigned       misses0;
    int unsigned       rotate;
    real               rate;
    /*verilator unroll_disable*/ for (int k = 0; k < LANES; k++) lines.push_back(line_at('h400 + k, (5 * k + 3) % SETS));
    warm_lines(lines);
    read_counts(hits0, misses0);
    no_miss_allowed = 1;
    /*verilator unroll_disable*/ for (int k = 0; k < 28; k++) begin
      rotate = below(LANES);
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) pick[lane] = lines[(lane + rotate) % LANES];
      wait_queue(4);
      issue(scattered_warp(pick));
      ids.push_back(last_id);
    end
    wait_idle();
    no_miss_allowed = 0;
    check_counts(hits0, misses0, 28 * LANES, 0, "scattered hits");
    rate = steady_rate(ids, 8);
    if (rate > real'(SCATTERED_MAX))
      fail($sformatf("scattered hits took %0.2f cycles a warp", rate));
    if (errors == 0) $display("FIGURE scattered_warp_cycles %0.2f", rate);
  endtask

  // Scan shift activity for the shift-mode power run. Each scan input takes a
  // random bit every cycle, so about half the chain flops toggle. Nothing is
  // checked during the shift, since the RTL has no chains and a netlist's
  // outputs then follow the shifted state. Both ready inputs stay low, and
  // the reset that follows puts the state back before the idle check.
  task automatic test_shift();
    logic [31:0] bits;
    int unsigned rsp_pct;
    int unsigned miss_pct;
    rsp_pct        = rsp_ready_pct;
    miss_pct       = miss_ready_pct;
    rsp_ready_pct  = 0;
    miss_ready_pct = 0;
    shifting       = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    repeat (SHIFT_CYCLES) begin
      bits    = rand_drive();
      scan_in = bits[PART_CHAINS-1:0];
      tick();
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    shifting  = 1'b0;
    apply_reset(RESET_INIT_CYCLES);
    rsp_ready_pct  = rsp_pct;
    miss_ready_pct = miss_pct;
    tick(2);
  endtask

  // Sustained scattered gathers with misses and hits, the power workload
  task automatic test_workload();
    logic [LINE_W-1:0] lines [LANES];
    warp_t             w;
    int unsigned       start;
    make_hot_lines(48);
    rsp_ready_pct     = 95;
    miss_ready_pct    = 90;
    fill_latency_min  = 20;
    fill_latency_span = 60;
    fill_gap_span     = 4;
    start = cycle;
    /*verilator unroll_disable*/ for (int k = 0; k < 220; k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
        lines[lane] = below(100) < 6 ? fresh_line(below(SETS)) : hot_lines[below(hot_lines.size())];
      w = scattered_warp(lines);
      if (below(10) == 0) w.mask = random_mask();
      wait_queue(3);
      issue(w);
    end
    wait_idle();
    if (errors == 0) $display("FIGURE cycles %0d", cycle - start);
  endtask

  // Back-pressure, full request queue, all slots in flight, full return buffer
  task automatic test_backpressure();
    warp_t       w;
    int unsigned start;
    bit          ready_fell;
    make_hot_lines(40);
    warm_lines(hot_lines);

    step("Every slot in flight with responses held");
    rsp_ready_pct = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < SLOTS; k++) issue(mixed_warp(10, 0));
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      w = mixed_warp(0, 0);
      w.slot = SLOT_W'(below(SLOTS));
      issue_in_slot(w);
    end
    start = cycle;
    ready_fell = 0;
    while (cycle - start < 600) begin
      tick();
      if (!req_ready) ready_fell = 1;
    end
    if (!ready_fell) fail("req_ready never fell with every slot in flight and responses held");
    rsp_ready_pct = 100;
    wait_idle();

    step("Random back-pressure on both ports");
    rsp_ready_pct     = 35;
    miss_ready_pct    = 30;
    fill_latency_min  = 1;
    fill_latency_span = 40;
    fill_gap_span     = 10;
    req_gap_pct       = 20;
    random_traffic(120, 12, 4);

    step("Responses held in bursts");
    /*verilator unroll_disable*/ for (int k = 0; k < 6; k++) begin
      rsp_ready_pct = 0;
      random_traffic(12, 8, 3);
      tick(100);
      rsp_ready_pct = 70;
      tick(40);
    end
    rsp_ready_pct = 100;
    wait_idle();
  endtask

  // Cold scattered warps overflowing the miss queue, and sets with more
  // pending lines than ways
  task automatic test_cold();
    logic [LINE_W-1:0] lines [LANES];
    logic [LINE_W-1:0] warm [$];
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] pending [MQ_ENTRIES];
    logic [LINE_W-1:0] target;
    logic [LINE_W-1:0] other;
    int unsigned       distinct;
    int unsigned       merges;
    fill_latency_min  = 60;
    fill_latency_span = 120;
    fill_gap_span     = 20;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = fresh_line((lane + 7 * k) % SETS);
      issue(scattered_warp(lines));
    end
    wait_idle();

    step("Six lines of one set, then sixteen");
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = (lane < 6) ? fresh_line(7) : lines[lane % 6];
    issue(scattered_warp(lines));
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = fresh_line(9);
    issue(scattered_warp(lines));
    wait_idle();

    step("Short fills with a crowded set and a full miss queue");
    fill_latency_min  = 1;
    fill_latency_span = 8;
    fill_gap_span     = 3;
    /*verilator unroll_disable*/ for (int k = 0; k < 6; k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = fresh_line(lane < 10 ? 11 : 12 + k);
      issue(scattered_warp(lines));
    end
    wait_idle();

    step("Same lines again, now cached or refetched");
    miss_ready_pct = 40;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = fresh_line(lane % 3);
      issue(scattered_warp(lines));
      issue(scattered_warp(lines));
    end
    wait_idle();

    step("Many line requests to one pending line among distinct misses");
    miss_ready_pct    = 100;
    fill_latency_min  = 40;
    fill_latency_span = 40;
    line = fresh_line(21);
    /*verilator unroll_disable*/ for (int k = 0; k < 24; k++) begin
      issue(k % 2 == 0 ? worst_warp(line) : contiguous_warp(line));
      if (k % 6 == 5) begin
        /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = fresh_line(lane);
        issue(scattered_warp(lines));
      end
    end
    wait_idle();

    step("Scattered hits while fill beats arrive every cycle");
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) warm[lane] = line_at('h440 + lane, lane + 16);
    warm_lines(warm);
    fill_latency_min  = 1;
    fill_latency_span = 2;
    fill_gap_span     = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = k % 2 == 0 ? warm[(lane + k) % LANES] : fresh_line(lane);
      issue(scattered_warp(lines));
    end
    wait_idle();

    // Fills A0 B0 A1 B1 replay two entries together in waiting place order,
    // so the target's last request waits behind the merges into the other
    // entry with nothing of its own in flight. From an empty miss queue the
    // places follow issue order. A full miss queue takes no merge either, so
    // for the last entry one line is filled first and its place reused.
    // Where entries and places are left, four more misses to the target's
    // set hold its other ways and wait for the target's way, which must stay
    // reserved until the target's last replay.
    step("Replays of two entries interleaved, swept over entry and waiting place");
    fill_latency_min  = 2;
    fill_latency_span = 6;
    fill_gap_span     = 2;
    /*verilator unroll_disable*/ for (int entry = 0; entry < MQ_ENTRIES; entry++) begin
      distinct = entry == 0 ? 2 : entry + 1;
      /*verilator unroll_disable*/ for (int place = distinct + 3; place < WAIT_PLACES; place++) begin
        /*verilator unroll_disable*/ for (int k = 0; k < distinct; k++) pending[k] = fresh_line((5 * k + place) % SETS);
        target = pending[entry];
        other  = pending[entry == 0 ? 1 : 0];
        memory_auto = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < distinct; k++) issue(uniform_warp(pending[k], k % WORDS, 0));
        merges = place - distinct;
        if (distinct == MQ_ENTRIES) begin
          wait_miss(pending[1]);
          force_beat(pending[1], 0);
          force_beat(pending[1], 1);
          merges++;
        end
        /*verilator unroll_disable*/ for (int k = 0; k < merges; k++) issue(contiguous_warp(other));
        issue(worst_warp(target));
        if (distinct + WAYS <= MQ_ENTRIES && place + WAYS < WAIT_PLACES) begin
          /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) issue(uniform_warp(fresh_line(int'(target[SET_W-1:0])), k, 1));
        end
        wait_miss(other);
        wait_miss(target);
        while (request_queue.size() != 0) tick();
        tick(6);
        force_beat(other, 0);
        force_beat(target, 0);
        force_beat(other, 1);
        force_beat(target, 1);
        tick(2 * place + 8);
        memory_auto = 1;
        wait_idle();
      end
    end
  endtask

  // Fill ordering within one set, the tag write hazard and shared rows
  task automatic test_ways();
    logic [LINE_W-1:0] line_a;
    logic [LINE_W-1:0] line_b;
    logic [LINE_W-1:0] line_c;
    logic [LINE_W-1:0] line_d;
    logic [LINE_W-1:0] line_e;
    logic [LINE_W-1:0] lines [LANES];
    logic [LINE_W-1:0] scatter [LANES];
    logic [LINE_W-1:0] others [$];
    warp_t             w;
    int unsigned       old_gen;
    logic [31:0]       status;
    int unsigned       sent;
    int unsigned       start;

    step("Back-to-back fills of two ways of one set (R6)");
    line_a = line_at('h500, 5);
    line_b = line_at('h501, 5);
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) w.addr[32*lane +: 32] = lane_address(lane < 8 ? line_a : line_b, lane % 8, lane / 8);
    memory_auto = 0;
    issue(w);
    wait_miss(line_a);
    wait_miss(line_b);
    force_beat(line_a, 0);
    force_beat(line_a, 1);
    force_beat(line_b, 0);
    force_beat(line_b, 1);
    wait_idle();

    step("Interleaved fills A0 B0 A1 B1 of one set (R2)");
    line_c = line_at('h502, 6);
    line_d = line_at('h503, 6);
    w = blank_warp();
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) w.addr[32*lane +: 32] = lane_address(lane % 2 == 1 ? line_d : line_c, lane % 8, lane / 8);
    issue(w);
    wait_miss(line_c);
    wait_miss(line_d);
    force_beat(line_c, 0);
    force_beat(line_d, 0);
    force_beat(line_c, 1);
    force_beat(line_d, 1);
    wait_idle();
    memory_auto = 1;

    step("All four lines stay cached and hold the old generation");
    old_gen = mem_gen;
    mem_gen = mem_gen + 1;
    /*verilator unroll_disable*/ foreach (lines[k]) lines[k] = '0;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      lines[0] = k == 0 ? line_a : k == 1 ? line_b : k == 2 ? line_c : line_d;
      expect_gen[lines[0]] = old_gen;
      must_hit[lines[0]] = 1;
      issue(contiguous_warp(lines[0]));
      issue(worst_warp(lines[0]));
    end
    wait_idle();

    step("Tag write of a fill to set 5 while a hit to another way of set 5 is looked up, swept over the relative timing");
    /*verilator unroll_disable*/ for (int offset = -3; offset <= 8; offset++) begin
      issue(contiguous_warp(line_b));
      wait_idle();
      line_e = line_at('h510 + offset + 3, 5);
      memory_auto = 0;
      issue(random_line_warp(line_e));
      wait_miss(line_e);
      if (offset < 0) begin
        issue(worst_warp(line_b));
        tick(-offset);
      end
      force_beat(line_e, 0);
      tick();
      force_beat(line_e, 1);
      if (offset >= 0) begin
        tick(offset);
        issue(worst_warp(line_b));
      end
      wait_idle();
      memory_auto = 1;
    end
    must_hit.delete();

    step("Hits waiting for the banks while a fill of the same set arrives (R2)");
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) others.push_back(line_at('h520 + k, 8));
    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) others.push_back(line_at('h530 + k, 13 + k));
    warm_lines(others);
    fill_latency_min  = 1;
    fill_latency_span = 3;
    fill_gap_span     = 1;
    /*verilator unroll_disable*/ for (int round = 0; round < 6; round++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = others[(lane + round) % LANES];
      issue(scattered_warp(lines));
      tick(round);
      issue(random_line_warp(line_at('h540 + round, 8)));
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = others[(lane + 4 * round) % 4];
      issue(scattered_warp(lines));
      wait_idle();
    end

    step("Lanes sharing return buffer rows across cycles (R5)");
    /*verilator unroll_disable*/ for (int round = 0; round < 8; round++) begin
      w = random_line_warp(others[round % 4]);
      /*verilator unroll_disable*/ for (int lane = 1; lane < LANES; lane += 2) w.addr[32*lane +: 32] = lane_address(others[4 + (lane + round) % 12], below(WORDS), below(2));
      issue(w);
      if (round % 2 == 1) wait_idle();
    end
    wait_idle();

    // Fills come from the forced beats here. A second miss for the line
    // would be filled after 200 cycles and is counted.
    step("Lookup of a pending line swept across its tag write");
    fill_latency_min = 200;
    /*verilator unroll_disable*/ for (int offset = -3; offset <= 6; offset++) begin
      line_e = line_at('h550 + offset + 3, 17);
      issue(contiguous_warp(line_e));
      wait_miss(line_e);
      force_beat(line_e, 0);
      if (offset < 0) begin
        tick(3 + offset);
        issue(worst_warp(line_e));
        tick(-offset);
      end else begin
        tick(3);
      end
      force_beat(line_e, 1);
      if (offset >= 0) begin
        tick(offset);
        issue(worst_warp(line_e));
      end
      wait_idle();
      if (miss_seen[line_e] != 1) fail($sformatf("line %h missed %0d times", line_e, miss_seen[line_e]));
    end

    step("Two-cycle hits while a fill of the same set takes a victim");
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) lines[k] = line_at('h560 + k, 19);
    /*verilator unroll_disable*/ for (int gap = 0; gap < 8; gap++) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) issue(contiguous_warp(lines[k]));
      wait_idle();
      fill_latency_min  = 1;
      fill_latency_span = 0;
      fill_gap_span     = 0;
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) issue(worst_warp(lines[(k + gap) % 4]));
      tick(gap);
      issue(contiguous_warp(line_at('h570 + gap, 19)));
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) issue(worst_warp(lines[(k + gap + 1) % 4]));
      wait_idle();
    end

    // The victim is one of the four cached lines, so a hit to each of them
    // is swept over the first cycles after the miss.
    step("Hit to each way of a full set just behind a miss to that set");
    fill_latency_min  = 1;
    fill_latency_span = 0;
    fill_gap_span     = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) lines[k] = line_at('h590 + k, 22);
    /*verilator unroll_disable*/ for (int round = 0; round < 16; round++) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) issue(uniform_warp(lines[k], k, 0));
      wait_idle();
      issue(contiguous_warp(line_at('h5A0 + round, 22)));
      tick(round / 4);
      issue(worst_warp(lines[round % 4]));
      wait_idle();
    end

    // Every set in turn is filled with four lines and one of them is read
    // last. Misses to the other sets follow, then a miss to the set whose
    // beat 0 is written while beat 1 is held. Any pseudo-LRU keeps the most
    // recently used line, and the victim's old line must miss rather than
    // read the new line's words.
    step("Victim choice in every set");
    fill_latency_min  = 3;
    fill_latency_span = 10;
    /*verilator unroll_disable*/ for (int set = 0; set < SETS; set++) begin
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = line_at('h5B0 + 4 * set + lane % 4, set);
      issue(scattered_warp(lines));
      wait_idle();
      line_a = lines[set % 4];
      issue(uniform_warp(line_a, 1, 1));
      wait_idle();
      must_hit[line_a] = 1;
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) scatter[lane] = fresh_line((set + 1 + lane % 31) % SETS);
      issue(scattered_warp(scatter));
      wait_idle();
      memory_auto = 0;
      line_e = line_at('h680 + set, set);
      issue(contiguous_warp(line_e));
      wait_miss(line_e);
      force_beat(line_e, 0);
      tick(3);
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) issue(worst_warp(lines[k]));
      tick(20);
      force_beat(line_e, 1);
      memory_auto = 1;
      wait_idle();
      must_hit.delete();
    end

    step("Back-to-back two-cycle hits with replays");
    fill_latency_min  = 2;
    fill_latency_span = 6;
    /*verilator unroll_disable*/ for (int k = 0; k < 24; k++) begin
      issue(worst_warp(k % 3 == 0 ? line_at('h580 + k, k) : others[4 + k % 12]));
    end
    wait_idle();

    // Beats for lines never requested hold the bank reads, so the hit stays
    // in the hit queue while four misses of its set choose victims. The
    // fourth finds no eligible way and must not take the held hit's way.
    // Every line of an emptied set is held in turn, behind zero to three
    // other line requests to meet each hit queue place.
    step("Hit held before its bank reads while four misses of its set take victims (R2)");
    run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 2000, status);
    /*verilator unroll_disable*/ for (int round = 0; round < 16; round++) begin
      /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) begin
        lines[k] = line_at('h5C0 + WAYS * round + k, 16 + round);
        scatter[k] = line_at('h5E0 + WAYS * round + k, 16 + round);
        issue(contiguous_warp(lines[k]));
        wait_idle();
      end
      /*verilator unroll_disable*/ for (int k = 0; k < round % 4; k++) issue(uniform_warp(others[k], k, 0));
      wait_idle();
      line_a = lines[round / 4];
      memory_auto = 0;
      fill_noise  = 1;
      tick(2);
      must_hit[line_a] = 1;
      issue(contiguous_warp(line_a));
      /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) issue(contiguous_warp(scatter[k]));
      sent  = 0;
      start = cycle;
      while (sent < WAYS - 1) begin
        if (cycle - start > 400) begin
          fail($sformatf("%0d of the four misses sent within 400 cycles", sent));
          finish_fail();
        end
        tick();
        sent = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) sent += requested.exists(scatter[k]);
      end
      tick(20);
      /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++)
        if (requested.exists(scatter[k])) begin
          force_beat(scatter[k], 0);
          force_beat(scatter[k], 1);
        end
      while (forced_beats.size() != 0) tick();
      tick(2);
      fill_noise  = 0;
      memory_auto = 1;
      wait_idle();
      must_hit.delete();
    end

    // Only the full set has no eligible way. The fills are held back, so the
    // miss to the other set must reach the port without them.
    step("Miss to another set sent while every way of one set waits for its fill");
    /*verilator unroll_disable*/ for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) scatter[k] = fresh_line(28 + round);
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) lines[lane] = scatter[lane % WAYS];
      memory_auto = 0;
      issue(scattered_warp(lines));
      /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) wait_miss(scatter[k]);
      line_e = fresh_line(round == 0 ? 29 : 3);
      issue(uniform_warp(line_e, 3, 0));
      wait_miss(line_e);
      memory_auto = 1;
      wait_idle();
    end

    // Hits held in the hit queue leave one eligible way in a full set, and
    // a miss there must be sent while a fill of another set holds the same
    // way number. The held fill is swept over every entry and way, placed by
    // the allocation order of an emptied cache, with lines of other sets
    // taking the lower entries first.
    step("Miss to the last eligible way of its set while another set holds that way");
    /*verilator unroll_disable*/ for (int entry = 0; entry < MQ_ENTRIES; entry++) begin
      /*verilator unroll_disable*/ for (int way = 0; way < WAYS; way++) begin
        run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 2000, status);
        /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++) begin
          lines[k] = fresh_line(10);
          issue(contiguous_warp(lines[k]));
          wait_idle();
        end
        /*verilator unroll_disable*/ for (int k = 0; k < way; k++) begin
          issue(contiguous_warp(fresh_line(11)));
          wait_idle();
        end
        memory_auto = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < entry; k++) begin
          scatter[k] = fresh_line(12 + k);
          issue(uniform_warp(scatter[k], k, 0));
        end
        line_d = fresh_line(11);
        issue(uniform_warp(line_d, 1, 1));
        wait_miss(line_d);
        /*verilator unroll_disable*/ for (int k = 0; k < entry; k++) begin
          wait_miss(scatter[k]);
          force_beat(scatter[k], 0);
          force_beat(scatter[k], 1);
        end
        while (forced_beats.size() != 0) tick();
        tick(20);
        fill_noise = 1;
        tick(2);
        /*verilator unroll_disable*/ for (int k = 0; k < WAYS; k++)
          if (k != way) issue(contiguous_warp(lines[k]));
        line_e = fresh_line(10);
        issue(uniform_warp(line_e, 6, 0));
        wait_miss(line_e);
        fill_noise  = 0;
        memory_auto = 1;
        wait_idle();
      end
    end
  endtask

  // Core reset in mid-traffic, at the minimum length and longer
  task automatic test_reset();
    logic [31:0]       status;
    logic [LINE_W-1:0] stale [$];
    logic [LINE_W-1:0] line;
    int unsigned       misses_before;
    make_hot_lines(40);
    fill_latency_min  = 5;
    fill_latency_span = 60;
    fill_gap_span     = 6;
    reset_garbage_fills = 1;
    /*verilator unroll_disable*/ for (int round = 0; round < 8; round++) begin
      rsp_ready_pct  = round % 2 == 1 ? 50 : 100;
      miss_ready_pct = round % 3 != 0 ? 70 : 100;
      fork
        random_traffic(40, 15, 3);
      join_none
      tick(20 + below(250));
      disable fork;
      stale.delete();
      foreach (fetches[k]) if (stale.size() < 2) stale.push_back(fetches[k].line);

      apply_reset(round == 7 ? 3 * RESET_MIN_CYCLES : round == 6 ? RESET_SHORT : RESET_MIN_CYCLES);

      // A request waits at the port in the first cycle after reset, and
      // beats of fills requested before the reset arrive late
      issue(mixed_warp(10, 0));
      foreach (stale[k]) begin
        force_beat(stale[k], 1);
        force_beat(stale[k], 0);
      end
      tick(1);
      random_traffic(8, 10, 3);
      wait_idle();
      cfg_read(CFG_STATUS, status);
      if (status[STATUS_BIST_BUSY] || status[STATUS_INV_BUSY] || !status[STATUS_IDLE])
        fail($sformatf("STATUS %h after reset and drain, expected idle and nothing busy", status));
    end

    step("Cache empty after reset, register writes during reset ignored");
    rsp_ready_pct  = 100;
    miss_ready_pct = 100;
    line = line_at('h7F0, 30);
    issue(contiguous_warp(line));
    wait_idle();
    rst_n = 1'b0;
    tick(10);
    cfg_write(CFG_CONTROL, 3);
    tick(RESET_MIN_CYCLES - 11);
    rst_n = 1'b1;
    tick(4);
    cfg_read(CFG_STATUS, status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_INV_BUSY])
      fail($sformatf("STATUS %h after a CONTROL write during reset", status));
    misses_before = miss_count;
    issue(worst_warp(line));
    wait_idle();
    if (miss_count - misses_before != 1) fail("a line cached before reset did not miss after it");

    step("Reset during BIST");
    cfg_write(CFG_CONTROL, 1 << 0);
    tick(200);
    apply_reset(RESET_MIN_CYCLES);
    tick(4);
    cfg_read(CFG_STATUS, status);
    if (status[STATUS_BIST_BUSY]) fail("BIST busy after a core reset");
    random_traffic(20, 10, 3);
    wait_idle();
  endtask

  // Registers, invalidate, dropped beats, empty masks and slot reuse
  task automatic test_cfg();
    logic [31:0]       value;
    logic [31:0]       held;
    logic [31:0]       status;
    logic [LINE_W-1:0] lines [$];
    logic [LINE_W-1:0] line;
    int unsigned       hits0;
    int unsigned       misses0;
    int unsigned       drops0;
    int unsigned       old_gen;
    warp_t             w;
    logic [LINE_W-1:0] rewrite [$];
    logic [LINE_W-1:0] counted [LANES];
    int unsigned       expected;
    int unsigned       first;

    step("Quiet bus with random address and data does nothing");
    tick(200);
    cfg_read(CFG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL read %h, expected 0", value));
    cfg_read(CFG_STATUS, status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_INV_BUSY] || !status[STATUS_IDLE])
      fail($sformatf("STATUS %h when idle", status));

    step("Counters and read data held between reads");
    /*verilator unroll_disable*/ for (int k = 0; k < 6; k++) lines.push_back(line_at('h600 + k, 20 + k));
    /*verilator unroll_disable*/ foreach (lines[k]) issue(contiguous_warp(lines[k]));
    wait_idle();
    read_counts(hits0, misses0);
    held = cfg_rdata;
    /*verilator unroll_disable*/ foreach (lines[k]) issue(worst_warp(lines[k]));
    wait_idle();
    if (cfg_rdata != held) fail("cfg_rdata changed without a read");
    check_counts(hits0, misses0, 6, 0, "hits on six cached lines");
    read_counts(hits0, misses0);
    issue(contiguous_warp(line_at('h610, 20)));
    wait_idle();
    check_counts(hits0, misses0, -1, 1, "one cold line");

    step("STATUS idle bit with a fill held back");
    memory_auto = 0;
    line = line_at('h611, 21);
    issue(uniform_warp(line, 2, 0));
    wait_miss(line);
    tick(5);
    cfg_read(CFG_STATUS, status);
    if (status[STATUS_IDLE]) fail("STATUS idle set with a warp waiting for its fill");
    memory_auto = 1;
    wait_idle();
    tick(4);
    cfg_read(CFG_STATUS, status);
    if (!status[STATUS_IDLE]) fail("STATUS idle clear after every warp finished");

    step("Invalidate after the packet memory changes");
    old_gen = mem_gen;
    mem_gen = mem_gen + 7;
    /*verilator unroll_disable*/ foreach (lines[k]) expect_gen[lines[k]] = old_gen;
    /*verilator unroll_disable*/ foreach (lines[k]) issue(random_line_warp(lines[k]));
    wait_idle();
    run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 2000, status);
    read_counts(hits0, misses0);
    /*verilator unroll_disable*/ foreach (lines[k]) issue(random_line_warp(lines[k]));
    wait_idle();
    check_counts(hits0, misses0, -1, lines.size(), "first reads after invalidate");

    step("Invalidate with traffic in flight, the cached lines holding an old generation and the traffic reading fresh lines alone");
    make_hot_lines(32);
    warm_lines(hot_lines);
    old_gen = mem_gen;
    mem_gen = mem_gen + 1;
    /*verilator unroll_disable*/ foreach (hot_lines[k]) expect_gen[hot_lines[k]] = old_gen;
    fill_latency_min  = 30;
    fill_latency_span = 80;
    random_traffic(4, 100, 4);
    tick(15);
    side_done = 0;
    fork
      begin
        random_traffic(3, 100, 4);
        side_done = 1;
      end
    join_none
    run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 4000, status);
    while (!side_done) tick();
    wait_idle();
    read_counts(hits0, misses0);
    /*verilator unroll_disable*/ for (int k = 0; k < 32; k += 4) issue(uniform_warp(hot_lines[k], k % WORDS, 1));
    wait_idle();
    check_counts(hits0, misses0, -1, 8, "reads after invalidate under traffic");

    // The rewritten lines lie in sets that the traffic never reads, so they
    // stay cached with their old words until the invalidate.
    step("Packet memory rewritten under traffic, then invalidate");
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) rewrite.push_back(line_at('h670 + k, SETS / 2 + k));
    /*verilator unroll_disable*/ foreach (rewrite[k]) issue(contiguous_warp(rewrite[k]));
    wait_idle();
    fill_latency_min  = 10;
    fill_latency_span = 40;
    side_done = 0;
    fork
      begin
        lower_set_traffic(40);
        side_done = 1;
      end
    join_none
    tick(80);
    /*verilator unroll_disable*/ foreach (rewrite[k]) rewritten[rewrite[k]] = mem_gen + 3;
    tick(80);
    run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 4000, status);
    while (!side_done) tick();
    wait_idle();
    read_counts(hits0, misses0);
    /*verilator unroll_disable*/ foreach (rewrite[k]) issue(worst_warp(rewrite[k]));
    wait_idle();
    check_counts(hits0, misses0, 0, rewrite.size(), "reads of rewritten lines after invalidate");

    step("Beats for lines not requested are dropped and counted");
    cfg_read(CFG_DROPS, value);
    drops0 = 32'(value[15:0]);
    /*verilator unroll_disable*/ for (int k = 0; k < 5; k++) force_beat(line_at('h620 + k, k), k % 2 == 1);
    memory_auto = 0;
    line = line_at('h630, 3);
    issue(contiguous_warp(line));
    wait_miss(line);
    force_beat(line, 1);
    tick(4);
    force_beat(line, 0);
    force_beat(line, 1);
    wait_idle();
    memory_auto = 1;
    cfg_read(CFG_DROPS, value);
    if (32'(value[15:0]) - drops0 != 6)
      fail($sformatf("DROPS rose by %0d, expected 6", 32'(value[15:0]) - drops0));
    /*verilator unroll_disable*/ for (int k = 0; k < 5; k++) issue(worst_warp(line_at('h620 + k, k)));
    wait_idle();

    // Both counters are read every 4096 counts on the way past 16'hFFFF.
    // The dropped beats stop a few cycles before each read, so the count is
    // exact.
    step("DROPS saturates and the hit count of HITS wraps");
    max_cycles = cycle + 150000;
    cfg_read(CFG_DROPS, value);
    expected = 32'(value[15:0]);
    /*verilator unroll_disable*/ for (int chunk = 0; chunk < 17; chunk++) begin
      first = drops_sent;
      fill_noise = 1;
      while (drops_sent - first < 4096) tick();
      fill_noise = 0;
      tick(4);
      expected = expected + drops_sent - first;
      if (expected > 'hFFFF) expected = 'hFFFF;
      cfg_read(CFG_DROPS, value);
      if (32'(value[15:0]) != expected)
        fail($sformatf("DROPS read %h after %0d dropped beats, expected %h", value[15:0], drops_sent, expected));
    end
    /*verilator unroll_disable*/ for (int k = 0; k < LANES; k++) counted[k] = line_at('h690 + k, k);
    issue(scattered_warp(counted));
    wait_idle();
    no_miss_allowed = 1;
    /*verilator unroll_disable*/ for (int chunk = 0; chunk < 17; chunk++) begin
      read_counts(hits0, misses0);
      /*verilator unroll_disable*/ for (int k = 0; k < 4096 / LANES; k++) begin
        wait_queue(2);
        issue(scattered_warp(counted));
      end
      wait_idle();
      check_counts(hits0, misses0, 4096, 0, "4096 hit line requests");
    end
    no_miss_allowed = 0;

    step("Empty lane masks");
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      w = random_line_warp(line_at('h640 + k, k));
      w.mask = '0;
      issue(w);
    end
    wait_idle();

    step("A slot reused while in flight waits for the slot's last beat");
    fill_latency_min = 80;
    w = random_line_warp(line_at('h650, 9));
    w.slot = 5'd7;
    issue_in_slot(w);
    w = worst_warp(lines[0]);
    w.slot = 5'd7;
    issue_in_slot(w);
    w = uniform_warp(line_at('h651, 9), 1, 1);
    w.slot = 5'd7;
    issue_in_slot(w);
    issue(contiguous_warp(lines[1]));
    wait_idle();
  endtask

  // BIST started under traffic
  task automatic test_bist();
    logic [31:0]       status;
    logic [LINE_W-1:0] lines [$];
    int unsigned       misses_before;
    int unsigned       start;
    bit                busy_seen;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) lines.push_back(line_at('h700 + k, 2 * k));
    /*verilator unroll_disable*/ foreach (lines[k]) issue(contiguous_warp(lines[k]));
    wait_idle();

    make_hot_lines(24);
    fill_latency_min  = 40;
    fill_latency_span = 100;
    random_traffic(12, 30, 4);
    tick(10);
    side_done = 0;
    fork
      begin
        random_traffic(4, 0, 4);
        side_done = 1;
      end
    join_none
    start_control(0);
    start = cycle;
    busy_seen = 0;
    status = '0;
    while (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]) begin
      if (cycle - start > 30000) begin
        fail("BIST did not finish within 30000 cycles");
        finish_fail();
      end
      tick(8);
      poll_control(STATUS_BIST_BUSY, STATUS_BIST_DONE, status);
      if (status[STATUS_INV_BUSY]) fail("invalidate started while BIST was busy");

      // Starts while busy are ignored
      if (status[STATUS_BIST_BUSY] && !busy_seen) begin
        busy_seen = 1;
        cfg_write(CFG_CONTROL, 1 << 0);
        cfg_write(CFG_CONTROL, 1 << 1);
      end
    end
    end_control();
    if (!busy_seen) fail("STATUS never showed BIST busy");
    if (cycle - start < 10 * BANK_ROWS)
      fail($sformatf("BIST done after %0d cycles, shorter than March C- over %0d bank rows", cycle - start, BANK_ROWS));
    if (status[16 +: FAIL_BITS] != 0) fail($sformatf("BIST fail bits %h", status[16 +: FAIL_BITS]));
    if (status[31:16 + FAIL_BITS] != 0) fail($sformatf("STATUS bits above the fail bits set: %h", status));
    $display("BIST ran %0d cycles from the start write to the done poll", cycle - start);
    tick(20);
    cfg_read(CFG_STATUS, status);
    if (status[STATUS_INV_BUSY] || status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %h after BIST, expected done and nothing busy", status));
    while (!side_done) tick();
    wait_idle();

    step("Cache is cold after BIST");
    misses_before = miss_count;
    /*verilator unroll_disable*/ foreach (lines[k]) issue(contiguous_warp(lines[k]));
    wait_idle();
    if (miss_count - misses_before != lines.size())
      fail($sformatf("%0d misses on %0d lines cached before BIST", miss_count - misses_before, lines.size()));
    random_traffic(30, 10, 4);
    wait_idle();

    step("BIST from idle takes the specified run time");
    test_bist_run_time();
  endtask

  // BIST started on an idle partition, with STATUS read in every cycle. The
  // Gather Load Unit Specification, section 5.2, gives the run time after the
  // drain: March C- takes ten operations a row on each of two backgrounds over
  // the bank rows, 5,124 cycles at four banks. An idle partition drains at
  // once, so done must be seen no earlier than that from the start write, and
  // at most BIST_IDLE_SLACK cycles later (the start, the drain's check and the
  // STATUS register).
  localparam int BIST_RUN_CYCLES = 20 * BANK_ROWS + 4;
  localparam int BIST_IDLE_SLACK = 8;

  task automatic test_bist_run_time();
    logic [31:0] status;
    int unsigned start;
    int unsigned took;
    bit          busy_seen;
    wait_idle();
    tick(4);
    start = cycle;
    start_control(0);
    busy_seen = 0;
    status = '0;
    while (!busy_seen || !status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]) begin
      if (cycle - start > BIST_RUN_CYCLES + 1000) begin
        fail($sformatf("BIST from idle not done within %0d cycles", BIST_RUN_CYCLES + 1000));
        finish_fail();
      end
      poll_control(STATUS_BIST_BUSY, STATUS_BIST_DONE, status);
      if (status[STATUS_BIST_BUSY]) busy_seen = 1;
      if (!busy_seen && cycle - start > BIST_IDLE_SLACK) begin
        fail($sformatf("STATUS shows BIST busy in none of the %0d cycles after the start write", BIST_IDLE_SLACK));
        finish_fail();
      end
    end
    end_control();
    took = cycle - start;
    $display("BIST from idle: done seen %0d cycles after the start write (specified run time %0d)", took, BIST_RUN_CYCLES);
    if (took < BIST_RUN_CYCLES || took > BIST_RUN_CYCLES + BIST_IDLE_SLACK)
      fail($sformatf("BIST from idle done %0d cycles after the start write, outside %0d to %0d",
                     took, BIST_RUN_CYCLES, BIST_RUN_CYCLES + BIST_IDLE_SLACK));
    if (status[16 +: FAIL_BITS] != 0) fail($sformatf("BIST from idle: fail bits %h", status[16 +: FAIL_BITS]));
  endtask

  // Random mix of everything
  task automatic test_random();
    logic [31:0] status;
    make_hot_lines(24 + below(64));
    /*verilator unroll_disable*/ for (int round = 0; round < 6; round++) begin
      rsp_ready_pct     = 40 + below(61);
      miss_ready_pct    = 30 + below(71);
      req_gap_pct       = below(40);
      fill_latency_min  = 1 + below(30);
      fill_latency_span = below(100);
      fill_gap_span     = below(12);
      random_traffic(30 + below(20), below(25), 2 + below(3));
      if (below(3) == 0) force_beat(line_at('h1F0000 + below(256), below(SETS)), below(2) == 1);
      if (round == 3) begin
        wait_idle();
        mem_gen = mem_gen + 1;
        run_control(1, STATUS_INV_BUSY, STATUS_INV_DONE, 2000, status);
      end
    end
    wait_idle();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  function automatic void init_state();
    errors          = 0;
    cycle           = 0;
    next_id         = 0;
    last_id         = 0;
    last_progress   = 0;
    max_cycles      = 40000;
    head_presented  = 0;
    warps_done      = 0;
    beats_taken     = 0;
    valid_armed     = 0;
    valid_edge      = 0;
    reset_edges     = 0;
    mem_gen         = 1;
    miss_count      = 0;
    drops_sent      = 0;
    fill_beats_sent = 0;
    rsp_ready_pct   = 100;
    miss_ready_pct  = 100;
    req_gap_pct     = 0;
    fill_latency_min  = 4;
    fill_latency_span = 30;
    fill_gap_span     = 3;
    memory_auto     = 1;
    no_miss_allowed = 0;
    accept_blocked  = 0;
    reset_garbage_fills = 0;
    shifting        = 0;
    fill_noise      = 0;
    next_fresh_tag  = 'h8000;
    next_slot       = 0;
    request_queue.delete();
    rewritten.delete();
    clear_traffic();

    rst_n      = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    req_valid  = 1'b0;
    req_addr   = '0;
    req_mask   = '0;
    req_slot   = '0;
    rsp_ready  = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_beat  = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    cfg_sel    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
  endfunction

  initial begin : main
    string       test;
    int unsigned seed;
    init_state();
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    test_rng = 64'h2545_F491_4F6C_DD1D ^ {32'd0, seed};
    /*verilator unroll_disable*/ for (int k = 0; k < test.len(); k++) test_rng = xorshift(test_rng ^ {56'd0, test[k]});
    drive_rng = xorshift(test_rng ^ 64'h5555_AAAA_0F0F_F0F0);
    noise_rng = xorshift(test_rng ^ 64'h0F0F_5A5A_C3C3_3C3C);
    scan_noise = $test$plusargs("scan_noise");

    apply_reset(RESET_INIT_CYCLES);
    tick(2);

    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "contiguous":   test_contiguous();
      "scattered":    test_scattered();
      "backpressure": test_backpressure();
      "cold":         test_cold();
      "ways":         test_ways();
      "reset":        test_reset();
      "cfg":          test_cfg();
      "bist":         test_bist();
      "random":       test_random();
      "shift":        test_shift();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    tick(10);
    $display("%0d warps, %0d response beats, %0d misses, %0d fill beats of which %0d for lines not pending",
             warps_done, beats_taken, miss_count, fill_beats_sent, drops_sent);
    if (scan_noise && noise_cycles == 0)
      fail("+scan_noise drove scan_in in no cycle");
    if (scan_noise)
      $display("scan_in took random values in %0d cycles", noise_cycles);
    if (errors != 0) finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
