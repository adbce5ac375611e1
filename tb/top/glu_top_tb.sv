// =============================================================================
// glu_top_tb.sv : self-checking testbench of the gather load unit top
// =============================================================================

`timescale 1ns/1ps

module glu_top_tb;
  import glu_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Every loop carries unroll_disable. Unrolled and inlined into the sequencer,
  // the loops made the generated C++ take about ten minutes to compile.

  localparam int          RESET_CYCLES     = 64;
  localparam int          REG_RESET_CYCLES = 4;
  localparam real         REG_CLK_NS       = 10.0;
  localparam int          RESET_SETTLE     = 16;
  localparam int          REG_TIMEOUT      = 200;
  localparam int          WARP_TIMEOUT     = 4000;
  localparam int          IDLE_TIMEOUT     = 12000;
  localparam int          MAX_ERRORS       = 20;
  localparam logic [31:0] ID_VALUE         = 32'h474C_0001;

  // Register map
  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_CONTROL      = 8'h01;
  localparam logic [7:0]  REG_FILL_DROPS   = 8'h02;
  localparam logic [7:0]  REG_TABLE        = 8'h03;
  localparam logic [7:0]  REG_PART_STATUS  = 8'h10;
  localparam logic [7:0]  REG_PART_COUNT   = 8'h18;

  // Partition STATUS bits
  localparam int          ST_BIST_BUSY     = 0;
  localparam int          ST_BIST_DONE     = 1;
  localparam int          ST_INV_BUSY      = 2;
  localparam int          ST_INV_DONE      = 3;

  // Reset schedules
  localparam int          RESET_NONE       = 0;
  localparam int          RESET_REG        = 1;
  localparam int          RESET_CORE       = 2;
  localparam int          RESET_BOTH       = 3;

  // Stray fill beat kinds are 0 (unknown id), 1 (early beat 1) and 2 (repeated
  // beat 0). Kind INJECT_DIRECT + 2 * id + beat sends that beat with that id.
  localparam int          INJECT_DIRECT    = 3;

  string       test_name;
  int          seed;
  int unsigned max_cycles;
  real         period_ns;
  int          errors = 0;
  int          background = 0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk      = 1'b0;
  logic reg_clk  = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the core clock's edges, since the two are asynchronous
  initial begin
    #0.37;
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  // test_clk runs at its own period until a capture test moves it onto clk
  logic test_on_clk = 1'b0;

  initial
    forever begin
      #1.25;
      if (!test_on_clk)
        test_clk = ~test_clk;
    end

  always @(clk)
    if (test_on_clk)
      test_clk = clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  localparam int CHAINS = PARTS * PART_CHAINS + TOP_CHAINS;

  logic                      rst_n     = 1'b1;
  logic                      reg_rst_n = 1'b1;
  logic                      test_mode = 1'b0;
  logic                      scan_en   = 1'b0;
  logic [CHAINS-1:0]         scan_in   = '0;
  logic [CHAINS-1:0]         scan_out;

  // GLU_SCAN_EN_LEAK lets scan_en follow the last scan_in bit. It is a bad
  // design for the scan noise run to fail on, and no sign-off run sets it.
`ifdef GLU_SCAN_EN_LEAK
  wire                       scan_en_pin = scan_en | scan_in[CHAINS-1];
