// =============================================================================
// glu_reg_port.sv : register port and partition register bus
// =============================================================================

module glu_reg_port
  import glu_pkg::*;
(
  // Register port domain
  input  logic                               reg_port_clk,
  input  logic                               reg_port_rst_n,
  input  logic                               reg_req,
  output logic                               reg_ack,
  input  logic                               reg_we,
  input  logic [REG_ADDR_W-1:0]              reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic [31:0]                        reg_rdata,

  // Core domain
  input  logic                               clk,
  input  logic                               rst_n,
  output logic [PARTS-1:0]                   cfg_sel,
  output logic [PARTS-1:0]                   cfg_we,
  output logic [PARTS-1:0][CFG_ADDR_W-1:0]   cfg_addr,
  output logic [PARTS-1:0][CFG_WDATA_W-1:0]  cfg_wdata,
  input  logic [PARTS-1:0][CFG_RDATA_W-1:0]  cfg_rdata,

  // Miss table status
  output logic                               drops_clear,
  input  logic [15:0]                        fill_drops,
  input  logic [5:0]                         entries_used,
  input  logic                               drain_active
);

  localparam logic [31:0] ID_VALUE = 32'h474C_0001;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID         = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL    = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_FILL_DROPS = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_TABLE      = 8'h03;

  localparam logic [CFG_ADDR_W-1:0] CFG_CONTROL = 2'd0;
  localparam logic [CFG_ADDR_W-1:0] CFG_STATUS  = 2'd1;
  localparam logic [CFG_ADDR_W-1:0] CFG_HITS    = 2'd2;

  localparam int PART_W = $clog2(PARTS);

  // Crossing signals
  logic        cross_req;
  logic        cross_ack;
  logic        cross_req_sync;
  logic        cross_ack_sync;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  // ===========================================================================
  // Register port domain
  // ===========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE  = 2'd0,
    PORT_CROSS = 2'd1,
    PORT_DONE  = 2'd2
  } port_state_t;

  port_state_t port_state;

  glu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (reg_port_clk),
    .d   (cross_ack),
    .q   (cross_ack_sync)
  );

  // A request that is already high when a reset starts, and stays high to its
  // end, may have made its core access. The port leaves reset in PORT_DONE for
  // it, and acknowledges it without an access, reading 0. A request raised
  // after reg_req was low in the reset is a new one and leaves in PORT_IDLE.
  logic reset_held;

  always_ff @(posedge reg_port_clk) begin
    reset_held <= !reg_port_rst_n;
  end

  always_ff @(posedge reg_port_clk) begin
    if (!reg_port_rst_n) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      if (reg_req && (!reset_held || port_state == PORT_DONE))
        port_state <= PORT_DONE;
      else
        port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !cross_ack_sync) begin
            cross_req  <= 1'b1;
            port_state <= PORT_CROSS;
          end
        end
        PORT_CROSS: begin
          if (cross_ack_sync) begin
            cross_req  <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= hold_rdata;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          reg_ack <= reg_req;
          if (!reg_req)
            port_state <= PORT_IDLE;
        end
        default: begin
          port_state <= PORT_DONE;
        end
      endcase
    end
  end

  // Held across the crossing, so no reset: a reset here must not change them
  // while the core domain may be reading them
  always_ff @(posedge reg_port_clk) begin
    if (reg_port_rst_n && port_state == PORT_IDLE && reg_req && !cross_ack_sync) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================

  typedef enum logic [1:0] {
    CORE_START  = 2'd0,
    CORE_IDLE   = 2'd1,
    CORE_ACCESS = 2'd2,
    CORE_ACK    = 2'd3
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  access_step;

  glu_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (cross_req_sync)
  );

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_start;

  assign command_start = (core_state == CORE_IDLE) & cross_req_sync;

  always_ff @(posedge clk) begin
    if (command_start) begin
      command_we    <= hold_we;
      command_addr  <= hold_addr;
      command_wdata <= hold_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic              is_control_write;
  logic              is_status_read;
  logic              is_count_read;
  logic              is_part_read;
  logic [PART_W-1:0] part_index;
  logic [31:0]       top_read_value;

  assign is_control_write = command_we & (command_addr == ADDR_CONTROL);
  assign is_status_read   = !command_we & (command_addr[7:3] == 5'b00010);
  assign is_count_read    = !command_we & (command_addr[7:3] == 5'b00011);
  assign is_part_read     = is_status_read | is_count_read;
  assign part_index       = command_addr[PART_W-1:0];

  always_comb begin
    top_read_value = '0;
    if (!command_we) begin
      case (command_addr)
        ADDR_ID:         top_read_value = ID_VALUE;
        ADDR_FILL_DROPS: top_read_value = {16'd0, fill_drops};
        ADDR_TABLE:      top_read_value = {23'd0, drain_active, 2'd0, entries_used};
        default:         top_read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // Every access takes four steps: decode and drive cfg, partition register
  // read, partition data capture, result. A top register uses the same count.
  logic        step_decode;
  logic        step_result;
  logic [31:0] top_read_data;

  assign step_decode = (core_state == CORE_ACCESS) & (access_step == 2'd0);
  assign step_result = (core_state == CORE_ACCESS) & (access_step == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state  <= CORE_START;
      access_step <= '0;
      cross_ack   <= 1'b0;
    end else begin
      case (core_state)
        CORE_START: begin
          if (cross_req_sync) begin
            cross_ack  <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          access_step <= '0;
          if (cross_req_sync)
            core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          access_step <= access_step + 2'd1;
          if (access_step == 2'd3) begin
            if (cross_req_sync) begin
              cross_ack  <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_ACK: begin
          if (!cross_req_sync) begin
            cross_ack  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read data
  logic [PARTS-1:0][CFG_RDATA_W-1:0] part_read_data;

  always_ff @(posedge clk) begin
    part_read_data <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (step_decode)
      top_read_data <= top_read_value;
  end

  // hold_rdata is not reset and is not written while rst_n is low, because the
  // register port can still sample it for a few reg_clk cycles after the
  // acknowledge falls. A request found pending after a reset reads 0.
  always_ff @(posedge clk) begin
    if (rst_n && core_state == CORE_START && cross_req_sync)
      hold_rdata <= '0;
    else if (step_result)
      hold_rdata <= is_part_read ? part_read_data[part_index] : top_read_data;
  end

  // ---------------------------------------------------------------------------
  // Partition register bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel     <= '0;
      cfg_we      <= '0;
      cfg_addr    <= '0;
      cfg_wdata   <= '0;
      drops_clear <= 1'b0;
    end else begin
      drops_clear <= step_decode & command_we & (command_addr == ADDR_FILL_DROPS);
      for (int p = 0; p < PARTS; p++) begin
        cfg_sel[p]   <= 1'b0;
        cfg_we[p]    <= 1'b0;
        cfg_addr[p]  <= is_count_read ? CFG_HITS : CFG_STATUS;
        cfg_wdata[p] <= '0;
        if (step_decode && is_control_write) begin
          cfg_sel[p]   <= command_wdata[p] | command_wdata[8+p];
          cfg_we[p]    <= 1'b1;
          cfg_addr[p]  <= CFG_CONTROL;
          cfg_wdata[p] <= {{(CFG_WDATA_W-2){1'b0}}, command_wdata[8+p], command_wdata[p]};
        end else if (step_decode && is_part_read && (part_index == PART_W'(p))) begin
          cfg_sel[p] <= 1'b1;
        end
      end
    end
  end

endmodule
