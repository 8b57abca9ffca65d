// Projection of a voxel to its depth pixel, with the skip tests.
module voxel_project (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_frame_w,
  input  logic        in_valid,
  input  logic [47:0] in_xh,
  input  logic [47:0] in_yh,
  input  logic [47:0] in_zh,
  input  logic [9:0]  in_v_lo,
  input  logic [9:0]  in_v_hi,
  input  logic        in_err,
  output logic        out_valid,   // twelve cycles after in_valid
  output logic        out_need,
  output logic [8:0]  out_u,
  output logic [9:0]  out_v
);

  localparam int FIRST_MUL = 8;   // stage whose registers feed the multipliers
  localparam int LAST      = 11;

  logic        valid [1:LAST];
  logic        live  [1:LAST];
  logic [3:0]  shift [1:10];
  logic [47:0] xh    [1:FIRST_MUL];
  logic [47:0] yh    [1:FIRST_MUL];
  logic [9:0]  v_lo  [1:LAST];
  logic [9:0]  v_hi  [1:LAST];

  logic [15:0] m1;
  logic [17:0] r8;
  logic signed [65:32] px10, py10;
  logic signed [33:0]  a11, b11;

  logic        z_ok;
  logic [3:0]  lead_zeros;
  logic [15:0] z_norm;

  logic signed [33:0] u_wide, v_wide;
  logic               u_ok, v_ok;

  function automatic logic [3:0] leading_zeros16(input logic [15:0] value);
    leading_zeros16 = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_zeros16 = 4'(15 - i);
      end
    end
  endfunction

  // NORMALIZE DEPTH
  assign z_ok       = (in_zh[47:32] == 16'd0) && (in_zh[31:16] != 16'd0);
  assign lead_zeros = leading_zeros16(in_zh[31:16]);
  assign z_norm     = 16'((in_zh[31:0] << lead_zeros) >> 16);

  always_ff @(posedge clk) begin
    m1 <= z_norm;
  end

  // RECIPROCAL
  voxel_recip u_recip (
    .clk (clk),
    .m   (m1),
    .r   (r8)
  );

  // SIDE DATA
  always_ff @(posedge clk) begin
    live[1]  <= z_ok && !in_err;
    shift[1] <= 4'd15 - lead_zeros;
    xh[1]    <= in_xh;
    yh[1]    <= in_yh;
    v_lo[1]  <= in_v_lo;
    v_hi[1]  <= in_v_hi;
    for (int s = 2; s <= LAST; s++) begin
      live[s] <= live[s-1];
      v_lo[s] <= v_lo[s-1];
      v_hi[s] <= v_hi[s-1];
    end
    for (int s = 2; s <= 10; s++) begin
      shift[s] <= shift[s-1];
    end
    for (int s = 2; s <= FIRST_MUL; s++) begin
      xh[s] <= xh[s-1];
      yh[s] <= yh[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int s = 2; s <= LAST; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // PROJECTION PRODUCTS
  voxel_mul #(.A_WIDTH(48), .B_WIDTH(18), .CHUNK(10), .DROP(32)) u_mul_x (
    .clk (clk),
    .a   (xh[FIRST_MUL]),
    .b   (r8),
    .p   (px10)
  );

  voxel_mul #(.A_WIDTH(48), .B_WIDTH(18), .CHUNK(10), .DROP(32)) u_mul_y (
    .clk (clk),
    .a   (yh[FIRST_MUL]),
    .b   (r8),
    .p   (py10)
  );

  // SCALE TO HALF PIXELS
  always_ff @(posedge clk) begin
    a11 <= px10 >>> shift[10];
    b11 <= py10 >>> shift[10];
  end

  // ROUND AND TEST
  assign u_wide = (a11 + 34'sd1) >>> 1;
  assign v_wide = (b11 + 34'sd1) >>> 1;
  assign u_ok   = !u_wide[33] && (u_wide < signed'({24'd0, cfg_frame_w}));
  assign v_ok   = (v_wide >= signed'({24'd0, v_lo[LAST]})) && (v_wide <= signed'({24'd0, v_hi[LAST]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    out_need <= live[LAST] && u_ok && v_ok;
    out_u    <= u_wide[8:0];
    out_v    <= v_wide[9:0];
  end

endmodule
