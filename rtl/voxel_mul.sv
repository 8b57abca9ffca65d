// Two-stage multiplier of a signed and an unsigned operand, split into partial products.
module voxel_mul #(
  parameter int A_WIDTH = 48,
  parameter int B_WIDTH = 18,
  parameter int CHUNK   = 9,
  parameter int DROP    = 0   // low product bits not brought out
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic        [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:DROP] p
);

  localparam int PARTS      = (B_WIDTH + CHUNK - 1) / CHUNK;
  localparam int PAD_WIDTH  = PARTS * CHUNK;
  localparam int PART_WIDTH = A_WIDTH + CHUNK;
  localparam int P_WIDTH    = A_WIDTH + B_WIDTH;
  localparam int LOW        = (DROP < CHUNK) ? DROP : CHUNK;
  localparam int HIGH_WIDTH = PART_WIDTH - LOW;

  logic        [PAD_WIDTH-1:0]  b_padded;
  logic signed [PART_WIDTH-1:0] part [1:PARTS-1];
  logic signed [HIGH_WIDTH-1:0] first_high;
  logic signed [P_WIDTH-1:0]    sum;

  assign b_padded = PAD_WIDTH'(b);

  // PARTIAL PRODUCTS
  // The low bits of the first partial product that lie below the dropped
  // bits carry into nothing, so they are not stored.
  always_ff @(posedge clk) begin
    first_high <= HIGH_WIDTH'((PART_WIDTH'(a) * PART_WIDTH'(signed'({1'b0, b_padded[CHUNK-1:0]}))) >>> LOW);
    for (int k = 1; k < PARTS; k++) begin
      part[k] <= PART_WIDTH'(a) * PART_WIDTH'(signed'({1'b0, b_padded[k*CHUNK +: CHUNK]}));
    end
  end

  // SUM
  always_comb begin
    sum = P_WIDTH'(first_high) <<< LOW;
    for (int k = 1; k < PARTS; k++) begin
      sum = sum + (P_WIDTH'(part[k]) <<< (k * CHUNK));
    end
  end

  always_ff @(posedge clk) begin
    p <= sum[P_WIDTH-1:DROP];
  end

endmodule
