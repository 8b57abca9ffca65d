// Result queue with a registered head, written without a ready.
module voxel_queue #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [PTR_W-1:0]   write_ptr, read_ptr;
  logic [COUNT_W-1:0] count;
  logic               load;
  logic [WIDTH-1:0]   read_data;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = ptr + 1'b1;
    end
  endfunction

  assign load = (count != '0) && (!head_valid || head_ready);

  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_ptr == PTR_W'(k)) begin
        read_data = store[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      store[write_ptr] <= write_data;
    end
    if (load) begin
      head_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= advance(write_ptr);
      end
      if (load) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + COUNT_W'(write) - COUNT_W'(load);
      if (load) begin
        head_valid <= 1'b1;
      end else if (head_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
