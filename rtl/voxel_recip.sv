// Pipelined reciprocal floor(2^32 / m) of a normalized 16-bit divisor.
module voxel_recip (
  input  logic        clk,
  input  logic [15:0] m,      // 2^15 <= m < 2^16
  output logic [17:0] r       // seven cycles after m
);

  typedef logic [10:0] seed_table_t [256];

  // The seed of each interval of 128 divisors is 2^28 / (m_lo + m_hi), which
  // balances the error at both ends. One Newton step then lands at r or r - 1.
  // Every seed lies between 2^11 and 2^12, so the table leaves out bit 11.
  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int i = 0; i < 256; i++) begin
      int ends;
      ends = 2 * (32768 + 128 * i) + 127;
      table_value[i] = 11'(((1 << 28) + ends / 2) / ends);
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  logic        [15:0] m1, m2, m3, m4, m5, m6;
  logic        [10:0] s1, s2, s3, s4, s5;
  logic signed [16:0] neg_m1;
  logic signed [28:0] product3;
  logic        [12:0] e4, e5, e6;
  logic signed [9:0]  q5;
  logic        [17:0] y6;
  logic        [17:0] mq6;
  logic        [17:0] rem;

  logic signed [17:0] e_scaled;
  logic signed [17:0] m_ext;
  logic signed [17:0] q_ext;
  logic signed [17:0] mq;
  logic               unused_product_high;   // the error wraps at twenty bits

  // SEED
  always_ff @(posedge clk) begin
    m1     <= m;
    s1     <= SEED[m[14:7]];
    neg_m1 <= -signed'({1'b0, m});
  end

  // ERROR OF THE SEED
  // The error 2^27 - m * s is kept to twenty bits, where it equals -m * s.
  voxel_mul #(.A_WIDTH(17), .B_WIDTH(12), .CHUNK(14)) u_mul_error (
    .clk (clk),
    .a   (neg_m1),
    .b   ({1'b1, s1}),
    .p   (product3)
  );

  assign unused_product_high = ^product3[28:20];

  always_ff @(posedge clk) begin
    m2 <= m1;
    s2 <= s1;
    m3 <= m2;
    s3 <= s2;
  end

  // NEWTON STEP
  // The step uses the seed error without its low eight bits. The estimate
  // stays at r or r - 1, and the product is twelve bits narrower.
  voxel_mul #(.A_WIDTH(12), .B_WIDTH(12), .CHUNK(14), .DROP(14)) u_mul_newton (
    .clk (clk),
    .a   (product3[19:8]),
    .b   ({1'b1, s3}),
    .p   (q5)
  );

  always_ff @(posedge clk) begin
    m4 <= m3;
    s4 <= s3;
    e4 <= product3[12:0];
    m5 <= m4;
    s5 <= s4;
    e5 <= e4;
  end

  // REMAINDER
  // The product and the remainder take a stage each, so that neither shares
  // a cycle with a carry chain of the other.
  assign m_ext = {2'b00, m5};
  assign q_ext = 18'(q5);
  assign mq    = m_ext * q_ext;

  always_ff @(posedge clk) begin
    m6  <= m5;
    e6  <= e5;
    y6  <= {2'b01, s5, 5'b0} + 18'(q5);
    mq6 <= mq;
  end

  // CORRECTION
  assign e_scaled = {e6, 5'b0};
  assign rem      = e_scaled - mq6;

  always_ff @(posedge clk) begin
    r <= y6 + 18'(rem >= {2'b00, m6});
  end

endmodule
