// =============================================================================
// glu_table_fifo.sv : flop FIFO of the miss table
// =============================================================================

module glu_table_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  // DEPTH must be a power of two, because the pointers wrap. Each pointer
  // has one extra bit, so equal pointers mean empty and pointers that differ
  // only in that bit mean full.
  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;
  logic             full;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  assign full      = (write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]});
  assign not_empty = (write_ptr != read_ptr);

  // The slot under the write pointer is free unless the FIFO is full, so it
  // is written in every such cycle and push only moves the pointer. This
  // keeps a late push off the storage enables. Push must stay low while full.
  always_ff @(posedge clk) begin
    if (!full)
      store[write_ptr[PTR_W-1:0]] <= push_data;
  end

  assign head = store[read_ptr[PTR_W-1:0]];

endmodule
