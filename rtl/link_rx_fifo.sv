// Flop FIFO for the link, descriptor, fetch and result queues.
module link_rx_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             settled,  // for assertions only
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [$clog2(DEPTH+1)-1:0] count;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign pop_data = entry[read_index];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !settled) push |-> !full || pop);
  pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !settled) pop |-> !empty);
  /* verilator lint_on SYNCASYNCNET */

endmodule
