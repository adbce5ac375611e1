// =============================================================================
// fakeregfile_64x64.v : 64x64 two-port register file model
// =============================================================================

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  localparam integer WIDTH = 64;
  localparam integer DEPTH = 64;

  reg  [WIDTH-1:0] memory [0:DEPTH-1];
  reg  [WIDTH-1:0] read_data;
  reg              read_collision;
  time             read_time;
  reg  [5:0]       read_row;
  time             write_time;
  reg  [5:0]       write_row;
  time             late_collision_time;
  integer          row;

  initial begin
    read_collision      = 1'b0;
    read_time           = 64'd0;
    read_row            = 6'd0;
    write_time          = ~64'd0;
    write_row           = 6'd0;
    late_collision_time = ~64'd0;
  end

  // Output
  // A read of the row written at the same edge returns X for the whole word.
  // Whichever port is evaluated second at that edge flags the collision.
  assign rdata_out = (read_collision || late_collision_time == read_time) ? {WIDTH{1'bx}} : read_data;

  // The edge times are blocking so that the other port sees them in the same
  // time step.
  /* verilator lint_off BLKSEQ */

  // Read port, output held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $time;
      read_row  = raddr_in;
      read_collision <= write_time == $time && write_row === raddr_in;
      read_data      <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      read_time = $time;
      read_row  = raddr_in;
      read_collision <= 1'b1;
    end
  end

  // Write port, an unknown enable or address corrupts every row it could reach
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      write_time = $time;
      write_row  = waddr_in;
      if (read_time == $time && (read_row === waddr_in || ^waddr_in === 1'bx))
        late_collision_time <= $time;
      if (^waddr_in === 1'bx) begin
        for (row = 0; row < DEPTH; row = row + 1)
          memory[row] <= {WIDTH{1'bx}};
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & {WIDTH{1'bx}});
      end
    end
  end

  /* verilator lint_on BLKSEQ */

endmodule
