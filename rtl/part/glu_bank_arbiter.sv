// =============================================================================
// glu_bank_arbiter.sv : hit queue and data bank arbiter
// =============================================================================

module glu_bank_arbiter
  import glu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Hits from the compare stage
  input  logic                     push,
  input  logic [SET_W-1:0]         push_set,
  input  logic [1:0]               push_way,
  input  logic [LANES-1:0]         push_lanes,
  input  logic [LANES*4-1:0]       push_offsets,
  input  logic [SLOT_W-1:0]        push_slot,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                     pop,

  // Ways in use for the victim choice
  input  logic [SET_W-1:0]         protect_set,
  output logic [WAYS-1:0]          protect_ways,

  // Fill beat write, which has priority over reads
  input  logic                     fill_pending,
  input  logic                     fill_write,
  input  logic                     fill_write_beat,
  input  logic [SET_W-1:0]         fill_write_set,
  input  logic [1:0]               fill_write_way,
  input  logic [FILL_W-1:0]        fill_write_data,

  // Data banks
  output logic [BANKS-1:0]                     bank_en,
  output logic [BANKS-1:0]                     bank_we,
  output logic [BANKS*$clog2(BANK_ROWS)-1:0]   bank_addr,
  output logic [BANKS*64-1:0]                  bank_wdata,

  // Crossbar stage
  output logic                     xbar_valid,
  output logic [SLOT_W-1:0]        xbar_slot,
  output logic                     xbar_half,
  output logic [HALF_LANES-1:0]    xbar_lanes,
  output logic [HALF_LANES*4-1:0]  xbar_offsets
);

  localparam int GROUPS   = WORDS / BANKS;
  localparam int STEPS    = 2 * GROUPS;
  localparam int ROW_W    = $clog2(BANK_ROWS);
  localparam int PTR_W    = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Bank steps of a line request
  // ---------------------------------------------------------------------------

  // Step s = half * GROUPS + group reads that row group in every bank holding
  // a word wanted by a lane of the half. Half 0 comes first.
  logic [STEPS*HALF_LANES-1:0] push_step_lanes;
  logic [STEPS*BANKS-1:0]      push_step_banks;

  always_comb begin
    push_step_lanes = '0;
    push_step_banks = '0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF_LANES; i++) begin
        logic [2:0] word;
        int         group;
        int         bank;
        word   = push_offsets[4*(HALF_LANES*h+i)+1 +: 3];
        group  = int'(word) / BANKS;
        bank   = int'(word) % BANKS;
        for (int g = 0; g < GROUPS; g++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (push_lanes[HALF_LANES*h+i] && group == g && bank == b) begin
              push_step_lanes[(h*GROUPS+g)*HALF_LANES + i] = 1'b1;
              push_step_banks[(h*GROUPS+g)*BANKS + b]      = 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hit queue
  // ---------------------------------------------------------------------------

  logic                         entry_valid   [DEPTH];
  logic [SET_W-1:0]             entry_set     [DEPTH];
  logic [1:0]                   entry_way     [DEPTH];
  logic [SLOT_W-1:0]            entry_slot    [DEPTH];
  logic [LANES*4-1:0]           entry_offsets [DEPTH];
  logic [STEPS*HALF_LANES-1:0]  entry_lanes   [DEPTH];
  logic [STEPS*BANKS-1:0]       entry_banks   [DEPTH];
  logic [PTR_W-1:0]             head;
  logic [PTR_W-1:0]             tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
      for (int e = 0; e < DEPTH; e++) begin
        if (push && tail == PTR_W'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && head == PTR_W'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_set[tail]     <= push_set;
      entry_way[tail]     <= push_way;
      entry_slot[tail]    <= push_slot;
      entry_offsets[tail] <= push_offsets;
      entry_lanes[tail]   <= push_step_lanes;
      entry_banks[tail]   <= push_step_banks;
    end
  end

  // A hit keeps its way out of the victim choice until its last bank read.
  always_comb begin
    protect_ways = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (entry_valid[e] && entry_set[e] == protect_set && entry_way[e] == 2'(w)) begin
          protect_ways[w] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step select for the head entry
  // ---------------------------------------------------------------------------

  logic [STEPS-1:0] step_done;
  logic [STEPS-1:0] step_todo;
  logic [STEPS-1:0] step_pick;
  logic [STEPS-1:0] step_left;
  logic             read;
  logic             step_half;
  logic [HALF_LANES-1:0] step_lanes;
  logic [BANKS-1:0] step_banks;
  logic [ROW_W-1:0] read_row;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      step_todo[s] = (entry_lanes[head][s*HALF_LANES +: HALF_LANES] != '0) & ~step_done[s];
    end
  end

  always_comb begin
    step_pick = '0;
    for (int s = STEPS - 1; s >= 0; s--) begin
      if (step_todo[s]) begin
        step_pick    = '0;
        step_pick[s] = 1'b1;
      end
    end
  end

  always_comb begin
    step_half  = 1'b0;
    step_lanes = '0;
    step_banks = '0;
    read_row   = '0;
    for (int s = 0; s < STEPS; s++) begin
      if (step_pick[s]) begin
        step_half  = (s >= GROUPS);
        step_lanes = entry_lanes[head][s*HALF_LANES +: HALF_LANES];
        step_banks = entry_banks[head][s*BANKS +: BANKS];
        read_row   = ROW_W'({entry_way[head], entry_set[head]}) * ROW_W'(GROUPS) + ROW_W'(s % GROUPS);
      end
    end
  end

  assign step_left = step_todo & ~step_pick;
  assign read      = entry_valid[head] & ~fill_pending;
  assign pop       = read & (step_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= '0;
    end else if (pop) begin
      step_done <= '0;
    end else if (read) begin
      step_done <= step_done | step_pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------------------

  logic [ROW_W-1:0] fill_row;

  assign fill_row = ROW_W'({fill_write_way, fill_write_set}) * ROW_W'(GROUPS) +
                    ROW_W'(GROUPS > 1 ? fill_write_beat : 1'b0);

  // A beat carries words 4b to 4b+3, which land in four of the banks.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic fill_bank;
      fill_bank = (BANKS == 4) | (((b / 4) != 0) == fill_write_beat);
      if (fill_write) begin
        bank_en[b]                   = fill_bank;
        bank_we[b]                   = 1'b1;
        bank_addr[ROW_W*b +: ROW_W]  = fill_row;
      end else begin
        bank_en[b]                   = read & step_banks[b];
        bank_we[b]                   = 1'b0;
        bank_addr[ROW_W*b +: ROW_W]  = read_row;
      end
      bank_wdata[64*b +: 64] = fill_write_data[64*(b % 4) +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar stage register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
    end else begin
      xbar_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      xbar_slot    <= entry_slot[head];
      xbar_half    <= step_half;
      xbar_lanes   <= step_lanes;
      xbar_offsets <= step_half ? entry_offsets[head][HALF_LANES*4 +: HALF_LANES*4]
                                : entry_offsets[head][0 +: HALF_LANES*4];
    end
  end

endmodule
