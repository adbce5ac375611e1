// =============================================================================
// glu_part_ctrl.sv : partition registers, BIST and invalidate sequencing
// =============================================================================

module glu_part_ctrl
  import glu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Register bus
  input  logic                     cfg_sel,
  input  logic                     cfg_we,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [CFG_WDATA_W-1:0]   cfg_wdata,
  output logic [CFG_RDATA_W-1:0]   cfg_rdata,

  // Pipeline state and events
  input  logic                     idle,
  input  logic                     count_hit,
  input  logic                     count_miss,
  input  logic                     count_drop,

  // Sequencing
  output logic                     hold,
  output logic                     clear_state,
  output logic                     bist_start,
  input  logic                     bist_done,
  input  logic [2+BANKS+4-1:0]     bist_fail
);

  localparam logic [CFG_ADDR_W-1:0] ADDR_CONTROL = 2'd0;
  localparam logic [CFG_ADDR_W-1:0] ADDR_STATUS  = 2'd1;
  localparam logic [CFG_ADDR_W-1:0] ADDR_HITS    = 2'd2;
  localparam logic [CFG_ADDR_W-1:0] ADDR_DROPS   = 2'd3;

  typedef enum logic [1:0] {
    SEQ_RUN   = 2'd0,
    SEQ_DRAIN = 2'd1,
    SEQ_BIST  = 2'd2,
    SEQ_CLEAR = 2'd3
  } seq_state_t;

  seq_state_t          seq;
  logic                run_bist;
  logic                bist_done_flag;
  logic                inv_done_flag;
  logic [15:0]         fail_flags;
  logic [15:0]         hit_count;
  logic [15:0]         miss_count;
  logic [15:0]         drop_count;
  logic                event_hit;
  logic                event_miss;
  logic                event_drop;
  logic                write_control;
  logic                start_bist;
  logic                start_invalidate;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  // A start while a command is running is ignored. BIST wins when both bits are set.
  assign write_control    = cfg_sel & cfg_we & (cfg_addr == ADDR_CONTROL) & (seq == SEQ_RUN);
  assign start_bist       = write_control & cfg_wdata[0];
  assign start_invalidate = write_control & ~cfg_wdata[0] & cfg_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq            <= SEQ_RUN;
      run_bist       <= 1'b0;
      bist_done_flag <= 1'b0;
      inv_done_flag  <= 1'b0;
      fail_flags     <= '0;
    end else begin
      case (seq)
        SEQ_RUN: begin
          if (start_bist) begin
            seq            <= SEQ_DRAIN;
            run_bist       <= 1'b1;
            bist_done_flag <= 1'b0;
            fail_flags     <= '0;
          end else if (start_invalidate) begin
            seq            <= SEQ_DRAIN;
            run_bist       <= 1'b0;
            inv_done_flag  <= 1'b0;
          end
        end
        SEQ_DRAIN: begin
          if (idle && run_bist) begin
            seq <= SEQ_BIST;
          end else if (idle) begin
            seq <= SEQ_CLEAR;
          end
        end
        SEQ_BIST: begin
          if (bist_done) begin
            seq        <= SEQ_CLEAR;
            fail_flags <= 16'(bist_fail);
          end
        end
        default: begin
          seq <= SEQ_RUN;
          if (run_bist) begin
            bist_done_flag <= 1'b1;
          end else begin
            inv_done_flag  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign hold        = seq != SEQ_RUN;
  assign bist_start  = (seq == SEQ_DRAIN) & idle & run_bist;
  assign clear_state = seq == SEQ_CLEAR;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Events are registered first, because the hit comes late from the tag macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit  <= 1'b0;
      event_miss <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_hit  <= count_hit;
      event_miss <= count_miss;
      event_drop <= count_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count  <= '0;
      miss_count <= '0;
      drop_count <= '0;
    end else begin
      if (event_hit) begin
        hit_count <= hit_count + 1'b1;
      end
      if (event_miss) begin
        miss_count <= miss_count + 1'b1;
      end
      if (event_drop && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic [CFG_RDATA_W-1:0] status;

  assign status = {fail_flags, 11'd0, idle, inv_done_flag, hold & ~run_bist,
                   bist_done_flag, hold & run_bist};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_sel && !cfg_we) begin
      case (cfg_addr)
        ADDR_STATUS: cfg_rdata <= status;
        ADDR_HITS:   cfg_rdata <= {miss_count, hit_count};
        ADDR_DROPS:  cfg_rdata <= {16'd0, drop_count};
        default:     cfg_rdata <= '0;
      endcase
    end
  end

endmodule
