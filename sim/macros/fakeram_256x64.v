// =============================================================================
// fakeram_256x64.v : 256x64 single-port SRAM model
// =============================================================================

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  localparam integer WIDTH = 64;
  localparam integer DEPTH = 256;

  reg  [WIDTH-1:0] memory [0:DEPTH-1];
  reg  [WIDTH-1:0] read_data;
  integer          row;

  assign rd_out = read_data;

  // Access
  // The output holds the last read through writes and idle cycles. An unknown
  // enable or address corrupts every row that the access could have reached.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || we_in !== 1'b0 && we_in !== 1'b1 || ^addr_in === 1'bx) begin
        read_data <= {WIDTH{1'bx}};
        if (we_in !== 1'b0) begin
          if (^addr_in === 1'bx) begin
            for (row = 0; row < DEPTH; row = row + 1)
              memory[row] <= {WIDTH{1'bx}};
          end else begin
            memory[addr_in] <= {WIDTH{1'bx}};
          end
        end
      end else if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        read_data <= memory[addr_in];
      end
    end
  end

endmodule
