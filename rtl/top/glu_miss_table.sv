// =============================================================================
// glu_miss_table.sv : shared miss table and packet-memory port
// =============================================================================

module glu_miss_table
  import glu_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Misses from the spine ports
  input  logic [PARTS-1:0]               edge_miss_valid,
  input  logic [PARTS-1:0][LINE_W-1:0]   edge_miss_addr,
  output logic [PARTS-1:0]               credit_return,
  output logic                           table_full,

  // Fill broadcast, one bus for each row of partitions
  output logic [1:0][3:0]                row_fill_valid,
  output logic [1:0]                     row_fill_beat,
  output logic [1:0][LINE_W-1:0]         row_fill_addr,
  output logic [1:0][FILL_W-1:0]         row_fill_data,

  // Packet memory
  output logic                           mem_req_valid,
  input  logic                           mem_req_ready,
  output logic [LINE_W-1:0]              mem_req_addr,
  output logic [MT_ID_W-1:0]             mem_req_id,
  input  logic                           mem_fill_valid,
  input  logic [MT_ID_W-1:0]             mem_fill_id,
  input  logic                           mem_fill_beat,
  input  logic [FILL_W-1:0]              mem_fill_data,

  // Status
  input  logic                           drops_clear,
  output logic [15:0]                    fill_drops,
  output logic [5:0]                     entries_used,
  output logic                           drain_active
);

  localparam int PART_W  = $clog2(PARTS);
  localparam int COUNT_W = $clog2(MT_ENTRIES + 1);

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    ISSUED  = 2'd1,
    BEAT0   = 2'd2
  } entry_state_t;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic         [MT_ENTRIES-1:0] entry_valid;
  entry_state_t                  entry_state [MT_ENTRIES];
  logic         [LINE_W-1:0]     entry_addr  [MT_ENTRIES];
  logic         [PARTS-1:0]      entry_mask  [MT_ENTRIES];
  logic         [COUNT_W-1:0]    free_count;

  // ---------------------------------------------------------------------------
  // Post-reset drain
  // ---------------------------------------------------------------------------

  // Fills of requests issued before the reset can still arrive, so nothing is
  // issued and every beat is dropped until FILL_LATENCY_MAX cycles have passed.
  localparam int DRAIN_W = $clog2(FILL_LATENCY_MAX) + 1;

  logic [DRAIN_W-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_count <= '0;
    else if (drain_active)
      drain_count <= drain_count + 1'b1;
  end

  assign drain_active = (drain_count != DRAIN_W'(FILL_LATENCY_MAX));

  // ---------------------------------------------------------------------------
  // Partition queues
  // ---------------------------------------------------------------------------

  logic [PARTS-1:0]             queue_not_empty;
  logic [PARTS-1:0][LINE_W-1:0] queue_head;
  logic [PARTS-1:0]             grant;

  for (genvar p = 0; p < PARTS; p++) begin : gen_queue
    glu_table_fifo #(
      .DEPTH (CREDITS),
      .WIDTH (LINE_W)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (edge_miss_valid[p]),
      .push_data (edge_miss_addr[p]),
      .pop       (grant[p]),
      .not_empty (queue_not_empty[p]),
      .head      (queue_head[p])
    );
  end

  // A popped slot returns its credit to the spine port one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= grant;
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  // A miss is granted only while a free entry is certain to be left for it.
  // The test is made a cycle early, counting the miss in the compare stage
  // and the grant made in that cycle, so the compare stage never stalls and
  // the arbiter does not wait for the compare result.
  logic                    grant_allowed;
  logic [PARTS-1:0]        grant_requests;
  logic [PARTS-1:0]        grant_masked;
  logic [PARTS-1:0]        priority_mask;
  logic                    grant_any;
  logic [PART_W-1:0]       grant_index;
  logic [LINE_W-1:0]       grant_addr;

  logic                    compare_valid;
  logic [PART_W-1:0]       compare_part;
  logic [LINE_W-1:0]       compare_addr;

  // priority_mask marks the partitions above the last grant
  assign grant_requests = queue_not_empty & {PARTS{grant_allowed}};
  assign grant_masked   = grant_requests & priority_mask;
  assign grant_any      = |grant_requests;

  always_comb begin
    if (|grant_masked)
      grant = grant_masked & (~grant_masked + 1'b1);
    else
      grant = grant_requests & (~grant_requests + 1'b1);
  end

  always_comb begin
    grant_index = '0;
    grant_addr  = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (grant[p]) begin
        grant_index = grant_index | PART_W'(p);
        grant_addr  = grant_addr | queue_head[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      compare_valid <= 1'b0;
      grant_allowed <= 1'b0;
    end else begin
      grant_allowed <= (free_count > COUNT_W'(compare_valid) + COUNT_W'(grant_any));
      compare_valid <= grant_any;
      if (grant_any)
        priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      compare_part <= grant_index;
      compare_addr <= grant_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill port and lookup
  // ---------------------------------------------------------------------------

  // The beat's id is registered one-hot, so the lookup is an AND-OR
  // rather than a 32-way multiplexer on a heavily loaded select
  logic                  port_fill_valid;
  logic [MT_ENTRIES-1:0] port_fill_select;
  logic                  port_fill_beat;
  logic [FILL_W-1:0]     port_fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_fill_valid <= 1'b0;
    else
      port_fill_valid <= mem_fill_valid;
  end

  always_ff @(posedge clk) begin
    if (mem_fill_valid) begin
      port_fill_select <= MT_ENTRIES'(1) << mem_fill_id;
      port_fill_beat   <= mem_fill_beat;
      port_fill_data   <= mem_fill_data;
    end
  end

  logic              fill_expected;
  logic              fill_accept;
  logic              fill_drop;
  logic              fill_first;
  logic              fill_last;
  logic [PARTS-1:0]  fill_waiting;
  logic [LINE_W-1:0] fill_line;

  always_comb begin
    fill_expected = 1'b0;
    fill_waiting  = '0;
    fill_line     = '0;
    for (int e = 0; e < MT_ENTRIES; e++) begin
      if (port_fill_select[e]) begin
        if (port_fill_beat)
          fill_expected = fill_expected | (entry_valid[e] & (entry_state[e] == BEAT0));
        else
          fill_expected = fill_expected | (entry_valid[e] & (entry_state[e] == ISSUED));
        fill_waiting = fill_waiting | entry_mask[e];
        fill_line    = fill_line | entry_addr[e];
      end
    end
  end

  assign fill_accept = port_fill_valid & !drain_active & fill_expected;
  assign fill_drop   = port_fill_valid & !fill_accept;
  assign fill_first  = fill_accept & !port_fill_beat;
  assign fill_last   = fill_accept & port_fill_beat;

  // ---------------------------------------------------------------------------
  // Row broadcast
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic row_load;

    assign row_load = fill_accept & (|fill_waiting[4*row +: 4]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        row_fill_valid[row] <= '0;
      else
        row_fill_valid[row] <= fill_waiting[4*row +: 4] & {4{fill_accept}};
    end

    always_ff @(posedge clk) begin
      if (row_load) begin
        row_fill_beat[row] <= port_fill_beat;
        row_fill_addr[row] <= fill_line;
        row_fill_data[row] <= port_fill_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare, merge and allocate
  // ---------------------------------------------------------------------------

  // An entry takes merges until its first beat is broadcast, which includes
  // the cycle of that beat's lookup. At most one mergeable entry holds a line,
  // so the match is one-hot, and the beat in lookup is taken out of it at the
  // end to keep the fill lookup off the compare path.
  logic [MT_ENTRIES-1:0] entry_match;
  logic                  match_any;
  logic                  match_first_beat;
  logic                  merge;
  logic                  allocate;
  logic [MT_ID_W-1:0]    free_index;

  always_comb begin
    for (int e = 0; e < MT_ENTRIES; e++)
      entry_match[e] = entry_valid[e] & (entry_state[e] != BEAT0) & (entry_addr[e] == compare_addr);
  end

  assign match_any        = |entry_match;
  assign match_first_beat = fill_first & (|(entry_match & port_fill_select));
  assign merge            = compare_valid & match_any & !match_first_beat;
  assign allocate         = compare_valid & !merge;

  // Lowest free entry
  always_comb begin
    free_index = '0;
    for (int e = MT_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e])
        free_index = MT_ID_W'(e);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue order and memory request
  // ---------------------------------------------------------------------------

  logic               issue_not_empty;
  logic [MT_ID_W-1:0] issue_head;
  logic               issue_pop;
  logic               next_valid;
  logic [MT_ID_W-1:0] next_id;
  logic               next_load;
  logic               request_load;
  logic               mem_req_taken;

  glu_table_fifo #(
    .DEPTH (MT_ENTRIES),
    .WIDTH (MT_ID_W)
  ) u_issue_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (allocate),
    .push_data (free_index),
    .pop       (issue_pop),
    .not_empty (issue_not_empty),
    .head      (issue_head)
  );

  // The next id is staged in a flop ahead of the request register, so the
  // line address is read with a registered select and not behind the queue
  // read. Both stages move every cycle while mem_req_ready is high.
  assign mem_req_taken = mem_req_valid & mem_req_ready;
  assign request_load  = !mem_req_valid | mem_req_ready;
  assign next_load     = !next_valid | request_load;
  assign issue_pop     = next_load & issue_not_empty & !drain_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (next_load)
      next_valid <= issue_pop;
  end

  always_ff @(posedge clk) begin
    if (issue_pop)
      next_id <= issue_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_id    <= '0;
      mem_req_addr  <= '0;
    end else if (request_load) begin
      mem_req_valid <= next_valid;
      if (next_valid) begin
        mem_req_id   <= next_id;
        mem_req_addr <= entry_addr[next_id];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------

  // The three events of a cycle never change the same field of one entry:
  // an allocation takes a free entry, a merge skips an entry whose first
  // beat is in lookup, and a beat is only taken by an issued entry.
  logic [PARTS-1:0] compare_onehot;

  assign compare_onehot = PARTS'(1) << compare_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < MT_ENTRIES; e++) begin
        if (allocate && (free_index == MT_ID_W'(e)))
          entry_valid[e] <= 1'b1;
        else if (fill_last && port_fill_select[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  // The lowest free entry takes the line, state and mask of every miss in
  // the compare stage, whether it is allocated or not. This is harmless while
  // the entry is not valid, and keeps the compare result off these enables.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MT_ENTRIES; e++) begin
      if (compare_valid && !entry_valid[e] && (free_index == MT_ID_W'(e)))
        entry_state[e] <= WAITING;
      else if (mem_req_taken && (mem_req_id == MT_ID_W'(e)))
        entry_state[e] <= ISSUED;
      else if (fill_first && port_fill_select[e])
        entry_state[e] <= BEAT0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MT_ENTRIES; e++) begin
      if (compare_valid && !entry_valid[e] && (free_index == MT_ID_W'(e))) begin
        entry_addr[e] <= compare_addr;
        entry_mask[e] <= compare_onehot;
      end else if (compare_valid && entry_match[e] && !(fill_first && port_fill_select[e])) begin
        entry_mask[e] <= entry_mask[e] | compare_onehot;
      end
    end
  end

  // Free entries, at most one taken and one freed a cycle
  logic [COUNT_W-1:0] free_next;

  always_comb begin
    case ({allocate, fill_last})
      2'b10:   free_next = free_count - 1'b1;
      2'b01:   free_next = free_count + 1'b1;
      default: free_next = free_count;
    endcase
  end

  // The full flag counts the miss in the compare stage as allocated, so it
  // comes from flops alone and stays off the compare path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(MT_ENTRIES);
      table_full <= 1'b0;
    end else begin
      free_count <= free_next;
      table_full <= (free_count <= COUNT_W'(compare_valid));
    end
  end

  assign entries_used = 6'(MT_ENTRIES) - 6'(free_count);

  // ---------------------------------------------------------------------------
  // Dropped beats
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_drops <= '0;
    else if (drops_clear)
      fill_drops <= '0;
    else if (fill_drop && (fill_drops != 16'hFFFF))
      fill_drops <= fill_drops + 1'b1;
  end

endmodule
