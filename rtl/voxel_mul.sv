// Two-stage multiplier of a signed and an unsigned operand, with carry-save partial products.
module voxel_mul #(
  parameter int A_WIDTH = 48,
  parameter int B_WIDTH = 18,
  parameter int CHUNK   = 10,  // bits of b reduced together in the first stage, even
  parameter int DROP    = 0    // low product bits not brought out
) (
  input  logic                                 clk,
  input  logic signed [A_WIDTH-1:0]            a,
  input  logic        [B_WIDTH-1:0]            b,
  output logic signed [A_WIDTH+B_WIDTH-1:DROP] p
);

  localparam int P_WIDTH   = A_WIDTH + B_WIDTH;
  localparam int DIGITS    = B_WIDTH / 2 + 1;   // radix-4 digits of b, the top one for its zero sign
  localparam int PER_GROUP = CHUNK / 2;
  localparam int GROUPS    = (DIGITS + PER_GROUP - 1) / PER_GROUP;
  localparam int PAD_WIDTH = 2 * GROUPS * PER_GROUP + 1;
  localparam int ROWS      = PER_GROUP + 1;

  logic [PAD_WIDTH-1:0] b_padded;
  logic [P_WIDTH-1:0]   a_wide;
  logic [P_WIDTH-1:0]   group_sum   [GROUPS];
  logic [P_WIDTH-1:0]   group_carry [GROUPS];
  logic [P_WIDTH-1:0]   sum_q       [GROUPS];
  logic [P_WIDTH-1:0]   carry_q     [GROUPS];
  logic [P_WIDTH-1:0]   total;

  assign b_padded = {(PAD_WIDTH-1)'(b), 1'b0};
  assign a_wide   = P_WIDTH'(a);

  // PARTIAL PRODUCTS
  // Each radix-4 digit of b selects 0, a or 2a, inverted for a negative
  // digit. The ones that complete the negations go in one more row of the
  // group. Every row is sign-extended to the full product width, so the sum
  // and carry words of all groups add up modulo 2^P_WIDTH to the exact
  // product. The first stage has no carry chain, and the carry-propagate
  // adder of the whole product is left to the second stage.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [P_WIDTH-1:0] row  [ROWS];
      logic [P_WIDTH-1:0] next [ROWS];
      logic [P_WIDTH-1:0] magnitude;
      logic [2:0]         bits;
      int rows;
      int kept;

      row[PER_GROUP] = '0;
      for (int i = 0; i < PER_GROUP; i++) begin
        bits = b_padded[2 * (g * PER_GROUP + i) +: 3];
        case (bits)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_wide;
          3'b011, 3'b100:                 magnitude = a_wide << 1;
          default:                        magnitude = '0;
        endcase
        if (bits[2]) begin
          row[i] = ~magnitude << (2 * (g * PER_GROUP + i));
          row[PER_GROUP][2 * (g * PER_GROUP + i)] = 1'b1;
        end else begin
          row[i] = magnitude << (2 * (g * PER_GROUP + i));
        end
      end

      // 3:2 compressor levels
      rows = ROWS;
      for (int level = 0; level < ROWS; level++) begin
        if (rows > 2) begin
          kept = 0;
          for (int k = 0; k < ROWS; k++) begin
            next[k] = '0;
          end
          for (int k = 0; k + 2 < ROWS; k += 3) begin
            if (k + 2 < rows) begin
              next[kept]     = row[k] ^ row[k + 1] ^ row[k + 2];
              next[kept + 1] = ((row[k] & row[k + 1]) | (row[k] & row[k + 2]) | (row[k + 1] & row[k + 2])) << 1;
              kept = kept + 2;
            end
          end
          for (int k = 0; k < ROWS; k++) begin
            if (k >= (rows / 3) * 3 && k < rows) begin
              next[kept] = row[k];
              kept = kept + 1;
            end
          end
          row  = next;
          rows = kept;
        end
      end

      group_sum[g]   = row[0];
      group_carry[g] = (rows > 1) ? row[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    sum_q   <= group_sum;
    carry_q <= group_carry;
  end

  // SUM
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + sum_q[g] + carry_q[g];
    end
  end

  always_ff @(posedge clk) begin
    p <= total[P_WIDTH-1:DROP];
  end

endmodule