`else
  wire                       scan_en_pin = scan_en;
`endif

  logic                      reg_req   = 1'b0;
  logic                      reg_ack;
  logic                      reg_we    = 1'b0;
  logic [REG_ADDR_W-1:0]     reg_addr  = '0;
  logic [31:0]               reg_wdata = '0;
  logic [31:0]               reg_rdata;

  logic                      mem_req_valid;
  logic                      mem_req_ready  = 1'b0;
  logic [LINE_W-1:0]         mem_req_addr;
  logic [MT_ID_W-1:0]        mem_req_id;
  logic                      mem_fill_valid = 1'b0;
  logic [MT_ID_W-1:0]        mem_fill_id    = '0;
  logic                      mem_fill_beat  = 1'b0;
  logic [FILL_W-1:0]         mem_fill_data  = '0;

  logic [PARTS-1:0]          req_valid = '0;
  logic [PARTS-1:0]          req_ready;
  logic [LANES*ADDR_W-1:0]   req_addr  [PARTS];
  logic [LANES-1:0]          req_mask  [PARTS];
  logic [SLOT_W-1:0]         req_slot  [PARTS];
  logic [PARTS-1:0]          rsp_valid;
  logic [PARTS-1:0]          rsp_ready = '0;
  logic [RSP_W-1:0]          rsp_data  [PARTS];
  logic [SLOT_W-1:0]         rsp_slot  [PARTS];
  logic [PARTS-1:0]          rsp_half;
  logic [HALF_LANES-1:0]     rsp_mask  [PARTS];

  initial begin
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      req_addr[p] = '0;
      req_mask[p] = '0;
      req_slot[p] = '0;
    end
  end

  glu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en_pin),
    .scan_in          (scan_in),
    .scan_out         (scan_out),

    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),

    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_id       (mem_req_id),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .core0_req_valid   (req_valid[0]),
    .core0_req_ready   (req_ready[0]),
    .core0_req_addr    (req_addr[0]),
    .core0_req_mask    (req_mask[0]),
    .core0_req_slot    (req_slot[0]),
    .core0_rsp_valid   (rsp_valid[0]),
    .core0_rsp_ready   (rsp_ready[0]),
    .core0_rsp_data    (rsp_data[0]),
    .core0_rsp_slot    (rsp_slot[0]),
    .core0_rsp_half    (rsp_half[0]),
    .core0_rsp_mask    (rsp_mask[0]),

    .core1_req_valid   (req_valid[1]),
    .core1_req_ready   (req_ready[1]),
    .core1_req_addr    (req_addr[1]),
    .core1_req_mask    (req_mask[1]),
    .core1_req_slot    (req_slot[1]),
    .core1_rsp_valid   (rsp_valid[1]),
    .core1_rsp_ready   (rsp_ready[1]),
    .core1_rsp_data    (rsp_data[1]),
    .core1_rsp_slot    (rsp_slot[1]),
    .core1_rsp_half    (rsp_half[1]),
    .core1_rsp_mask    (rsp_mask[1]),

    .core2_req_valid   (req_valid[2]),
    .core2_req_ready   (req_ready[2]),
    .core2_req_addr    (req_addr[2]),
    .core2_req_mask    (req_mask[2]),
    .core2_req_slot    (req_slot[2]),
    .core2_rsp_valid   (rsp_valid[2]),
    .core2_rsp_ready   (rsp_ready[2]),
    .core2_rsp_data    (rsp_data[2]),
    .core2_rsp_slot    (rsp_slot[2]),
    .core2_rsp_half    (rsp_half[2]),
    .core2_rsp_mask    (rsp_mask[2]),

    .core3_req_valid   (req_valid[3]),
    .core3_req_ready   (req_ready[3]),
    .core3_req_addr    (req_addr[3]),
    .core3_req_mask    (req_mask[3]),
    .core3_req_slot    (req_slot[3]),
    .core3_rsp_valid   (rsp_valid[3]),
    .core3_rsp_ready   (rsp_ready[3]),
    .core3_rsp_data    (rsp_data[3]),
    .core3_rsp_slot    (rsp_slot[3]),
    .core3_rsp_half    (rsp_half[3]),
    .core3_rsp_mask    (rsp_mask[3]),

    .core4_req_valid   (req_valid[4]),
    .core4_req_ready   (req_ready[4]),
    .core4_req_addr    (req_addr[4]),
    .core4_req_mask    (req_mask[4]),
    .core4_req_slot    (req_slot[4]),
    .core4_rsp_valid   (rsp_valid[4]),
    .core4_rsp_ready   (rsp_ready[4]),
    .core4_rsp_data    (rsp_data[4]),
    .core4_rsp_slot    (rsp_slot[4]),
    .core4_rsp_half    (rsp_half[4]),
    .core4_rsp_mask    (rsp_mask[4]),

    .core5_req_valid   (req_valid[5]),
    .core5_req_ready   (req_ready[5]),
    .core5_req_addr    (req_addr[5]),
    .core5_req_mask    (req_mask[5]),
    .core5_req_slot    (req_slot[5]),
    .core5_rsp_valid   (rsp_valid[5]),
    .core5_rsp_ready   (rsp_ready[5]),
    .core5_rsp_data    (rsp_data[5]),
    .core5_rsp_slot    (rsp_slot[5]),
    .core5_rsp_half    (rsp_half[5]),
    .core5_rsp_mask    (rsp_mask[5]),

    .core6_req_valid   (req_valid[6]),
    .core6_req_ready   (req_ready[6]),
    .core6_req_addr    (req_addr[6]),
    .core6_req_mask    (req_mask[6]),
    .core6_req_slot    (req_slot[6]),
    .core6_rsp_valid   (rsp_valid[6]),
    .core6_rsp_ready   (rsp_ready[6]),
    .core6_rsp_data    (rsp_data[6]),
    .core6_rsp_slot    (rsp_slot[6]),
    .core6_rsp_half    (rsp_half[6]),
    .core6_rsp_mask    (rsp_mask[6]),

    .core7_req_valid   (req_valid[7]),
    .core7_req_ready   (req_ready[7]),
    .core7_req_addr    (req_addr[7]),
    .core7_req_mask    (req_mask[7]),
    .core7_req_slot    (req_slot[7]),
    .core7_rsp_valid   (rsp_valid[7]),
    .core7_rsp_ready   (rsp_ready[7]),
    .core7_rsp_data    (rsp_data[7]),
    .core7_rsp_slot    (rsp_slot[7]),
    .core7_rsp_half    (rsp_half[7]),
    .core7_rsp_mask    (rsp_mask[7])
  );

  // ===========================================================================
  // Packet memory contents
  // ===========================================================================

  int generation = 1;

  // Every word differs by line, word and generation, so a fill of the wrong
  // line, word or age is seen in the lane data.
  function automatic logic [63:0] memory_word(logic [LINE_W-1:0] line, int word, int age);
    /* verilator no_inline_task */
    logic [63:0] x;
    x = {6'(age), line, 3'(word), 29'h0A5A_5A5A};
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [FILL_W-1:0] fill_beat_data(logic [LINE_W-1:0] line, int beat, int age);
    /* verilator no_inline_task */
    logic [FILL_W-1:0] data;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      data[64*k +: 64] = memory_word(line, 4 * beat + k, age);
    return data;
  endfunction

  function automatic logic [31:0] lane_value(logic [ADDR_W-1:0] address, int age);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = memory_word(address[31:6], int'(address[5:3]), age);
    return address[2] ? word[63:32] : word[31:0];
  endfunction

  // ===========================================================================
  // Scoreboard types
  // ===========================================================================

  typedef struct packed {
    logic [LANES*ADDR_W-1:0] addr;
    logic [LANES-1:0]        mask;
    logic [SLOT_W-1:0]       slot;
    logic                    probe;
  } warp_t;

  typedef struct packed {
    logic [LANES*32-1:0]     data;
    logic [LANES-1:0]        mask;
    logic                    second;
    logic                    probe;
    logic [31:0]             accept_cycle;
  } flight_t;

  typedef struct packed {
    logic                    we;
    logic [7:0]              addr;
    logic [31:0]             wdata;
    logic [1:0]              reset_kind;
    logic [15:0]             reset_offset;
  } reg_cmd_t;

  // ===========================================================================
  // Shared bench state
  // ===========================================================================

  int unsigned cycle = 0;
  logic        checks_on    = 1'b0;
  logic        chaos        = 1'b0;
  logic        models_off   = 1'b0;

  // Core reset tracking
  logic        rst_assert_pending  = 1'b0;
  logic        rst_release_pending = 1'b0;
  int unsigned rst_assert_at       = 0;
  int unsigned rst_release_at      = 0;
  logic        rst_sampled         = 1'b1;
  logic        in_reset            = 1'b0;
  logic        reset_settled       = 1'b0;
  int unsigned reset_seen_at       = 0;
  int unsigned release_seen_at     = 0;
  logic        ever_released       = 1'b0;
  int          core_resets         = 0;

  // Cores
  warp_t       send_q      [PARTS][$];
  flight_t     flight      [PARTS][SLOTS][$];
  int          slot_busy   [PARTS][SLOTS];
  warp_t       offered     [PARTS];
  int          rsp_ready_pct  = 100;
  int          rsp_hold_max   = 0;
  int          pool_stride    = 1;
  int          rsp_hold [PARTS];
  int          req_gap_pct    = 0;
  logic [PARTS-1:0] rsp_stalled = '0;
  logic [SLOT_W-1:0]     stalled_slot [PARTS];
  logic                  stalled_half [PARTS];
  logic [HALF_LANES-1:0] stalled_mask [PARTS];
  logic [RSP_W-1:0]      stalled_data [PARTS];
  int          warps_accepted  = 0;
  int          warps_completed = 0;
  int          beats_checked   = 0;
  int          lost_in_reset   = 0;
  int          accept_count [PARTS];
  int unsigned accept_first [PARTS];
  int unsigned accept_last  [PARTS];

  // Hit latency probes
  int          probe_count   = 0;
  int          probe_max     = 0;
  int          probe_last    = 0;

  // Packet memory
  logic        out_valid  [MT_ENTRIES];
  logic        out_stale  [MT_ENTRIES];
  logic [LINE_W-1:0] out_line [MT_ENTRIES];
  int          out_age    [MT_ENTRIES];
  int unsigned out_accept [MT_ENTRIES];
  int unsigned out_due0   [MT_ENTRIES];
  int unsigned out_due1   [MT_ENTRIES];
  logic        out_sent0  [MT_ENTRIES];
  int unsigned out_free_at [MT_ENTRIES];
  int          mem_ready_pct   = 100;
  int          fill_min        = 4;
  int          fill_max        = 40;
  int          fill_gap_max    = 6;
  logic        fill_hold       = 1'b0;
  logic        fill_hold_beat1 = 1'b0;
  int          fill_release_id = -1;    // while fill_hold, the one id whose beats go
  logic              slow_line_valid = 1'b0;
  logic [LINE_W-1:0] slow_line       = '0;
  int          slow_beat0      = 0;
  int          slow_beat1      = 0;
  logic        mem_stalled     = 1'b0;
  logic [LINE_W-1:0]  stalled_mem_addr = '0;
  logic [MT_ID_W-1:0] stalled_mem_id   = '0;
  int          inject_q [$];
  int          injected_sent    = 0;
  int          mem_requests     = 0;
  int unsigned last_request_at  = 0;
  int          fills_sent0      = 0;
  int          stale_beats_all  = 0;
  int          stale_beats_late = 0;
  int          outstanding      = 0;
  int          outstanding_max  = 0;

  // Line request counts for directed checks
  logic              watch_valid  = 1'b0;
  logic [LINE_W-1:0] watch_line   = '0;
  int                watch_count  = 0;
  logic              watch_seen0  = 1'b0;

  // Miss burst measurement
  logic        burst_on    = 1'b0;
  int          burst_count = 0;
  int unsigned burst_first = 0;
  int unsigned burst_last  = 0;
  logic        burst_ready_low = 1'b0;
  logic [PARTS-1:0] burst_parts = '0;
  logic [LINE_W-1:0] burst_lines [$];

  // Register port
  reg_cmd_t    reg_cmd_q [$];
  int unsigned reg_cycle          = 0;
  int          reg_issued         = 0;
  int          reg_done           = 0;
  logic [31:0] reg_result         = '0;
  logic        reg_aborted        = 1'b0;
  int          reg_state          = 0;
  int          reg_wait           = 0;
  reg_cmd_t    reg_current;
  int unsigned reg_start_cycle    = 0;
  int unsigned reg_length         = 0;
  int unsigned reg_core_length    = 0;
  int unsigned reg_core_start     = 0;
  logic        reg_rst_pending    = 1'b0;
  logic        reg_rel_pending    = 1'b0;
  int unsigned reg_rst_at         = 0;
  int unsigned reg_rel_at         = 0;
  int          reg_rst_low_edges  = 0;
  logic        reg_checks_on      = 1'b0;
  logic        reg_ack_last       = 1'b0;
  logic [31:0] reg_rdata_last     = '0;
  logic        reg_direct         = 1'b0;

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %6d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Core side: requests, responses, reset
  // ===========================================================================

  function automatic void flush_cores();
    req_valid <= '0;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      send_q[p].delete();
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++) begin
        lost_in_reset += flight[p][s].size();
        flight[p][s].delete();
        slot_busy[p][s] = 0;
      end
    end
    rsp_stalled = '0;
  endfunction

  function automatic flight_t make_flight(warp_t warp);
    flight_t f;
    f.mask         = warp.mask;
    f.second       = 1'b0;
    f.probe        = warp.probe;
    f.accept_cycle = cycle;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++)
      f.data[32*i +: 32] = lane_value(warp.addr[32*i +: 32], generation);
    return f;
  endfunction

  function automatic void check_response(int p);
    flight_t          f;
    int               s;
    int               half;
    logic [7:0]       mask;
    logic [31:0]      got;
    logic [31:0]      want;
    s = int'(rsp_slot[p]);
    if (flight[p][s].size() == 0) begin
      fail($sformatf("core%0d response for slot %0d, which has no warp in flight", p, s));
      return;
    end
    f = flight[p][s][0];
    half = (f.second || (f.mask[7:0] == 8'h00 && f.mask != '0)) ? 1 : 0;
    mask = f.mask[8*half +: 8];
    if (int'(rsp_half[p]) != half)
      fail($sformatf("core%0d slot %0d: half %0d left, half %0d expected", p, s, rsp_half[p], half));
    if (rsp_mask[p] != mask)
      fail($sformatf("core%0d slot %0d half %0d: mask %02h, expected %02h", p, s, half, rsp_mask[p], mask));
    /* verilator unroll_disable */
    for (int i = 0; i < HALF_LANES; i++) begin
      if (mask[i]) begin
        got  = rsp_data[p][32*i +: 32];
        want = f.data[32*(8*half+i) +: 32];
        if (got !== want)
          fail($sformatf("core%0d slot %0d lane %0d: data %08h, expected %08h", p, s, 8*half+i, got, want));
      end
    end
    beats_checked++;
    if (!f.second && f.probe) begin
      probe_last = int'(cycle - f.accept_cycle);
      probe_count++;
      if (probe_last > probe_max)
        probe_max = probe_last;
    end
    if (half == 1 || f.mask[15:8] == 8'h00) begin
      void'(flight[p][s].pop_front());
      slot_busy[p][s]--;
      warps_completed++;
    end else begin
      flight[p][s][0].second = 1'b1;
    end
  endfunction

  function automatic void core_step(int p);
    logic  accepted;
    warp_t warp;

    // Request handshake
    accepted = req_valid[p] && req_ready[p];
    if (checks_on && reset_settled && req_ready[p])
      fail($sformatf("core%0d req_ready high while rst_n is low", p));
    if (accepted && !chaos) begin
      if (in_reset || !ever_released) begin
        lost_in_reset++;
        if (slot_busy[p][offered[p].slot] > 0)
          slot_busy[p][offered[p].slot]--;
      end else begin
        flight[p][offered[p].slot].push_back(make_flight(offered[p]));
        warps_accepted++;
        if (accept_count[p] == 0)
          accept_first[p] = cycle;
        accept_last[p] = cycle;
        accept_count[p]++;
      end
    end

    // Next request
    if (chaos) begin
      req_valid[p] <= 1'($urandom);
      req_addr[p]  <= {16{$urandom}};
      req_mask[p]  <= 16'($urandom);
      req_slot[p]  <= 5'($urandom);
    end else if (!req_valid[p] || accepted) begin
      if (send_q[p].size() > 0 && ($urandom % 100) >= req_gap_pct) begin
        warp = send_q[p].pop_front();
        offered[p]   = warp;
        req_valid[p] <= 1'b1;
        req_addr[p]  <= warp.addr;
        req_mask[p]  <= warp.mask;
        req_slot[p]  <= warp.slot;
      end else begin
        req_valid[p] <= 1'b0;
        req_addr[p]  <= {16{$urandom}};
        req_mask[p]  <= 16'($urandom);
        req_slot[p]  <= 5'($urandom);
      end
    end

    // Response stall must hold the beat
    if (rsp_stalled[p] && checks_on && !in_reset) begin
      if (!rsp_valid[p])
        fail($sformatf("core%0d rsp_valid fell before the beat was taken", p));
      else if (rsp_slot[p] != stalled_slot[p] || rsp_half[p] != stalled_half[p] || rsp_mask[p] != stalled_mask[p])
        fail($sformatf("core%0d response changed while stalled", p));
      else begin
        /* verilator unroll_disable */
        for (int i = 0; i < HALF_LANES; i++)
          if (stalled_mask[p][i] && rsp_data[p][32*i +: 32] !== stalled_data[p][32*i +: 32])
            fail($sformatf("core%0d response lane %0d data changed while stalled", p, i));
      end
    end

    // Response handshake
    if (checks_on && reset_settled && rsp_valid[p])
      fail($sformatf("core%0d rsp_valid high while rst_n is low", p));
    if (rsp_valid[p] && rsp_ready[p] && checks_on && !in_reset)
      check_response(p);
    rsp_stalled[p]  = rsp_valid[p] && !rsp_ready[p] && !in_reset;
    stalled_slot[p] = rsp_slot[p];
    stalled_half[p] = rsp_half[p];
    stalled_mask[p] = rsp_mask[p];
    stalled_data[p] = rsp_data[p];
    if (chaos)
      rsp_ready[p] <= 1'($urandom);
    else if (rsp_hold_max == 0)
      rsp_ready[p] <= ($urandom % 100) < rsp_ready_pct;
    else if (rsp_hold[p] > 0)
      rsp_hold[p]--;
    else begin
      rsp_ready[p] <= ($urandom % 100) < rsp_ready_pct;
      rsp_hold[p]  = int'($urandom % rsp_hold_max);
    end
  endfunction

  // ===========================================================================
  // Packet memory model
  // ===========================================================================

  function automatic void mark_stale();
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++)
      out_stale[id] = 1'b1;
  endfunction

  function automatic void accept_request();
    int          id;
    int          delay0;
    int          delay1;
    logic        stale;
    id    = int'(mem_req_id);
    stale = !ever_released || in_reset;
    mem_requests++;
    last_request_at = cycle;

    if (checks_on && !in_reset) begin
      if (out_valid[id])
        fail($sformatf("mem_req_id %0d reused while its fill is outstanding (line %07h, %s)",
                       id, out_line[id], out_stale[id] ? "issued before rst_n" : "current"));
      /* verilator unroll_disable */
      for (int other = 0; other < MT_ENTRIES; other++)
        if (out_valid[other] && !out_stale[other] && !out_sent0[other] && out_line[other] == mem_req_addr)
          fail($sformatf("line %07h requested again as id %0d while id %0d for it has no fill beat yet",
                         mem_req_addr, id, other));
    end

    if (!out_valid[id]) begin
      outstanding++;
      if (outstanding > outstanding_max)
        outstanding_max = outstanding;
    end
    delay0 = fill_min + int'($urandom % (fill_max - fill_min + 1));
    delay1 = delay0 + 1 + int'($urandom % fill_gap_max);
    if (slow_line_valid && mem_req_addr == slow_line) begin
      delay0 = slow_beat0;
      delay1 = slow_beat1;
    end
    out_valid[id]  = 1'b1;
    out_stale[id]  = stale;
    out_line[id]   = mem_req_addr;
    out_age[id]    = generation;
    out_accept[id] = cycle;
    out_due0[id]   = cycle + delay0;
    out_due1[id]   = cycle + delay1;
    out_sent0[id]  = 1'b0;

    if (watch_valid && mem_req_addr == watch_line)
      watch_count++;

    if (burst_on) begin
      if (burst_count == 0)
        burst_first = cycle;
      burst_last = cycle;
      burst_count++;
      burst_lines.push_back(mem_req_addr);
    end
  endfunction

  function automatic void send_beat(int id, int beat, logic [FILL_W-1:0] data);
    mem_fill_valid <= 1'b1;
    mem_fill_id    <= MT_ID_W'(id);
    mem_fill_beat  <= 1'(beat);
    mem_fill_data  <= data;
  endfunction

  function automatic logic try_inject();
    int kind;
    kind = inject_q[0];
    if (kind >= INJECT_DIRECT) begin
      send_beat((kind - INJECT_DIRECT) / 2, (kind - INJECT_DIRECT) % 2, {8{$urandom}});
      void'(inject_q.pop_front());
      injected_sent++;
      return 1'b1;
    end
    /* verilator unroll_disable */
    for (int n = 0; n < MT_ENTRIES; n++) begin
      int id;
      id = MT_ENTRIES - 1 - n;
      if (kind == 0 && !out_valid[id] && cycle > out_free_at[id] + 2) begin
        send_beat(id, int'($urandom % 2), {8{$urandom}});
        void'(inject_q.pop_front());
        injected_sent++;
        return 1'b1;
      end
      if (kind == 1 && out_valid[id] && !out_stale[id] && !out_sent0[id]) begin
        send_beat(id, 1, {8{$urandom}});
        void'(inject_q.pop_front());
        injected_sent++;
        return 1'b1;
      end
      if (kind == 2 && out_valid[id] && !out_stale[id] && out_sent0[id]) begin
        send_beat(id, 0, {8{$urandom}});
        void'(inject_q.pop_front());
        injected_sent++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void memory_step();
    int          best;
    int unsigned best_due;
    int unsigned due;

    // Request side
    if (checks_on && mem_req_valid) begin
      if (reset_settled)
        fail("mem_req_valid high while rst_n is low");
      else if (!in_reset && ever_released && cycle < release_seen_at + FILL_LATENCY_MAX)
        fail($sformatf("mem_req_valid high %0d cycles after rst_n release, inside the fill drain",
                       cycle - release_seen_at));
    end
    if (checks_on && !in_reset && mem_stalled) begin
      if (!mem_req_valid)
        fail("mem_req_valid fell before the request was taken");
      else if (mem_req_addr != stalled_mem_addr || mem_req_id != stalled_mem_id)
        fail("mem_req_addr or mem_req_id changed while stalled");
    end
    if (mem_req_valid && mem_req_ready)
      accept_request();
    if (burst_on && mem_req_valid && !mem_req_ready)
      burst_ready_low = 1'b1;
    mem_stalled      = mem_req_valid && !mem_req_ready && !in_reset;
    stalled_mem_addr = mem_req_addr;
    stalled_mem_id   = mem_req_id;
    mem_req_ready <= chaos ? 1'($urandom) : (($urandom % 100) < mem_ready_pct);

    // Fill side
    mem_fill_valid <= 1'b0;
    mem_fill_id    <= MT_ID_W'($urandom);
    mem_fill_beat  <= 1'($urandom);
    mem_fill_data  <= {8{$urandom}};
    if (chaos) begin
      if ($urandom % 4 == 0)
        send_beat(int'($urandom % MT_ENTRIES), int'($urandom % 2), {8{$urandom}});
      return;
    end
    if (inject_q.size() > 0 && try_inject())
      return;
    if (fill_hold && fill_release_id < 0)
      return;

    best     = -1;
    best_due = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++) begin
      if (out_valid[id] && !(out_sent0[id] && fill_hold_beat1) && (!fill_hold || id == fill_release_id)) begin
        due = out_sent0[id] ? out_due1[id] : out_due0[id];
        if (due <= cycle && (best < 0 || due < best_due)) begin
          best     = id;
          best_due = due;
        end
      end
    end
    if (best < 0)
      return;

    send_beat(best, out_sent0[best] ? 1 : 0, fill_beat_data(out_line[best], out_sent0[best] ? 1 : 0, out_age[best]));
    if (out_stale[best] && ever_released) begin
      stale_beats_all++;
      if (!in_reset && cycle + 1 >= release_seen_at + RESET_SETTLE)
        stale_beats_late++;
    end
    if (!out_sent0[best]) begin
      out_sent0[best] = 1'b1;
      fills_sent0++;
      if (watch_valid && out_line[best] == watch_line)
        watch_seen0 = 1'b1;
    end else begin
      out_valid[best]   = 1'b0;
      out_free_at[best] = cycle;
      outstanding--;
      if (cycle + 1 - out_accept[best] > FILL_LATENCY_MAX && ever_released)
        fail($sformatf("bench memory returned id %0d after %0d cycles, over FILL_LATENCY_MAX",
                       best, cycle + 1 - out_accept[best]));
    end
  endfunction

  // ===========================================================================
  // Core clock process
  // ===========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!models_off)
      core_clock_step();

    if (cycle >= max_cycles) begin
      $display("ERROR watchdog: %0d cycles reached in test %s", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // The scan shift sequence drives the core and memory ports itself, so it
  // turns this step off while the partitions run on the shift phases.
  task automatic core_clock_step();

    // Reset schedule
    if (rst_assert_pending && cycle >= rst_assert_at) begin
      rst_n              <= 1'b0;
      rst_assert_pending = 1'b0;
    end
    if (rst_release_pending && cycle >= rst_release_at) begin
      rst_n               <= 1'b1;
      rst_release_pending = 1'b0;
    end

    // Reset as sampled at this edge
    if (!rst_n && rst_sampled) begin
      reset_seen_at = cycle;
      core_resets++;
      flush_cores();
      mark_stale();
    end
    if (rst_n && !rst_sampled) begin
      release_seen_at = cycle;
      ever_released   = 1'b1;
    end
    rst_sampled   = rst_n;
    in_reset      = !rst_n;
    reset_settled = !rst_n && cycle >= reset_seen_at + RESET_SETTLE;

    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      core_step(p);
    memory_step();

    // Hung warps
    if (checks_on && cycle % 64 == 0) begin
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++) begin
        /* verilator unroll_disable */
        for (int s = 0; s < SLOTS; s++)
          if (flight[p][s].size() > 0 && cycle - flight[p][s][0].accept_cycle > WARP_TIMEOUT)
            fail($sformatf("core%0d slot %0d: warp accepted at cycle %0d has not completed",
                           p, s, flight[p][s][0].accept_cycle));
      end
    end
  endtask

  // ===========================================================================
  // Scan input noise
  // ===========================================================================

  // With +scan_noise every scan_in bit takes a new random value in every core
  // clock cycle while scan_en is low, in func and in capture alike. The scan
  // inputs of the flops are then deselected, so no output but scan_out may
  // move when scan_in does, and the run must pass as it does without the
  // noise: the scoreboard checks every response, memory request and
  // register read. The values change at the falling edge, away from the
  // other inputs, and the outputs are compared 10 ps later, the register
  // port's only where no reg_clk edge fell in between.
  logic        scan_noise         = 1'b0;
  int unsigned scan_noise_edges   = 0;
  int unsigned scan_noise_capture = 0;

  typedef struct packed {
    logic [PARTS-1:0]       req_ready;
    logic [PARTS-1:0]       rsp_valid;
    logic [PARTS-1:0]       rsp_half;
    logic                   mem_req_valid;
    logic [LINE_W-1:0]      mem_req_addr;
    logic [MT_ID_W-1:0]     mem_req_id;
  } top_outputs_t;

  typedef struct packed {
    logic [RSP_W-1:0]       data;
    logic [SLOT_W-1:0]      slot;
    logic [HALF_LANES-1:0]  mask;
  } core_outputs_t;

  function automatic top_outputs_t top_outputs();
    return '{req_ready, rsp_valid, rsp_half, mem_req_valid, mem_req_addr, mem_req_id};
  endfunction

  function automatic core_outputs_t core_outputs(int p);
    return '{rsp_data[p], rsp_slot[p], rsp_mask[p]};
  endfunction

  always @(negedge clk)
    if (scan_noise && !scan_en) begin
      logic [CHAINS+31:0] bits;
      top_outputs_t       top_before;
      core_outputs_t      core_before [PARTS];
      logic [32:0]        reg_before;
      logic               reg_clk_before;
      top_before     = top_outputs();
      reg_before     = {reg_ack, reg_rdata};
      reg_clk_before = reg_clk;
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++)
        core_before[p] = core_outputs(p);
      /* verilator unroll_disable */
      for (int w = 0; w < CHAINS; w += 32)
        bits[w +: 32] = $urandom;
      scan_in = bits[CHAINS-1:0];
      scan_noise_edges++;
      if (test_mode)
        scan_noise_capture++;
      #0.01;
      if (top_outputs() !== top_before)
        fail("a ready, valid or memory request output changed with scan_in");
      if (reg_clk === reg_clk_before && {reg_ack, reg_rdata} !== reg_before)
        fail("reg_ack or reg_rdata changed with scan_in");
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++)
        if (core_outputs(p) !== core_before[p])
          fail($sformatf("core%0d response data changed with scan_in", p));
    end

  // ===========================================================================
  // Register port requester and monitor
  // ===========================================================================

  always @(posedge reg_clk) begin
    logic releasing;
    logic asserting;
    reg_cycle <= reg_cycle + 1;

    // Reset schedule
    releasing = 1'b0;
    asserting = 1'b0;
    if (reg_rst_pending && reg_cycle >= reg_rst_at) begin
      reg_rst_n       <= 1'b0;
      reg_rst_pending = 1'b0;
      asserting       = 1'b1;
    end
    if (reg_rel_pending && reg_cycle >= reg_rel_at) begin
      reg_rst_n       <= 1'b1;
      reg_rel_pending = 1'b0;
      releasing       = 1'b1;
    end
    reg_rst_low_edges = reg_rst_n ? 0 : reg_rst_low_edges + 1;

    // Monitor
    if (reg_checks_on) begin
      if (reg_rst_low_edges >= 2 && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_rst_n && reg_rst_low_edges == 0) begin
        if (reg_ack && !reg_ack_last && !reg_req)
          fail("reg_ack rose with no reg_req");
        if (!reg_ack && reg_ack_last && reg_req && reg_state == 1)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_last && reg_req && !reg_current.we && reg_rdata !== reg_rdata_last)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_ack_last   = reg_ack;
    reg_rdata_last = reg_rdata;

    // Requester, idle while a sequencer task drives the pins itself
    if (!reg_direct) begin
      if (chaos) begin
        reg_req   <= 1'($urandom);
        reg_we    <= 1'($urandom);
        reg_addr  <= 8'($urandom);
        reg_wdata <= $urandom;
      end else if (!reg_rst_n && !releasing) begin
        if (reg_state != 0) begin
          reg_aborted = 1'b1;
          reg_done++;
          reg_state   = 0;
        end
        reg_req <= 1'b0;
      end else begin
        case (reg_state)
          0: begin
            if (reg_cmd_q.size() > 0 && !reg_rst_pending && !asserting) begin
              reg_current = reg_cmd_q.pop_front();
              reg_req     <= 1'b1;
              reg_we      <= reg_current.we;
              reg_addr    <= reg_current.addr;
              reg_wdata   <= reg_current.wdata;
              reg_state   = 1;
              reg_wait    = 0;
              reg_aborted = 1'b0;
              reg_start_cycle = reg_cycle;
              reg_core_start  = cycle;
              schedule_transfer_reset(reg_current);
            end else begin
              reg_req   <= 1'b0;
              reg_we    <= 1'($urandom);
              reg_addr  <= 8'($urandom);
              reg_wdata <= $urandom;
            end
          end
          1: begin
            if (reg_ack) begin
              reg_result = reg_rdata;
              reg_req   <= 1'b0;
              reg_state = 2;
              reg_wait  = 0;
            end else if (++reg_wait > REG_TIMEOUT) begin
              fail($sformatf("register transfer to %02h got no reg_ack in %0d reg_clk cycles",
                             reg_current.addr, REG_TIMEOUT));
              reg_req   <= 1'b0;
              reg_state = 2;
              reg_wait  = 0;
            end
          end
          default: begin
            if (!reg_ack) begin
              reg_length      = reg_cycle - reg_start_cycle;
              reg_core_length = cycle - reg_core_start;
              reg_state = 0;
              reg_done++;
            end else if (++reg_wait > REG_TIMEOUT) begin
              fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", REG_TIMEOUT));
              reg_state = 0;
              reg_done++;
            end
          end
        endcase
      end
    end
  end

  function automatic void schedule_transfer_reset(reg_cmd_t command);
    int unsigned core_length;
    if (command.reset_kind == RESET_REG[1:0] || command.reset_kind == RESET_BOTH[1:0]) begin
      reg_rst_pending = 1'b1;
      reg_rst_at      = reg_cycle + 32'(command.reset_offset);
      reg_rel_pending = 1'b1;
      reg_rel_at      = reg_rst_at + REG_RESET_CYCLES;
    end
    if (command.reset_kind == RESET_CORE[1:0] || command.reset_kind == RESET_BOTH[1:0]) begin
      // With both resets the offset counts reg_clk cycles, so rst_n falls in the same core cycle.
      core_length = (command.reset_kind == RESET_BOTH[1:0]) ?
                    32'(command.reset_offset) * 32'($rtoi(REG_CLK_NS / period_ns)) : 32'(command.reset_offset);
      rst_assert_pending  = 1'b1;
      rst_assert_at       = cycle + core_length;
      rst_release_pending = 1'b1;
      rst_release_at      = rst_assert_at + reset_length();
    end
  endfunction

  // rst_n must also cover four reg_clk periods
  function automatic int unsigned reset_length();
    int unsigned by_reg;
    by_reg = 32'($rtoi(REG_RESET_CYCLES * REG_CLK_NS / period_ns)) + 2;
    return (by_reg > RESET_CYCLES) ? by_reg : RESET_CYCLES;
  endfunction

  // ===========================================================================
  // Sequencer helpers
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // True once no memory request has been taken for the given number of cycles
  function automatic logic bench_quiet(int span);
    return cycle - last_request_at > span;
  endfunction

  function automatic logic bench_busy();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      if (send_q[p].size() > 0 || req_valid[p])
        return 1'b1;
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[p][s] > 0)
          return 1'b1;
    end
    return outstanding > 0 || inject_q.size() > 0;
  endfunction

  function automatic void report_state();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[p][s] > 0)
          $display("  core%0d slot %0d: %0d queued, %0d in flight", p, s, slot_busy[p][s], flight[p][s].size());
    end
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++)
      if (out_valid[id])
        $display("  memory id %0d line %07h beat0 %s stale %0d", id, out_line[id], out_sent0[id] ? "sent" : "due", out_stale[id]);
    $display("  outstanding %0d, injections waiting %0d", outstanding, inject_q.size());
  endfunction

  task automatic wait_idle(int limit = IDLE_TIMEOUT);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = bench_busy() ? 0 : quiet + 1;
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_state();
        $display("BENCH FAIL: hung");
        $finish;
      end
    end
  endtask

  task automatic wait_background();
    while (background > 0)
      @(posedge clk);
  endtask

  task automatic wait_drain();
    while (!ever_released || in_reset || rst_release_pending || cycle < release_seen_at + FILL_LATENCY_MAX + 4)
      @(posedge clk);
  endtask

  function automatic logic [ADDR_W-1:0] lane_address(logic [LINE_W-1:0] line, int word, int upper);
    return {line, 3'(word), 1'(upper), 2'($urandom)};
  endfunction

  function automatic int free_slot(int p, int reuse_pct);
    int start;
    start = int'($urandom % SLOTS);
    if (int'($urandom % 100) < reuse_pct)
      return start;
    /* verilator unroll_disable */
    for (int n = 0; n < SLOTS; n++)
      if (slot_busy[p][(start + n) % SLOTS] == 0)
        return (start + n) % SLOTS;
    return -1;
  endfunction

  function automatic void send_warp(int p, warp_t warp);
    slot_busy[p][warp.slot]++;
    send_q[p].push_back(warp);
  endfunction

  // A warp in slot `slot`, its lanes in groups of `group` on lines `step` apart
  // from `first`, each lane on word i % 8 of its line
  function automatic warp_t step_warp(int slot, logic [LINE_W-1:0] first, int step, int group);
    /* verilator no_inline_task */
    warp_t warp;
    warp.slot  = SLOT_W'(slot);
    warp.mask  = '1;
    warp.probe = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++)
      warp.addr[32*i +: 32] = lane_address(first + LINE_W'(step * (i / group)), i % 8, 0);
    return warp;
  endfunction

  function automatic warp_t line_warp(logic [LINE_W-1:0] line, int pattern, int slot);
    /* verilator no_inline_task */
    warp_t warp;
    warp.mask  = '1;
    warp.slot  = SLOT_W'(slot);
    warp.probe = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++) begin
      case (pattern)
        0: warp.addr[32*i +: 32] = lane_address(line, i / 2, i % 2);          // contiguous
        1: warp.addr[32*i +: 32] = lane_address(line, i % 8, i / 8);          // half 0 needs all words
        2: warp.addr[32*i +: 32] = {line, 3'd5, 1'b1, 2'b00};                 // uniform
        3: warp.addr[32*i +: 32] = lane_address(line, 7 - i / 2, 1 - i % 2);  // reversed
        default: warp.addr[32*i +: 32] = lane_address(line, int'($urandom % 8), int'($urandom % 2));
      endcase
    end
    return warp;
  endfunction

  function automatic warp_t warp_shift(warp_t warp, int lines, int slot);
    /* verilator no_inline_task */
    warp_t moved;
    moved      = warp;
    moved.slot = SLOT_W'(slot);
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++)
      moved.addr[32*i +: 32] = warp.addr[32*i +: 32] + 32'(lines * 64);
    return moved;
  endfunction

  function automatic warp_t scatter_warp(int base, int pool, int slot, int full_pct);
    /* verilator no_inline_task */
    warp_t warp;
    warp.slot  = SLOT_W'(slot);
    warp.probe = 1'b0;
    if (int'($urandom % 100) < full_pct)
      warp.mask = '1;
    else
      case ($urandom % 5)
        0:       warp.mask = 16'($urandom);
        1:       warp.mask = 16'($urandom) & 16'h7F7F;
        2:       warp.mask = 16'($urandom) & 16'hFF00;
        3:       warp.mask = 16'($urandom) & 16'h00FF;
        default: warp.mask = 16'h0001 << ($urandom % LANES);
      endcase
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++)
      warp.addr[32*i +: 32] = lane_address(LINE_W'(base + pool_stride * int'($urandom % pool)), int'($urandom % 8), int'($urandom % 2));
    return warp;
  endfunction

  // Sustained gathers in every enabled partition
  task automatic traffic(int warps, int base, int pool, int full_pct, int reuse_pct, int line_pct,
                         logic [PARTS-1:0] enable = '1);
    int issued [PARTS];
    int total;
    int slot;
    warp_t warp;
    total = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      issued[p] = 0;
      if (enable[p])
        total += warps;
    end
    while (total > 0) begin
      @(posedge clk);
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++) begin
        if (enable[p] && issued[p] < warps && send_q[p].size() < 2) begin
          slot = free_slot(p, reuse_pct);
          if (slot >= 0) begin
            if (int'($urandom % 100) < line_pct)
              warp = line_warp(LINE_W'(base + pool_stride * int'($urandom % pool)), int'($urandom % 5), slot);
            else
              warp = scatter_warp(base, pool, slot, full_pct);
            send_warp(p, warp);
            issued[p]++;
            total--;
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_transfer(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic aborted,
                              input int reset_kind = RESET_NONE, input int reset_offset = 0);
    reg_cmd_t command;
    int       ticket;
    command.we           = we;
    command.addr         = addr;
    command.wdata        = wdata;
    command.reset_kind   = 2'(reset_kind);
    command.reset_offset = 16'(reset_offset);
    reg_cmd_q.push_back(command);
    reg_issued++;
    ticket = reg_issued;
    while (reg_done < ticket)
      @(posedge reg_clk);
    rdata   = reg_result;
    aborted = reg_aborted;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    logic        aborted;
    reg_transfer(1'b1, addr, wdata, unused, aborted);
    if (aborted)
      fail($sformatf("write to register %02h aborted", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    logic aborted;
    reg_transfer(1'b0, addr, '0, rdata, aborted);
    if (aborted)
      fail($sformatf("read of register %02h aborted", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, value, want, mask));
  endtask

  // Polls a partition STATUS bit until it is set, and returns the last value
  task automatic wait_status(int p, int bit_index, int limit, output logic [31:0] value);
    int unsigned start;
    start = cycle;
    forever begin
      reg_read(REG_PART_STATUS + 8'(p), value);
      if (value[bit_index])
        return;
      if (cycle - start > limit) begin
        fail($sformatf("partition %0d STATUS bit %0d not set within %0d cycles (STATUS %08h)", p, bit_index, limit, value));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Register port driven directly
  // ===========================================================================

  // These tasks drive reg_req and reg_rst_n between reg_clk edges, so that a
  // request can stay high through a register port reset. Pins change at the
  // falling edge of reg_clk.
  task automatic direct_begin();
    while (reg_cmd_q.size() > 0 || reg_state != 0)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_direct = 1'b1;
    reg_req    = 1'b0;
  endtask

  task automatic direct_end();
    @(negedge reg_clk);
    reg_direct = 1'b0;
  endtask

  task automatic direct_raise(logic we, logic [7:0] addr, logic [31:0] wdata);
    @(negedge reg_clk);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  // reg_ack is taken at a rising edge, as the monitor takes it, and the task
  // returns at the falling edge after it.
  task automatic direct_wait_ack(input logic level, input string what, output logic [31:0] rdata);
    int waited;
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack !== level) begin
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("%s: reg_ack not %0d within %0d reg_clk cycles", what, level, REG_TIMEOUT));
        break;
      end
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    rdata = reg_rdata;
  endtask

  task automatic direct_read(input logic [7:0] addr, input string what, output logic [31:0] rdata);
    logic [31:0] unused;
    direct_raise(1'b0, addr, '0);
    direct_wait_ack(1'b1, what, rdata);
    reg_req = 1'b0;
    direct_wait_ack(1'b0, what, unused);
  endtask

  // reg_rst_n falls delay_ns after the call and is held low for at least
  // length reg_clk periods. reg_req stays high through it, falls with it, or
  // falls with it and rises again after the second edge of the reset. Where
  // reg_rst_n falls on a reg_clk edge, that edge may find the port still out
  // of reset, so the request is held low over one more edge.
  localparam int REQ_HELD    = 0;
  localparam int REQ_DROPPED = 1;
  localparam int REQ_RAISED  = 2;

  task automatic direct_reset(real delay_ns, int request, int length);
    realtime asserted;
    #(delay_ns);
    asserted  = $realtime;
    reg_rst_n = 1'b0;
    if (request != REQ_HELD)
      reg_req = 1'b0;
    repeat (2)
      @(posedge reg_clk);
    @(negedge reg_clk);
    if (request == REQ_RAISED)
      reg_req = 1'b1;
    while ($realtime - asserted < REG_CLK_NS * length)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(int delay = 1);
    rst_assert_pending  = 1'b1;
    rst_assert_at       = cycle + delay;
    rst_release_pending = 1'b1;
    rst_release_at      = rst_assert_at + reset_length();
    while (rst_assert_pending || rst_release_pending)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic start_bench();
    // Both resets at their minimum length, together
    reg_rst_pending = 1'b1;
    reg_rst_at      = reg_cycle + 1;
    reg_rel_pending = 1'b1;
    reg_rel_at      = reg_rst_at + REG_RESET_CYCLES;
    rst_assert_pending  = 1'b1;
    rst_assert_at       = cycle + 2;
    rst_release_pending = 1'b1;
    rst_release_at      = rst_assert_at + reset_length();
    while (!reset_settled)
      @(posedge clk);
    checks_on     = 1'b1;
    reg_checks_on = 1'b1;
    while (rst_release_pending || reg_rst_pending || reg_rel_pending)
      @(posedge clk);
    @(posedge clk);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    int unsigned first;
    wait_drain();
    rsp_ready_pct = 100;
    mem_ready_pct = 100;
    fill_min      = 8;
    fill_max      = 60;
    first = cycle;
    traffic(24, 32'h0010000, 320, 90, 0, 10);
    wait_idle();
    note($sformatf("workload: %0d warps in %0d cycles, %0d memory requests, %0d at most outstanding",
                   warps_completed, cycle - first, mem_requests, outstanding_max));
    if (errors == 0)
      $display("FIGURE cycles %0d", cycle - first);
  endtask

  task automatic test_hit_latency();
    int  patterns [5];
    int  requests_before;
    logic measured_ok;
    wait_drain();
    rsp_ready_pct = 100;
    measured_ok   = 1'b1;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      logic [LINE_W-1:0] line;
      warp_t warp;
      line = LINE_W'(32'h0020000 + 37 * p);
      send_warp(p, line_warp(line, 0, 3));
      wait_idle();
      requests_before = mem_requests;
      /* verilator unroll_disable */
      for (int pattern = 0; pattern < 5; pattern++) begin
        warp = line_warp(line, pattern, pattern + 8);
        warp.probe = 1'b1;
        case (pattern)
          3: warp.mask = 16'hFF00;    // half 0 empty
          4: warp.mask = 16'h0020;    // one lane
          default: ;
        endcase
        send_warp(p, warp);
        wait_idle();
        patterns[pattern] = probe_last;
      end
      if (mem_requests != requests_before) begin
        fail($sformatf("core%0d: a one-line hit probe went to memory", p));
        measured_ok = 1'b0;
      end
      note($sformatf("core%0d hit latency: contiguous %0d, all-words %0d, uniform %0d, upper-half %0d, one-lane %0d",
                     p, patterns[0], patterns[1], patterns[2], patterns[3], patterns[4]));
    end

    // Back-to-back hits in two partitions
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p += 5) begin
      logic [LINE_W-1:0] line;
      warp_t             warp;
      real               contiguous;
      real               scattered;
      line = LINE_W'(32'h0020000 + 37 * p);
      // The first acceptances only fill the request queue, so they are not timed
      accept_count[p] = -3;
      /* verilator unroll_disable */
      for (int n = 0; n < 24; n++)
        send_warp(p, line_warp(line, 0, n));
      wait_idle();
      contiguous = real'(accept_last[p] - accept_first[p]) / real'(accept_count[p] - 1);
      warp = line_warp(line, 0, 0);
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++)
        warp.addr[32*i +: 32] = lane_address(LINE_W'(32'h0028000 + 64 * p + 3 * i), i % 8, i % 2);
      send_warp(p, warp);
      wait_idle();
      accept_count[p] = -3;
      /* verilator unroll_disable */
      for (int n = 0; n < 12; n++) begin
        warp.slot = SLOT_W'(n);
        send_warp(p, warp);
      end
      wait_idle();
      scattered = real'(accept_last[p] - accept_first[p]) / real'(accept_count[p] - 1);
      note($sformatf("core%0d back-to-back hits: contiguous every %0.2f cycles, 16 lines every %0.2f cycles",
                     p, contiguous, scattered));
      if (contiguous > 2.0)
        fail($sformatf("core%0d contiguous hits every %0.2f cycles, bound 2", p, contiguous));
      if (scattered > 16.0)
        fail($sformatf("core%0d hits over 16 lines every %0.2f cycles, bound 16", p, scattered));
    end

    if (probe_count != 5 * PARTS) begin
      fail($sformatf("%0d hit probes measured, %0d expected", probe_count, 5 * PARTS));
      measured_ok = 1'b0;
    end
    if (probe_max > 10)
      fail($sformatf("one-line hit latency %0d cycles, limit 10", probe_max));
    if (measured_ok)
      $display("FIGURE hit_latency_cycles %0d", probe_max);
  endtask

  task automatic test_miss_burst();
    logic [LINE_W-1:0] line;
    logic              distinct;
    int                earlier;
    warp_t             warp;
    wait_drain();

    // Burst of distinct-line misses from all partitions
    fill_min      = 300;
    fill_max      = 320;
    mem_ready_pct = 100;
    burst_count   = 0;
    burst_on      = 1'b1;
    @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, step_warp(p, LINE_W'(32'h0030000 + 64 * p), 9, 4));
    wait_idle();
    burst_on = 1'b0;
    distinct = 1'b1;
    /* verilator unroll_disable */
    for (int a = 0; a < burst_lines.size(); a++) begin
      burst_parts[(int'(burst_lines[a]) - 'h30000) / 64 % PARTS] = 1'b1;
      /* verilator unroll_disable */
      for (int b = a + 1; b < burst_lines.size(); b++)
        if (burst_lines[a] == burst_lines[b])
          distinct = 1'b0;
    end
    note($sformatf("miss burst: %0d requests from cycle %0d to %0d, ready low %0d, distinct %0d, partitions %b",
                   burst_count, burst_first, burst_last, burst_ready_low, distinct, burst_parts));
    if (burst_count != 4 * PARTS)
      fail($sformatf("miss burst gave %0d memory requests, expected %0d", burst_count, 4 * PARTS));
    else if (distinct && !burst_ready_low && burst_parts == '1)
      $display("FIGURE miss_issue_cycles %0.3f", real'(burst_last - burst_first + 1) / real'(burst_count));

    // Two partitions and then all partitions missing one line: one request each time
    fill_min = 150;
    fill_max = 160;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      line        = LINE_W'(32'h0031000 + round);
      watch_line  = line;
      watch_valid = 1'b1;
      watch_count = 0;
      watch_seen0 = 1'b0;
      @(posedge clk);
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++)
        if (round == 1 || p == 1 || p == 5)
          send_warp(p, line_warp(line, 4, 12));
      wait_idle();
      if (watch_count != 1)
        fail($sformatf("line %07h missed in %s partitions gave %0d memory requests, expected 1",
                       line, round == 0 ? "two" : "all", watch_count));
    end

    // A miss to a line whose first beat has left: a new entry is allowed
    line            = LINE_W'(26'h0031100);
    watch_line      = line;
    watch_count     = 0;
    watch_seen0     = 1'b0;
    slow_line       = line;
    slow_line_valid = 1'b1;
    slow_beat0      = 30;
    slow_beat1      = 200;
    fill_min        = 10;
    fill_max        = 30;
    send_warp(2, line_warp(line, 0, 1));
    while (!watch_seen0)
      @(posedge clk);
    cycles(12);
    send_warp(6, line_warp(line, 1, 1));
    send_warp(2, line_warp(line, 3, 2));
    wait_idle();
    slow_line_valid = 1'b0;
    note($sformatf("miss after first beat: %0d memory requests for line %07h", watch_count, line));
    if (watch_count < 1 || watch_count > 2)
      fail($sformatf("line %07h gave %0d memory requests, expected 1 or 2", line, watch_count));
    watch_valid = 1'b0;

    // Sixteen lines of one set in every partition, more than the ways
    fill_min = 4;
    fill_max = 50;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      warp.slot  = 5'd20;
      warp.mask  = '1;
      warp.probe = 1'b0;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++)
        warp.addr[32*i +: 32] = lane_address(LINE_W'(32'h0040007 + 32 * (16 * p + i)), int'($urandom % 8), i % 2);
      send_warp(p, warp);
    end
    wait_idle();

    // Two fills of one set interleaved beat by beat, then hits on both ways
    fill_hold_beat1 = 1'b1;
    earlier = fills_sent0;
    /* verilator unroll_disable */
    for (int i = 0; i < LANES; i++)
      warp.addr[32*i +: 32] = lane_address(LINE_W'(i < 8 ? 26'h0050009 : 26'h0050029), i % 8, i / 8);
    warp.slot = 5'd7;
    send_warp(4, warp);
    while (fills_sent0 < earlier + 2)
      @(posedge clk);
    fill_hold_beat1 = 1'b0;
    wait_idle();
    earlier = mem_requests;
    send_warp(4, line_warp(26'h0050009, 1, 8));
    send_warp(4, line_warp(26'h0050029, 2, 9));
    wait_idle();
    if (mem_requests != earlier)
      fail("after interleaved fills of one set, a line of that set missed again");

    // The old line of a chosen victim way misses once the new line's beat 0 is written
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      warp.slot  = 5'd12;
      warp.mask  = '1;
      warp.probe = 1'b0;
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++)
        warp.addr[32*i +: 32] = lane_address(LINE_W'(32'h0058000 + 1024 * p + 13 + 32 * (i / 4)), i % 4, i % 2);
      send_warp(p, warp);
    end
    wait_idle();
    fill_hold_beat1 = 1'b1;
    earlier = fills_sent0;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, line_warp(LINE_W'(32'h0058000 + 1024 * p + 13 + 32 * 4), 0, 13));
    while (fills_sent0 < earlier + PARTS)
      @(posedge clk);
    cycles(20);
    earlier = mem_requests;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, warp_shift(warp, 1024 * p - 1024 * (PARTS - 1), 14));
    cycles(60);
    fill_hold_beat1 = 1'b0;
    wait_idle();
    note($sformatf("old lines of victim ways: %0d memory requests from %0d partitions", mem_requests - earlier, PARTS));
    if (mem_requests - earlier < PARTS)
      fail("an old line of a victim way hit while its way was being filled");

    // A uniform warp and a mask-0 warp
    earlier = mem_requests;
    warp = line_warp(26'h0050009, 2, 10);
    send_warp(4, warp);
    warp.mask = '0;
    warp.slot = 5'd11;
    send_warp(4, warp);
    wait_idle();
    if (mem_requests != earlier)
      fail("a uniform hit or a mask-0 warp went to memory");
  endtask

  task automatic test_backpressure();
    wait_drain();
    rsp_ready_pct = 40;
    mem_ready_pct = 50;
    req_gap_pct   = 20;
    fill_min      = 2;
    fill_max      = 200;
    fill_gap_max  = 30;
    traffic(16, 32'h0060000, 200, 60, 15, 25);
    wait_idle();

    // rsp_ready held for up to 40 cycles at a time, so the output queues fill
    rsp_ready_pct = 50;
    rsp_hold_max  = 40;
    traffic(8, 32'h0061000, 64, 50, 15, 40);
    wait_idle();
    rsp_hold_max  = 0;
    rsp_ready_pct = 100;
    mem_ready_pct = 100;
  endtask

  task automatic test_table_full();
    logic [31:0] value;
    int          settled;
    int          waited;
    int          requests_before;
    wait_drain();

    // Every entry used and freed first, so that each holds the state of a
    // finished fill when it is allocated again below: 32 distinct lines
    fill_min      = 100;
    fill_max      = 120;
    mem_ready_pct = 100;
    @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, step_warp(p, LINE_W'(32'h00A0000 + 32'h100 * p), 9, 4));
    wait_idle();
    if (outstanding_max < MT_ENTRIES)
      fail($sformatf("table full: %0d entries at most in use before the full case, expected %0d",
                     outstanding_max, MT_ENTRIES));
    fill_min  = 4;
    fill_max  = 40;
    fill_hold = 1'b1;

    // Every entry allocated while mem_req_ready is low, so none is issued
    mem_ready_pct   = 0;
    requests_before = mem_requests;
    traffic(2, 32'h0070000, 4000, 100, 0, 0);
    waited = 0;
    value  = '0;
    while (value[5:0] != 6'(MT_ENTRIES) && waited < 40) begin
      reg_read(REG_TABLE, value);
      waited++;
    end
    if (value[5:0] != 6'(MT_ENTRIES))
      fail($sformatf("TABLE reads %0d entries in use with mem_req_ready low, expected %0d", value[5:0], MT_ENTRIES));
    if (mem_requests != requests_before)
      fail($sformatf("%0d memory requests taken with mem_req_ready low", mem_requests - requests_before));

    // Both beats for every id, none of which is issued, are dropped
    reg_write(REG_FILL_DROPS, 32'h0);
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++) begin
      inject_q.push_back(INJECT_DIRECT + 2 * id);
      inject_q.push_back(INJECT_DIRECT + 2 * id + 1);
    end
    while (inject_q.size() > 0)
      @(posedge clk);
    cycles(8);
    reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'(2 * MT_ENTRIES), "FILL_DROPS after beats for entries not yet issued");
    reg_expect(REG_TABLE, 32'h0000_013F, 32'(MT_ENTRIES), "TABLE after beats for entries not yet issued");

    // Then all 32 issued and held outstanding
    mem_ready_pct = 100;
    settled = 0;
    while (settled < 40) begin
      @(posedge clk);
      settled = (outstanding == MT_ENTRIES) ? settled + 1 : 0;
      if (outstanding == MT_ENTRIES && mem_req_valid)
        fail("mem_req_valid high with all 32 table entries issued");
    end
    reg_read(REG_TABLE, value);
    note($sformatf("table full: %0d outstanding, TABLE %08h", outstanding, value));
    if (value[5:0] != 6'(MT_ENTRIES))
      fail($sformatf("TABLE reads %0d entries in use with %0d outstanding", value[5:0], MT_ENTRIES));
    fill_hold = 1'b0;
    wait_idle();
    reg_expect(REG_TABLE, 32'h0000_013F, 32'h0, "table after drain");
  endtask

  // The oldest outstanding id, or -1
  function automatic int oldest_outstanding();
    int          oldest;
    int unsigned oldest_at;
    oldest    = -1;
    oldest_at = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++)
      if (out_valid[id] && (oldest < 0 || out_accept[id] < oldest_at)) begin
        oldest    = id;
        oldest_at = out_accept[id];
      end
    return oldest;
  endfunction

  // With the table full and misses waiting in every partition, each entry
  // freed lets exactly one waiting miss in, and its request follows within a
  // few cycles (Specification 3.1, Interface 6.1, Miss table full)
  localparam int REFILL_WINDOW = 24;
  localparam int REFILL_QUIET  = 60;

  task automatic test_table_refill();
    logic [31:0] value;
    int          settled;
    int          requests_before;
    int          id;
    int          waited;
    wait_drain();
    fill_hold     = 1'b1;
    mem_ready_pct = 100;

    // Every core one warp over 16 lines that no partition holds, even cores
    // in sets 0 to 15 and odd cores in sets 16 to 31: 128 misses
    @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, step_warp(p, LINE_W'(32'h0090000 + 32'h100 * p + 16 * (p % 2)), 1, 1));

    // 32 requests, then none while every entry is outstanding
    settled = 0;
    waited  = 0;
    while (settled < 40 && waited < 400) begin
      @(posedge clk);
      waited++;
      settled = (outstanding == MT_ENTRIES) ? settled + 1 : 0;
      if (outstanding == MT_ENTRIES && mem_req_valid)
        fail("mem_req_valid high with all 32 table entries issued");
    end
    if (outstanding != MT_ENTRIES)
      fail($sformatf("table refill: %0d requests outstanding after the burst, expected %0d", outstanding, MT_ENTRIES));
    reg_read(REG_TABLE, value);
    if (value[5:0] != 6'(MT_ENTRIES))
      fail($sformatf("table refill: TABLE reads %0d entries in use with the table full", value[5:0]));

    // Free one entry at a time: exactly one new request follows each
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      id              = oldest_outstanding();
      fill_release_id = id;
      while (out_valid[id])
        @(posedge clk);
      fill_release_id = -1;
      requests_before = mem_requests;
      waited          = 0;
      while (mem_requests == requests_before && waited < REFILL_WINDOW) begin
        @(posedge clk);
        waited++;
      end
      note($sformatf("table refill: entry %0d freed, next request after %0d cycles", id,
                     mem_requests == requests_before ? -1 : waited));
      if (mem_requests == requests_before)
        fail($sformatf("table refill: no memory request within %0d cycles after entry %0d was freed (freed entry %0d of 2)",
                       REFILL_WINDOW, id, round + 1));
      cycles(REFILL_QUIET);
      if (mem_requests - requests_before != 1)
        fail($sformatf("table refill: %0d memory requests after one entry was freed, expected 1 (freed entry %0d of 2)",
                       mem_requests - requests_before, round + 1));
    end

    fill_hold = 1'b0;
    wait_idle();
    reg_expect(REG_TABLE, 32'h0000_013F, 32'h0, "TABLE after the refill drain");
  endtask

  task automatic test_core_reset();
    logic [31:0] drops;
    int          lost;
    int          injected;
    wait_drain();
    reg_write(REG_FILL_DROPS, 32'h0);
    reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'h0, "FILL_DROPS after clear");

    // rst_n alone with all 32 entries issued, their fills returning during the drain
    fill_min  = 250;
    fill_max  = 400;
    fill_hold = 1'b1;
    stale_beats_all  = 0;
    stale_beats_late = 0;
    last_request_at  = cycle;
    background++;
    fork
      begin
        traffic(12, 32'h0080000, 4000, 80, 0, 10);
        background--;
      end
    join_none
    while (outstanding < MT_ENTRIES && !bench_quiet(200))
      @(posedge clk);
    note($sformatf("rst_n with %0d memory requests outstanding", outstanding));
    lost = lost_in_reset;
    core_reset(1);
    fill_hold = 1'b0;
    fill_min  = 10;
    fill_max  = 80;
    note($sformatf("rst_n in traffic: %0d outstanding fills, %0d warps dropped", outstanding, lost_in_reset - lost));
    cycles(RESET_SETTLE);
    reg_expect(REG_TABLE, 32'h0000_0100, 32'h0000_0100, "TABLE drain flag after rst_n");
    wait_background();
    wait_idle();
    reg_read(REG_FILL_DROPS, drops);
    note($sformatf("stale beats: %0d after rst_n, %0d after release; FILL_DROPS %0d",
                   stale_beats_all, stale_beats_late, drops[15:0]));
    if (int'(drops[15:0]) < stale_beats_late || int'(drops[15:0]) > stale_beats_all)
      fail($sformatf("FILL_DROPS %0d outside %0d to %0d stale beats", drops[15:0], stale_beats_late, stale_beats_all));
    if (stale_beats_late == 0)
      fail("no stale fill beat arrived after rst_n release, so the drain went untested");
    reg_expect(REG_TABLE, 32'h0000_013F, 32'h0, "TABLE after drain");

    // Beats with ids that are not waiting for them
    reg_write(REG_FILL_DROPS, 32'h1);
    injected = injected_sent;
    fill_min = 20;
    fill_max = 80;
    background++;
    fork
      begin
        traffic(6, 32'h0081000, 64, 100, 0, 0);
        background--;
      end
    join_none
    cycles(60);
    inject_q.push_back(1);
    inject_q.push_back(2);
    inject_q.push_back(1);
    inject_q.push_back(2);
    wait_background();
    wait_idle();
    inject_q.push_back(0);
    inject_q.push_back(0);
    wait_idle();
    reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'(injected_sent - injected), "FILL_DROPS after six stray beats");

    // rst_n asserted between clock edges, request offered in the first cycle after
    fill_min = 10;
    fill_max = 120;
    background++;
    fork
      begin
        traffic(8, 32'h0082000, 128, 80, 0, 10);
        background--;
      end
    join_none
    cycles(150);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    rst_release_pending = 1'b1;
    rst_release_at      = cycle + reset_length();
    @(posedge clk);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, line_warp(LINE_W'(32'h0083000 + p), 1, 0));
    while (rst_release_pending)
      @(posedge clk);
    wait_background();
    wait_idle();
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    logic        aborted;
    int          length;
    wait_drain();
    fill_min = 10;
    fill_max = 60;
    background++;
    fork
      begin
        traffic(20, 32'h0090000, 200, 80, 0, 10);
        background--;
      end
    join_none

    // Undisturbed transfer length
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    length = int'(reg_length);
    note($sformatf("register read takes %0d reg_clk cycles (%0d core cycles)", length, reg_core_length));

    // reg_rst_n in each cycle of a read, then an access in the first cycle after release
    /* verilator unroll_disable */
    for (int offset = 0; offset <= length + 1; offset++) begin
      reg_transfer(1'b0, REG_ID, '0, value, aborted, RESET_REG, offset);
      if (!aborted && value !== ID_VALUE)
        fail($sformatf("read of ID with reg_rst_n at offset %0d returned %08h", offset, value));
      reg_transfer(1'b0, REG_ID, '0, value, aborted);
      if (aborted || value !== ID_VALUE)
        fail($sformatf("first read after reg_rst_n (offset %0d) returned %08h, aborted %0d", offset, value, aborted));
      reg_expect(REG_PART_STATUS + 8'(offset % PARTS), 32'hFFFF_0003, 32'h0, "PART_STATUS after reg_rst_n");
    end

    // reg_rst_n in each cycle of a write
    /* verilator unroll_disable */
    for (int offset = 0; offset <= length + 1; offset++) begin
      reg_transfer(1'b1, REG_FILL_DROPS, 32'h0, value, aborted, RESET_REG, offset);
      reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'h0, "FILL_DROPS after an interrupted clear");
      reg_expect(REG_ID, '1, ID_VALUE, "ID after an interrupted write");
    end
    wait_background();
    wait_idle();
    reg_reset_held();
  endtask

  // At the nominal clocks the core side finishes an access well within one
  // reg_clk period, so a register port reset never withdraws a request that
  // the core side is still serving. The second pass runs clk at 5 ns to reach
  // that case, with the register reset one cycle longer to keep the margin of
  // the Gather Load Unit Specification, section 6.3.
  task automatic reg_reset_held();
    real               nominal_ns;
    logic [31:0]       value;
    logic [LINE_W-1:0] line;
    int                requests;
    int                part;
    nominal_ns = period_ns;
    direct_begin();
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        period_ns = 5.0;
      part = 2 + 3 * pass;
      line = LINE_W'(32'h0095000 + 64 * pass);

      // A write acknowledged before the reset and held through it is answered
      // with read data 0 and not made again. A second invalidate would make
      // the line, cached after the first, miss.
      direct_raise(1'b1, REG_CONTROL, 32'h0000_0100 << part);
      direct_wait_ack(1'b1, "held CONTROL write", value);
      cycles(100);
      send_warp(part, line_warp(line, 0, 0));
      wait_idle();
      requests = mem_requests;
      direct_reset(3.0, REQ_HELD, REG_RESET_CYCLES + pass);
      direct_wait_ack(1'b1, "held CONTROL write after reg_rst_n", value);
      if (value !== 32'h0)
        fail($sformatf("pass %0d: write held through reg_rst_n answered with read data %08h", pass, value));
      reg_req = 1'b0;
      direct_wait_ack(1'b0, "held CONTROL write after reg_req fell", value);
      cycles(100);
      send_warp(part, line_warp(line, 1, 0));
      wait_idle();
      if (mem_requests != requests)
        fail($sformatf("pass %0d: line %07h missed after a held CONTROL write, so its invalidate ran twice", pass, line));

      // reg_rst_n in each quarter of a reg_clk period across a read of ID. A
      // request held through the reset reads 0, and one raised again inside
      // the reset is a new read of the ID.
      /* verilator unroll_disable */
      for (int quarter = 0; quarter < 14; quarter++) begin
        /* verilator unroll_disable */
        for (int request = REQ_HELD; request <= REQ_RAISED; request++) begin
          direct_raise(1'b0, REG_ID, '0);
          direct_reset(2.5 * quarter, request, REG_RESET_CYCLES + pass);
          if (request != REQ_DROPPED) begin
            direct_wait_ack(1'b1, "read across reg_rst_n", value);
            if (request == REQ_HELD && value !== 32'h0)
              fail($sformatf("pass %0d: read of ID held through reg_rst_n at %0.1f ns returned %08h, expected 0",
                             pass, 2.5 * quarter, value));
            if (request == REQ_RAISED && value !== ID_VALUE)
              fail($sformatf("pass %0d: read of ID raised again inside reg_rst_n at %0.1f ns returned %08h",
                             pass, 2.5 * quarter, value));
            reg_req = 1'b0;
            direct_wait_ack(1'b0, "read across reg_rst_n", value);
          end
          direct_read(REG_ID, "first read after reg_rst_n", value);
          if (value !== ID_VALUE)
            fail($sformatf("pass %0d: first read of ID after reg_rst_n at %0.1f ns (request %0d) returned %08h",
                           pass, 2.5 * quarter, request, value));
        end
      end
    end
    period_ns = nominal_ns;
    cycles(4);
    direct_end();
    reg_expect(REG_ID, '1, ID_VALUE, "ID after the held transfers");
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic        aborted;
    int          length;
    int          zeros;
    int          first_id;
    string       ran;
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    length   = int'(reg_core_length);
    zeros    = 0;
    first_id = -1;

    // rst_n in each core cycle of a read
    /* verilator unroll_disable */
    for (int offset = 0; offset <= length + 2; offset++) begin
      reg_transfer(1'b0, REG_ID, '0, value, aborted, RESET_CORE, offset);
      if (aborted)
        fail($sformatf("read of ID with rst_n at offset %0d was aborted", offset));
      else if (value !== ID_VALUE && value !== 32'h0)
        fail($sformatf("read of ID with rst_n at offset %0d returned %08h", offset, value));
      else if (offset == 0 && value !== 32'h0)
        fail($sformatf("read of ID started with rst_n falling returned %08h, expected 0", value));
      if (value == 32'h0)
        zeros++;
      else if (first_id < 0)
        first_id = offset;
      while (rst_release_pending)
        @(posedge clk);
      reg_expect(REG_ID, '1, ID_VALUE, "ID after rst_n");
    end
    note($sformatf("rst_n swept over %0d core cycles of a read, %0d reads returned 0, the ID from offset %0d",
                   length + 3, zeros, first_id));
    if (zeros == 0 || zeros == length + 3)
      fail("the rst_n sweep never crossed the core-domain access of the read");

    // rst_n in every second core cycle of a BIST start. A BIST seen after the
    // reset means that the write ran after it. Where the reads above show that
    // the access came before the reset, that is a second execution.
    ran = "";
    /* verilator unroll_disable */
    for (int offset = 0; offset <= length + 2; offset += 2) begin
      reg_transfer(1'b1, REG_CONTROL, 32'h0000_0001 << (offset % PARTS), value, aborted, RESET_CORE, offset);
      if (aborted)
        fail($sformatf("write of CONTROL with rst_n at offset %0d was aborted", offset));
      while (rst_release_pending)
        @(posedge clk);
      cycles(RESET_SETTLE);
      reg_read(REG_PART_STATUS + 8'(offset % PARTS), value);
      ran = {ran, (value[ST_BIST_BUSY] || value[ST_BIST_DONE]) ? "1" : "0"};
      if ((value[ST_BIST_BUSY] || value[ST_BIST_DONE]) && (offset == 0 || offset >= first_id + 4))
        fail($sformatf("BIST start with rst_n at offset %0d ran after the reset (STATUS %08h)", offset, value));
    end
    note($sformatf("BIST start with rst_n at offsets 0, 2, 4 and on: ran after the reset %s", ran));

    // Both resets together at their minimum length, in each reg_clk cycle of a read
    /* verilator unroll_disable */
    for (int offset = 0; offset <= int'(reg_length) + 1; offset++) begin
      reg_transfer(1'b0, REG_TABLE, '0, value, aborted, RESET_BOTH, offset);
      while (rst_release_pending || reg_rel_pending)
        @(posedge clk);
      reg_transfer(1'b0, REG_ID, '0, value, aborted);
      if (aborted || value !== ID_VALUE)
        fail($sformatf("read of ID after both resets (offset %0d) returned %08h", offset, value));
    end

    // Traffic after the last reset
    wait_drain();
    traffic(4, 32'h00A0000, 64, 80, 0, 20);
    wait_idle();
  endtask

  task automatic test_reset_start();
    logic [31:0] value;
    logic        aborted;

    // Random inputs with no reset, then both resets at minimum length
    chaos = 1'b1;
    cycles(40 + int'($urandom % 20));
    #(period_ns * 0.4);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk);
    chaos = 1'b0;
    flush_cores();
    reg_state = 0;
    reg_rst_pending = 1'b0;
    reg_rel_pending = 1'b1;
    reg_rel_at      = reg_cycle + REG_RESET_CYCLES - 1;
    rst_release_pending = 1'b1;
    rst_release_at      = cycle + reset_length() - 1;

    // Requests offered during reset, taken after release
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      send_warp(p, line_warp(LINE_W'(32'h00B0000 + 3 * p), 0, 0));
    background++;
    fork
      begin
        reg_transfer(1'b0, REG_ID, '0, value, aborted);
        background--;
      end
    join_none
    while (rst_release_pending || reg_rel_pending)
      @(posedge clk);
    checks_on     = 1'b1;
    reg_checks_on = 1'b1;
    wait_background();
    // The read starts while rst_n is still low, so it may return 0
    if (aborted || (value !== ID_VALUE && value !== 32'h0))
      fail($sformatf("first read after both resets returned %08h, aborted %0d", value, aborted));
    reg_expect(REG_TABLE, 32'h0000_0100, 32'h0000_0100, "TABLE during drain after reset");
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_PART_STATUS + 8'(p), 32'hFFFF_0007, 32'h0, "PART_STATUS after reset");
    traffic(6, 32'h00B1000, 128, 80, 0, 20);
    wait_idle();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] counts [PARTS];
    int          requests_before;

    // Map
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL");
    reg_expect(REG_TABLE, 32'h0000_0100, 32'h0000_0100, "TABLE drain flag after reset");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(8'h04, 32'hFFFF_FFFF);
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      if (b >= 2 && b != 4) begin
        reg_expect(8'h01 << b, '1, 32'h0, "unmapped address");
        reg_expect(8'h01 ^ (8'h01 << b), '1, 32'h0, "unmapped address");
      end
    end
    reg_expect(8'hFF, '1, 32'h0, "unmapped address");

    // Writes next to CONTROL start nothing
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++)
      reg_write(8'h01 ^ (8'h01 << b), 32'h0000_FFFF);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_PART_STATUS + 8'(p), 32'h0000_000F, 32'h0, "PART_STATUS after writes near CONTROL");

    // Invalidate the odd partitions, then the even ones
    reg_write(REG_CONTROL, 32'h0000_AA00);
    /* verilator unroll_disable */
    for (int p = 1; p < PARTS; p += 2)
      wait_status(p, ST_INV_DONE, 2000, value);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p += 2)
      reg_expect(REG_PART_STATUS + 8'(p), 32'h0000_000F, 32'h0, "PART_STATUS of a partition not invalidated");
    reg_write(REG_CONTROL, 32'h0000_5500);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p += 2)
      wait_status(p, ST_INV_DONE, 2000, value);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_PART_STATUS + 8'(p), 32'hFFFF_0017, 32'h0000_0010, "PART_STATUS idle after reset");
    wait_drain();
    reg_expect(REG_TABLE, 32'h0000_013F, 32'h0, "TABLE after drain");

    // FILL_DROPS counts beats with unknown ids, any write clears
    reg_write(REG_FILL_DROPS, 32'h0);
    inject_q.push_back(0);
    inject_q.push_back(0);
    inject_q.push_back(0);
    wait_idle();
    reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'd3, "FILL_DROPS after three stray beats");
    reg_write(REG_FILL_DROPS, 32'hFFFF_FFFF);
    reg_expect(REG_FILL_DROPS, 32'h0000_FFFF, 32'd0, "FILL_DROPS after clear");

    // Hit and miss counts of every partition
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      reg_read(REG_PART_COUNT + 8'(p), counts[p]);
      send_warp(p, line_warp(LINE_W'(32'h00C0000 + 64 * p), 0, 0));
    end
    wait_idle();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      reg_read(REG_PART_COUNT + 8'(p), value);
      if (value[31:16] != counts[p][31:16] + 16'd1)
        fail($sformatf("PART_COUNT %0d misses went %0d to %0d for one missing line", p, counts[p][31:16], value[31:16]));
      counts[p] = value;
      send_warp(p, line_warp(LINE_W'(32'h00C0000 + 64 * p), 1, 1));
    end
    wait_idle();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      reg_read(REG_PART_COUNT + 8'(p), value);
      if (value[15:0] != counts[p][15:0] + 16'd1 || value[31:16] != counts[p][31:16])
        fail($sformatf("PART_COUNT %0d went %08h to %08h for one hitting line", p, counts[p], value));
    end

    // One slot used again and again, with the halves in use changing
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 10; n++) begin
        warp_t warp;
        warp = line_warp(LINE_W'(32'h00C0100 + 256 * (n % 2) + p), n % 4, 9);
        case (n)
          1:       warp.mask = 16'h00FF;
          2:       warp.mask = 16'hFF00;
          3:       warp.mask = 16'h0000;
          4:       warp.mask = 16'h8000;
          5:       warp.mask = 16'h0001;
          6:       warp.mask = 16'h7F7F;
          7:       warp.mask = 16'hFF00;
          8:       warp.mask = 16'h00FF;
          default: warp.mask = 16'hFFFF;
        endcase
        send_warp(p, warp);
      end
    end
    wait_idle();
    requests_before = mem_requests;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      warp_t warp;
      warp = line_warp(LINE_W'(32'h00C0300 + p), 0, 4);
      warp.mask = '0;
      send_warp(p, warp);
    end
    wait_idle();
    if (mem_requests != requests_before)
      fail("a mask-0 warp sent a line to memory");

    // New memory generation, invalidate, same lines again
    traffic(4, 32'h00C1000, 48, 100, 0, 30);
    wait_idle();
    generation++;
    reg_write(REG_CONTROL, 32'h0000_FF00);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      wait_status(p, ST_INV_DONE, 2000, value);
      if (value[ST_INV_BUSY])
        fail($sformatf("partition %0d STATUS %08h: invalidate done but still busy", p, value));
    end
    requests_before = mem_requests;
    traffic(4, 32'h00C1000, 48, 100, 0, 30);
    wait_idle();
    if (mem_requests == requests_before)
      fail("no line was fetched again after invalidate");
    reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL after writes");
  endtask

  // BIST run time after the drain, from the Gather Load Unit Specification,
  // section 5.2: ten operations a row on each of two backgrounds over the bank
  // rows, 5,124 core cycles at four banks. A partition's done bit can be read
  // no sooner than that after the cycle in which its start write was issued.
  localparam int BIST_RUN_CYCLES = 20 * BANK_ROWS + 4;

  task automatic check_bist_time(int p, int unsigned issued, string what);
    if (cycle - issued < BIST_RUN_CYCLES)
      fail($sformatf("partition %0d BIST done read %0d cycles after %s, under the specified run time of %0d cycles",
                     p, cycle - issued, what, BIST_RUN_CYCLES));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int unsigned first_start;
    int unsigned all_start;
    wait_drain();
    fill_min = 10;
    fill_max = 80;
    background++;
    fork
      begin
        traffic(40, 32'h00D0000, 160, 70, 0, 20);
        background--;
      end
    join_none
    cycles(100);

    // One partition under traffic, then all, which partition 3 ignores while busy
    first_start = cycle;
    reg_write(REG_CONTROL, 32'h0000_0008);
    reg_read(REG_PART_STATUS + 8'd3, value);
    wait_status(3, ST_BIST_BUSY, 1000, value);
    reg_expect(REG_PART_STATUS + 8'd2, 32'h0000_0003, 32'h0, "PART_STATUS 2 while partition 3 runs BIST");
    reg_expect(REG_PART_STATUS + 8'd4, 32'h0000_0003, 32'h0, "PART_STATUS 4 while partition 3 runs BIST");
    cycles(1500);
    all_start = cycle;
    reg_write(REG_CONTROL, 32'h0000_00FF);
    wait_status(3, ST_BIST_DONE, 8000, value);
    note($sformatf("BIST in partition 3 done at cycle %0d, STATUS %08h", cycle, value));
    check_bist_time(3, first_start, "its start write");
    if (value[31:16] != 16'h0 || value[ST_BIST_BUSY])
      fail($sformatf("partition 3 BIST STATUS %08h", value));
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      wait_status(p, ST_BIST_DONE, 8000, value);
      if (value[31:16] != 16'h0 || value[ST_BIST_BUSY])
        fail($sformatf("partition %0d BIST STATUS %08h", p, value));
      if (p != 3)
        check_bist_time(p, all_start, "the start write to every partition");
    end
    note($sformatf("BIST in every partition done at cycle %0d", cycle));
    wait_background();
    wait_idle();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_PART_STATUS + 8'(p), 32'hFFFF_0003, 32'h0000_0002, "PART_STATUS after BIST");
    traffic(4, 32'h00D0000, 160, 70, 0, 20);
    wait_idle();
    test_shift_phases();
  endtask

  // ===========================================================================
  // Scan shift phases
  // ===========================================================================

  localparam int SHIFT_EDGES     = 32;
  localparam int CHAIN_FLOPS_MAX = 300;
  localparam int SHIFT_POWER_ROUNDS = 600;

  // Edges are counted from the first with scan_en high, and shift_ph<k>
  // passes edge k of every four. The ports are sampled while test_clk is low.
  logic [PARTS-1:0] shift_ready [SHIFT_EDGES];
  logic [PARTS-1:0] shift_rsp   [SHIFT_EDGES];

  task automatic shift_sample(int edge_index);
    @(posedge test_clk);
    @(negedge test_clk);
    shift_ready[edge_index] = req_ready;
    shift_rsp[edge_index]   = rsp_valid;
  endtask

  // Scan chains are not stitched in the RTL, so the phases are seen through
  // functional flops. rst_n reaches every req_ready through the top's
  // distribution flop and then the partition's registered reset copy, and
  // requests move req_ready and rsp_valid only at the partition's own edges.
  task automatic shift_columns();
    int               changes [PARTS];
    logic [PARTS-1:0] start_ready;

    // rst_n falls after edge 5 and rises after edge 13, so the distribution
    // flop takes it at edges 8 and 16, and each partition's reset copy at the
    // next edge of its column (9 to 12)
    /* verilator unroll_disable */
    for (int e = 0; e < SHIFT_EDGES; e++) begin
      shift_sample(e);
      if (e == 5)
        rst_n = 1'b0;
      if (e == 13)
        rst_n = 1'b1;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      int fall;
      fall = p % 4 == 0 ? 12 : 8 + p % 4;
      if (!shift_ready[fall - 1][p] || shift_ready[fall][p])
        fail($sformatf("shift: core%0d req_ready %0d at edge %0d and %0d at edge %0d, rst_n taken on shift_ph0 at edge 8 and on shift_ph%0d at edge %0d expected",
                       p, shift_ready[fall - 1][p], fall - 1, shift_ready[fall][p], fall, p % 4, fall));
      /* verilator unroll_disable */
      for (int e = fall + 1; e < 16; e++)
        if (shift_ready[e][p])
          fail($sformatf("shift: core%0d req_ready high at edge %0d, before the release at edge 16", p, e));
      if (!shift_ready[31][p])
        fail($sformatf("shift: core%0d req_ready still low 16 edges after the release", p));
      /* verilator unroll_disable */
      for (int e = 16; e < 32; e++)
        if (shift_ready[e][p] && !shift_ready[e - 1][p] && e % 4 != 0 && e % 4 != p % 4)
          fail($sformatf("shift: core%0d req_ready rose at edge %0d, which clocks neither the top nor column %0d",
                         p, e, p % 4));
    end

    // Mask-0 requests on one slot, with rsp_ready low. The first beat is
    // never taken, so the queue fills and req_ready falls.
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      req_addr[p]  = '0;
      req_mask[p]  = '0;
      req_slot[p]  = 5'd17;
      req_valid[p] = 1'b1;
      changes[p]   = 0;
    end
    start_ready = req_ready;
    /* verilator unroll_disable */
    for (int e = 0; e < SHIFT_EDGES; e++) begin
      shift_sample(e);
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++) begin
        if (shift_ready[e][p] != (e == 0 ? start_ready[p] : shift_ready[e - 1][p]) ||
            shift_rsp[e][p] != (e == 0 ? 1'b0 : shift_rsp[e - 1][p])) begin
          changes[p]++;
          if ((e + SHIFT_EDGES) % 4 != p % 4)
            fail($sformatf("shift: core%0d port changed at edge %0d, not an edge of shift_ph%0d", p, e + SHIFT_EDGES, p % 4));
        end
      end
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      if (!shift_rsp[31][p] || shift_ready[31][p])
        fail($sformatf("shift: core%0d rsp_valid %0d and req_ready %0d after 32 edges of mask-0 requests, 1 and 0 expected",
                       p, shift_rsp[31][p], shift_ready[31][p]));
    end
    note($sformatf("shift: port changes by partition %0d %0d %0d %0d %0d %0d %0d %0d",
                   changes[0], changes[1], changes[2], changes[3], changes[4], changes[5], changes[6], changes[7]));
  endtask

  // Back to func through capture, with both resets, then a little traffic
  task automatic return_to_func();
    @(negedge test_clk);
    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (4) @(negedge test_clk);
    req_valid = '0;
    @(negedge clk);
    test_mode  = 1'b0;
    models_off = 1'b0;
    reg_rst_pending = 1'b1;
    reg_rst_at      = reg_cycle + 1;
    reg_rel_pending = 1'b1;
    reg_rel_at      = reg_rst_at + REG_RESET_CYCLES;
    core_reset(1);
    while (reg_rst_pending || reg_rel_pending)
      @(posedge clk);
    reg_checks_on = 1'b1;
    reg_expect(REG_ID, '1, ID_VALUE, "ID after shift");
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      reg_expect(REG_PART_STATUS + 8'(p), 32'h0000_0017, 32'h0000_0010, "PART_STATUS after shift and reset");
    wait_drain();
    traffic(4, 32'h00D4000, 96, 70, 0, 20);
    wait_idle();
  endtask

  // Scan shift activity for the shift-mode power run. Every scan input takes
  // a random bit on every test_clk edge, so about half the chain flops toggle
  // on their phase. Nothing is checked during the shift, since the RTL has no
  // chains. The resets that follow put a netlist's shifted state back.
  task automatic test_shift();
    logic [CHAINS+31:0] bits;
    wait_idle();
    @(negedge clk);
    models_off     = 1'b1;
    req_valid      = '0;
    rsp_ready      = '0;
    mem_req_ready  = 1'b0;
    mem_fill_valid = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(negedge test_clk);
    scan_en       = 1'b1;
    reg_checks_on = 1'b0;
    /* verilator unroll_disable */
    for (int e = 0; e < 4 * SHIFT_POWER_ROUNDS; e++) begin
      /* verilator unroll_disable */
      for (int w = 0; w < CHAINS; w += 32)
        bits[w +: 32] = $urandom;
      scan_in = bits[CHAINS-1:0];
      @(posedge test_clk);
      @(negedge test_clk);
    end
    scan_in = '0;
    return_to_func();
  endtask

  // The macros are off while scan_en is high, so the unit is reset in func
  // mode afterwards.
  task automatic test_shift_phases();
    logic               stitched;
    logic [CHAINS-1:0]  last_out;
    wait_idle();

    // Ports held by this sequence
    @(negedge clk);
    models_off     = 1'b1;
    req_valid      = '0;
    rsp_ready      = '0;
    mem_req_ready  = 1'b0;
    mem_fill_valid = 1'b0;

    // Capture, then shift after one test_clk edge with scan_en low
    test_mode = 1'b1;
    repeat (3) @(negedge test_clk);
    scan_en = 1'b1;
    note("shift mode, test_clk at 2.5 ns");

    // Ones shifted through every chain reach scan_out only in a netlist with
    // stitched chains, and the old chain contents leave on the phase edges
    // meanwhile. There every top flop, the reset distribution flop and the
    // register port among them, takes chain data, so the functional checks
    // below are left out. The flush is a whole number of phase rounds, so
    // the edge count below keeps its phase.
    reg_checks_on = 1'b0;
    scan_in       = '1;
    last_out      = scan_out;
    /* verilator unroll_disable */
    for (int e = 0; e < 4 * (CHAIN_FLOPS_MAX + 4); e++) begin
      @(posedge test_clk);
      @(negedge test_clk);
      if (e % 4 != 0 && scan_out[PARTS*PART_CHAINS +: TOP_CHAINS] !== last_out[PARTS*PART_CHAINS +: TOP_CHAINS])
        fail($sformatf("shift: a top chain output changed at edge %0d, not a shift_ph0 edge", e));
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++)
        if (e % 4 != p % 4 && scan_out[PART_CHAINS*p +: PART_CHAINS] !== last_out[PART_CHAINS*p +: PART_CHAINS])
          fail($sformatf("shift: a chain output of partition %0d changed at edge %0d, not a shift_ph%0d edge", p, e, p % 4));
      last_out = scan_out;
    end
    stitched = |scan_out;
    scan_in  = '0;
    if (stitched)
      note("shift: scan chains are stitched, so only the chain outputs were checked");
    else
      shift_columns();
    return_to_func();
  endtask

  // Functional traffic in capture mode, where every flop runs on test_clk
  task automatic test_capture();
    wait_idle();
    @(negedge clk);
    test_on_clk = 1'b1;
    test_clk    = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    note("capture mode, test_clk on the core clock");
    reg_rst_pending = 1'b1;
    reg_rst_at      = reg_cycle + 1;
    reg_rel_pending = 1'b1;
    reg_rel_at      = reg_rst_at + REG_RESET_CYCLES;
    core_reset(2);
    reg_expect(REG_ID, '1, ID_VALUE, "ID in capture mode");
    wait_drain();
    traffic(4, 32'h00F0000, 128, 70, 0, 20);
    wait_idle();
    reg_expect(REG_TABLE, 32'h0000_013F, 32'h0, "TABLE in capture mode");
  endtask

  task automatic test_stress();
    wait_drain();
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      rsp_ready_pct = 50 + 25 * round;
      mem_ready_pct = 100 - 25 * round;
      req_gap_pct   = 10;
      fill_min      = 1;
      fill_max      = 100 + 100 * round;
      fill_gap_max  = 1 + 20 * round;
      traffic(8, 32'h00E0000 + round * 64, 96, 70, 20, 30);
      wait_idle();
      generation++;
      reg_write(REG_CONTROL, 32'h0000_FF00);
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++) begin
        logic [31:0] value;
        wait_status(p, ST_INV_DONE, 2000, value);
        if (value[ST_INV_BUSY])
          fail($sformatf("partition %0d STATUS %08h: invalidate done but still busy", p, value));
      end
    end

    // Twelve lines in two sets, fills back to back, so victims are chosen while
    // hits of the same set wait behind fill beats for the banks
    rsp_ready_pct = 100;
    mem_ready_pct = 100;
    req_gap_pct   = 0;
    fill_min      = 1;
    fill_max      = 6;
    fill_gap_max  = 2;
    pool_stride   = 16;
    traffic(12, 32'h00E1005, 12, 100, 0, 20);
    wait_idle();
    pool_stride   = 1;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    /* verilator unroll_disable */
    for (int id = 0; id < MT_ENTRIES; id++) begin
      out_valid[id]   = 1'b0;
      out_stale[id]   = 1'b0;
      out_line[id]    = '0;
      out_age[id]     = 0;
      out_accept[id]  = 0;
      out_due0[id]    = 0;
      out_due1[id]    = 0;
      out_sent0[id]   = 1'b0;
      out_free_at[id] = 0;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      offered[p]      = '0;
      accept_count[p] = 0;
      rsp_hold[p]     = 0;
      accept_first[p] = 0;
      accept_last[p]  = 0;
      stalled_slot[p] = '0;
      stalled_half[p] = 1'b0;
      stalled_mask[p] = '0;
      stalled_data[p] = '0;
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++)
        slot_busy[p][s] = 0;
    end
    reg_current = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 40000;
    void'($urandom(seed));
    $display("glu_top_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    scan_noise = $test$plusargs("scan_noise");

    if (test_name != "reset_start")
      start_bench();

    case (test_name)
      "workload":     test_workload();
      "hit_latency":  test_hit_latency();
      "miss_burst":   test_miss_burst();
      "backpressure": test_backpressure();
      "table_full":   begin test_table_full(); test_table_refill(); end
      "table_refill": test_table_refill();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "reset_sweep":  test_reset_sweep();
      "reset_start":  test_reset_start();
      "registers":    test_registers();
      "bist":         test_bist();
      "stress":       test_stress();
      "shift":        test_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("capture"))
      test_capture();

    wait_idle();
    if (warps_completed == 0)
      fail("no warp completed");
    $display("glu_top_tb: %0d warps accepted, %0d completed, %0d response beats checked, %0d dropped by reset",
             warps_accepted, warps_completed, beats_checked, lost_in_reset);
    $display("glu_top_tb: %0d memory requests, %0d core resets, %0d register transfers, %0d cycles",
             mem_requests, core_resets, reg_done, cycle);
    if (scan_noise && scan_noise_edges == 0)
      fail("+scan_noise drove no scan_in edge");
    if (scan_noise)
      $display("glu_top_tb: scan_in took random values at %0d core clock edges, %0d of them in capture mode",
               scan_noise_edges, scan_noise_capture);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
