// Truncated signed distance and weighted running average of one voxel.
module voxel_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_trunc,
  input  logic [31:0] cfg_trunc_rcp,
  input  logic [15:0] cfg_w_obs,
  input  logic [15:0] cfg_w_max,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_voxel,
  input  logic [31:0] in_zh,
  input  logic        in_need,
  input  logic [15:0] in_depth,
  output logic        out_valid,   // fifteen cycles after in_valid
  output logic        out_last,
  output logic [31:0] out_voxel
);

  localparam int LAST = 14;

  logic        valid [1:LAST];
  logic        last  [1:LAST];
  logic        keep  [1:LAST];
  logic [31:0] voxel [1:LAST];
  logic [16:0] wsum  [1:LAST];
  logic [4:0]  level [2:11];
  logic signed [31:0] tw [4:6];
  logic signed [32:0] num7, num8, num9;
  logic signed [19:0] num_low [10:14];

  logic signed [32:0]  sdf1;
  logic signed [64:32] sdf_scaled3;
  logic signed [15:0]  obs4;
  logic signed [31:0]  ow6;
  logic signed [31:0]  tw3;
  logic        [15:0]  m2;
  logic        [17:0]  r9;
  logic signed [50:17] quotient11;
  logic signed [16:0]  q12;
  logic signed [15:0]  q13;
  logic signed [15:0]  q14;
  logic signed [15:0]  q14_down;
  logic signed [15:0]  q14_up;
  logic signed [33:0]  product14;
  logic                unused_product_high;   // only the low bits of the remainder are needed

  logic [32:0] depth_scaled;
  logic        behind;
  logic [4:0]  lead_zeros;
  logic [16:0] wsum_norm;
  logic signed [19:0] rem;
  logic signed [15:0] q_final;
  logic [15:0] w_final;

  function automatic logic [4:0] leading_zeros17(input logic [16:0] value);
    leading_zeros17 = 5'd16;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        leading_zeros17 = 5'(16 - i);
      end
    end
  endfunction

  // SIGNED DISTANCE
  assign depth_scaled = {1'b0, in_depth, 16'd0};
  assign behind       = (depth_scaled + {1'b0, cfg_trunc}) < {1'b0, in_zh};

  always_ff @(posedge clk) begin
    sdf1 <= signed'(depth_scaled - {1'b0, in_zh});
  end

  // SIDE DATA
  always_ff @(posedge clk) begin
    last[1]  <= in_last;
    keep[1]  <= !in_need || (in_depth == 16'd0) || behind || ((in_voxel[31:16] == 16'd0) && (cfg_w_obs == 16'd0));
    voxel[1] <= in_voxel;
    wsum[1]  <= {1'b0, in_voxel[31:16]} + {1'b0, cfg_w_obs};
    level[2] <= 5'd16 - lead_zeros;
    tw[4]    <= tw3;
    num7     <= 33'(tw[6]) + 33'(ow6);
    num8     <= num7;
    num9     <= num8;
    num_low[10] <= 20'(num9);
    for (int s = 2; s <= LAST; s++) begin
      last[s]  <= last[s-1];
      keep[s]  <= keep[s-1];
      voxel[s] <= voxel[s-1];
      wsum[s]  <= wsum[s-1];
    end
    for (int s = 3; s <= 11; s++) begin
      level[s] <= level[s-1];
    end
    for (int s = 5; s <= 6; s++) begin
      tw[s] <= tw[s-1];
    end
    for (int s = 11; s <= 14; s++) begin
      num_low[s] <= num_low[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST; s++) begin
        valid[s] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (int s = 2; s <= LAST; s++) begin
        valid[s] <= valid[s-1];
      end
      out_valid <= valid[LAST];
    end
  end

  // OBSERVATION
  voxel_mul #(.A_WIDTH(33), .B_WIDTH(32), .CHUNK(12), .DROP(32)) u_mul_obs (
    .clk (clk),
    .a   (sdf1),
    .b   (cfg_trunc_rcp),
    .p   (sdf_scaled3)
  );

  always_ff @(posedge clk) begin
    if (sdf_scaled3 > 33'sd32767) begin
      obs4 <= 16'sd32767;
    end else if (sdf_scaled3 < -33'sd32767) begin
      obs4 <= -16'sd32767;
    end else begin
      obs4 <= 16'(sdf_scaled3);
    end
  end

  // WEIGHTED SUM
  voxel_mul #(.A_WIDTH(16), .B_WIDTH(16), .CHUNK(10)) u_mul_old (
    .clk (clk),
    .a   (signed'(voxel[1][15:0])),
    .b   (voxel[1][31:16]),
    .p   (tw3)
  );

  voxel_mul #(.A_WIDTH(16), .B_WIDTH(16), .CHUNK(10)) u_mul_new (
    .clk (clk),
    .a   (obs4),
    .b   (cfg_w_obs),
    .p   (ow6)
  );

  // RECIPROCAL OF THE WEIGHT SUM
  assign lead_zeros = leading_zeros17(wsum[1]);
  assign wsum_norm  = wsum[1] << lead_zeros;

  always_ff @(posedge clk) begin
    m2 <= 16'(wsum_norm >> 1);
  end

  voxel_recip u_recip (
    .clk (clk),
    .m   (m2),
    .r   (r9)
  );

  // QUOTIENT ESTIMATE
  voxel_mul #(.A_WIDTH(33), .B_WIDTH(18), .CHUNK(10), .DROP(17)) u_mul_quotient (
    .clk (clk),
    .a   (num9),
    .b   (r9),
    .p   (quotient11)
  );

  always_ff @(posedge clk) begin
    q12 <= 17'(quotient11 >>> level[11]);
  end

  // REMAINDER
  // The product of the estimate and the weight sum has a multiplier of its
  // own, and the remainder, its tests and the choice of the corrected
  // quotient take the last stage, with both neighbours of the estimate ready.
  voxel_mul #(.A_WIDTH(17), .B_WIDTH(17), .CHUNK(10)) u_mul_remainder (
    .clk (clk),
    .a   (q12),
    .b   (wsum[12]),
    .p   (product14)
  );

  always_ff @(posedge clk) begin
    q13      <= 16'(q12);
    q14      <= q13;
    q14_down <= q13 - 16'sd1;
    q14_up   <= q13 + 16'sd1;
  end

  // CORRECTION AND RESULT
  assign rem = num_low[14] - product14[19:0];
  assign unused_product_high = ^product14[33:20];

  always_comb begin
    if (rem < 20'sd0) begin
      q_final = q14_down;
    end else if (rem >= signed'({3'b000, wsum[LAST]})) begin
      q_final = q14_up;
    end else begin
      q_final = q14;
    end
  end

  assign w_final = (wsum[LAST] > {1'b0, cfg_w_max}) ? cfg_w_max : wsum[LAST][15:0];

  always_ff @(posedge clk) begin
    out_last <= last[LAST];
    if (keep[LAST]) begin
      out_voxel <= voxel[LAST];
    end else begin
      out_voxel <= {w_final, q_final};
    end
  end

endmodule
