// Wrapping event counter in bytes, with the carry between bytes registered.
module top_counter #(
  parameter int WIDTH = 32,
  parameter int CHUNK = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  output logic [WIDTH-1:0] value
);

  localparam int CHUNKS = WIDTH / CHUNK;

  logic [CHUNKS-1:0][CHUNK-1:0] count;
  logic [CHUNKS-1:0]            carry_in;
  logic [CHUNKS-2:0]            carry;

  assign carry_in = {carry, step};

  // The bytes disagree while a carry is in flight, so the output holds its
  // last value until every carry has landed. A carry needs 256 steps to
  // follow another one through a byte, so the hold is short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      carry <= '0;
      value <= '0;
    end else begin
      for (int index = 0; index < CHUNKS; index++) begin
        count[index] <= count[index] + CHUNK'(carry_in[index]);
      end
      for (int index = 0; index < CHUNKS - 1; index++) begin
        carry[index] <= carry_in[index] && count[index] == '1;
      end
      if (carry == '0) begin
        value <= count;
      end
    end
  end

endmodule
