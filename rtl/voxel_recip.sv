// Pipelined reciprocal floor(2^32 / m) of a normalized 16-bit divisor.
module voxel_recip (
  input  logic        clk,
  input  logic [15:0] m,      // 2^15 <= m < 2^16
  output logic [17:0] r       // five cycles after m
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

  logic        [15:0] m1, m2, m3, m4;
  logic        [10:0] s1, s2, s3;
  logic signed [19:0] e2;
  logic        [12:0] e3;
  logic signed [9:0]  q3;
  logic        [17:0] y4;
  logic        [17:0] rem4;

  logic        [27:0] ms;
  logic signed [11:0] e_high;
  logic signed [24:0] se;
  logic signed [17:0] e_scaled;
  logic signed [17:0] m_ext;
  logic signed [17:0] q_ext;
  logic signed [17:0] mq;

  // SEED
  always_ff @(posedge clk) begin
    m1 <= m;
    s1 <= SEED[m[14:7]];
  end

  // ERROR OF THE SEED
  assign ms = m1 * {1'b1, s1};

  always_ff @(posedge clk) begin
    m2 <= m1;
    s2 <= s1;
    e2 <= 20'(28'h8000000 - ms);
  end

  // NEWTON STEP
  // The step uses the seed error without its low eight bits. The estimate
  // stays at r or r - 1, and the product is twelve bits narrower.
  assign e_high = e2[19:8];
  assign se     = signed'({13'b0, 1'b1, s2}) * 25'(e_high);

  always_ff @(posedge clk) begin
    m3 <= m2;
    s3 <= s2;
    e3 <= e2[12:0];
    q3 <= 10'(se >>> 14);
  end

  // REMAINDER
  assign e_scaled = {e3, 5'b0};
  assign m_ext    = {2'b00, m3};
  assign q_ext    = 18'(q3);
  assign mq       = m_ext * q_ext;

  always_ff @(posedge clk) begin
    m4   <= m3;
    y4   <= {2'b01, s3, 5'b0} + 18'(q3);
    rem4 <= e_scaled - mq;
  end

  // CORRECTION
  always_ff @(posedge clk) begin
    r <= y4 + 18'(rem4 >= {2'b00, m4});
  end

endmodule
