// Flop-based FIFO of a lane with registered empty and full flags.
module lane_fifo #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0]  entry [DEPTH];
  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W:0]   count;
  logic [ADDR_W:0]   count_next;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= push_data;
  end

  assign pop_data = entry[read_ptr];

  // POINTERS AND FLAGS
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
      empty <= (count_next == '0);
      full  <= (count_next == DEPTH[ADDR_W:0]);
    end
  end

endmodule
