// =============================================================================
// glu_bist.sv : March C- memory BIST for the partition macros
// =============================================================================

module glu_bist #(
  parameter int BANKS        = glu_pkg::BANKS,
  parameter int BANK_ROWS    = glu_pkg::BANK_ROWS,
  parameter int READ_LATENCY = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         busy,
  output logic                         done_pulse,
  output logic [2+BANKS+4-1:0]         fail,
  output logic                         bist_active,

  // Tags
  output logic                         tag_rd_en,
  output logic [4:0]                   tag_rd_addr,
  output logic                         tag_wr_en,
  output logic [4:0]                   tag_wr_addr,
  output logic [45:0]                  tag_wr_data,
  input  logic [2*46-1:0]              tag_rd_data,

  // Data banks
  output logic                         bank_en,
  output logic                         bank_we,
  output logic [$clog2(BANK_ROWS)-1:0] bank_addr,
  output logic [63:0]                  bank_wdata,
  input  logic [BANKS*64-1:0]          bank_rdata,

  // Return buffer
  output logic                         rbuf_rd_en,
  output logic [5:0]                   rbuf_rd_addr,
  output logic                         rbuf_wr_en,
  output logic [5:0]                   rbuf_wr_addr,
  output logic [63:0]                  rbuf_wr_data,
  input  logic [4*64-1:0]              rbuf_rd_data
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int MACROS       = 2 + BANKS + 4;
  localparam int ROW_W        = $clog2(BANK_ROWS);
  localparam int GROUPS       = 8;
  localparam int GROUP_W      = 64 / GROUPS;
  localparam int LAST_ROW     = BANK_ROWS - 1;
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = READ_LATENCY + 2;

  // Macro kinds, used as bit positions of the check flags
  localparam int TAG  = 0;
  localparam int BANK = 1;
  localparam int RBUF = 2;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // March C- elements:
  //   0 up w0   1 up r0,w1   2 up r1,w0   3 down r0,w1   4 down r1,w0   5 up r0
  // run once on a solid background and once on a checkerboard. Every macro
  // kind steps through the same row counter. Tags and return buffer sit idle
  // once the counter passes their depth, and a down element takes the
  // complement of the counter as the row, which is exact for power-of-two
  // depths.

  logic                running;
  logic                draining;
  logic [2:0]          drain_count;
  logic                background;
  logic [2:0]          element;
  logic [ROW_W-1:0]    row;
  logic                phase;

  logic                two_operations;
  logic                last_operation;
  logic                read_now;
  logic                write_now;
  logic                descending;
  logic                read_value;
  logic                write_value;
  logic                parity;
  logic [ROW_W-1:0]    macro_row;
  logic                tag_in_range;
  logic                rbuf_in_range;

  always_comb begin
    two_operations = element != 3'd0 && element != 3'd5;
    read_now       = running && (element == 3'd5 || two_operations && !phase);
    write_now      = running && (element == 3'd0 || two_operations && phase);
    descending     = element == 3'd3 || element == 3'd4;
    read_value     = element == 3'd2 || element == 3'd4;
    write_value    = element == 3'd1 || element == 3'd3;
    macro_row      = descending ? ~row : row;
    tag_in_range   = row < ROW_W'(32);
    rbuf_in_range  = row < ROW_W'(64);
    last_operation = background && element == 3'(LAST_ELEMENT) && row == ROW_W'(LAST_ROW);
  end

  assign parity = row[0] ^ descending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 3'd0;
      background  <= 1'b0;
      element     <= 3'd0;
      row         <= '0;
      phase       <= 1'b0;
    end else if (!running && !draining) begin
      if (start) begin
        running    <= 1'b1;
        background <= 1'b0;
        element    <= 3'd0;
        row        <= '0;
        phase      <= 1'b0;
      end
    end else if (running) begin
      if (two_operations && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        row   <= row + 1'b1;
        if (row == ROW_W'(LAST_ROW)) begin
          if (element == 3'(LAST_ELEMENT)) begin
            element    <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
        if (last_operation) begin
          running     <= 1'b0;
          draining    <= 1'b1;
          drain_count <= 3'd0;
        end
      end
    end else begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 3'(DRAIN_CYCLES - 1))
        draining <= 1'b0;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      busy       <= running || draining && drain_count != 3'(DRAIN_CYCLES - 1);
      done_pulse <= draining && drain_count == 3'(DRAIN_CYCLES - 1);
    end
  end

  assign bist_active = busy;

  // ===========================================================================
  // Macro side
  // ===========================================================================

  // Enables are reset. Rows and data follow the reset sequencer, so they are
  // known one cycle after reset and need no reset of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_rd_en  <= 1'b0;
      tag_wr_en  <= 1'b0;
      bank_en    <= 1'b0;
      bank_we    <= 1'b0;
      rbuf_rd_en <= 1'b0;
      rbuf_wr_en <= 1'b0;
    end else begin
      tag_rd_en  <= read_now && tag_in_range;
      tag_wr_en  <= write_now && tag_in_range;
      bank_en    <= read_now || write_now;
      bank_we    <= write_now;
      rbuf_rd_en <= read_now && rbuf_in_range;
      rbuf_wr_en <= write_now && rbuf_in_range;
    end
  end

  // Background word: zero, or alternating columns that invert on odd rows.
  // Every even column carries one bit and every odd column the other.
  logic [ROW_W-1:0] row_out;
  logic             write_even;
  logic             write_odd;
  logic [63:0]      word_out;

  always_ff @(posedge clk) begin
    row_out    <= macro_row;
    write_even <= write_value ^ (background & ~parity);
    write_odd  <= write_value ^ (background & parity);
  end

  assign word_out = {32{write_odd, write_even}};

  assign tag_rd_addr  = row_out[4:0];
  assign tag_wr_addr  = row_out[4:0];
  assign tag_wr_data  = word_out[45:0];
  assign bank_addr    = row_out;
  assign bank_wdata   = word_out;
  assign rbuf_rd_addr = row_out[5:0];
  assign rbuf_wr_addr = row_out[5:0];
  assign rbuf_wr_data = word_out;

  // ===========================================================================
  // Compare
  // ===========================================================================

  // The expected word is one bit for even and one for odd columns. It travels
  // beside the read, one stage for the output register and READ_LATENCY
  // stages for the macro.
  logic [2:0] check        [READ_LATENCY+1];
  logic       expected_even[READ_LATENCY+1];
  logic       expected_odd [READ_LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= READ_LATENCY; stage++)
        check[stage] <= 3'b000;
    end else begin
      check[0][TAG]  <= read_now && tag_in_range;
      check[0][BANK] <= read_now;
      check[0][RBUF] <= read_now && rbuf_in_range;
      for (int stage = 1; stage <= READ_LATENCY; stage++)
        check[stage] <= check[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    expected_even[0] <= read_value ^ (background & ~parity);
    expected_odd[0]  <= read_value ^ (background & parity);
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      expected_even[stage] <= expected_even[stage-1];
      expected_odd[stage]  <= expected_odd[stage-1];
    end
  end

  logic [63:0] expected_word;

  assign expected_word = {32{expected_odd[READ_LATENCY], expected_even[READ_LATENCY]}};

  logic [2:0] check_last;
  logic       check_tag;
  logic       check_bank;
  logic       check_rbuf;

  assign check_last = check[READ_LATENCY];
  assign check_tag  = check_last[TAG];
  assign check_bank = check_last[BANK];
  assign check_rbuf = check_last[RBUF];

  // The compare is split at byte groups so that the macro output, which
  // arrives late in the cycle, sees only an XOR and an 8-input OR.
  logic [GROUPS-1:0] mismatch_next[MACROS];
  logic [GROUPS-1:0] mismatch     [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++)
      mismatch_next[macro] = '0;

    for (int tag = 0; tag < 2; tag++) begin
      for (int bit_index = 0; bit_index < 46; bit_index++) begin
        mismatch_next[tag][bit_index / GROUP_W] |= check_tag & (tag_rd_data[46*tag + bit_index] ^ expected_word[bit_index]);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        mismatch_next[2+bank][bit_index / GROUP_W] |= check_bank & (bank_rdata[64*bank + bit_index] ^ expected_word[bit_index]);
      end
    end

    for (int buffer = 0; buffer < 4; buffer++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        mismatch_next[2+BANKS+buffer][bit_index / GROUP_W] |= check_rbuf & (rbuf_rd_data[64*buffer + bit_index] ^ expected_word[bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int macro = 0; macro < MACROS; macro++)
        mismatch[macro] <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++)
        mismatch[macro] <= mismatch_next[macro];
    end
  end

  // Fail bits stay until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !running && !draining) begin
      fail <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++)
        fail[macro] <= fail[macro] || |mismatch[macro];
    end
  end

endmodule
