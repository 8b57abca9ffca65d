// Voxel pipeline of a lane: projection, depth reads and the running average.
module voxel_pipe #(parameter int PIPES = 2) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_frame_w,
  input  logic [31:0] cfg_trunc,
  input  logic [31:0] cfg_trunc_rcp,
  input  logic [15:0] cfg_w_obs,
  input  logic [15:0] cfg_w_max,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_voxel,
  input  logic [47:0] in_org_x, in_org_y, in_org_z,
  input  logic [47:0] in_stx_x, in_stx_y, in_stx_z,
  input  logic [47:0] in_sty_x, in_sty_y, in_sty_z,
  input  logic [47:0] in_stz_x, in_stz_y, in_stz_z,
  input  logic [9:0]  in_v_lo,
  input  logic [9:0]  in_v_hi,
  input  logic        in_err,
  output logic        rq_valid,
  output logic [8:0]  rq_u,
  output logic [9:0]  rq_v,
  output logic [4:0]  rq_seq,
  input  logic        rq_credit,
  input  logic [1:0]  rs_valid,
  input  logic [9:0]  rs_seq,
  input  logic [31:0] rs_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [31:0] out_voxel,
  output logic        blk_resp_done
);

  localparam int ROW_VOXELS = 8 / PIPES;
  localparam int X_W        = $clog2(ROW_VOXELS);
  localparam int CTX_DEPTH  = 50;   // 32 requests in flight and the projection stages
  localparam int OUT_DEPTH  = 20;   // update stages and the result queue

  logic in_fire;

  logic [9:0]  frame_w;
  logic [31:0] trunc;
  logic [31:0] trunc_rcp;
  logic [15:0] w_obs;
  logic [15:0] w_max;

  logic [X_W-1:0] x_count;
  logic [2:0]     y_count;
  logic [47:0] step_x [3];   // along x, for axes x, y, z
  logic [47:0] step_y [3];
  logic [47:0] step_z [3];
  logic [47:0] pos        [3];
  logic [47:0] pos_next   [3];
  logic [47:0] next_row   [3];   // first voxel of the next row
  logic [47:0] next_slice [3];   // first voxel of the next slice
  logic        row_end, slice_end;
  logic        row_start, slice_start;   // pos holds the first voxel of a row or of a slice
  logic        row_first, slice_first;

  logic        p0_valid;
  logic        p0_last;
  logic [31:0] p0_voxel;
  logic [9:0]  block_v_lo, block_v_hi;
  logic        block_err;

  logic        proj_valid, proj_need;
  logic [8:0]  proj_u;
  logic [9:0]  proj_v;

  logic        ret_valid, ret_last, ret_need;
  logic [31:0] ret_voxel, ret_zh;
  logic [15:0] ret_depth;

  logic        upd_valid, upd_last;
  logic [31:0] upd_voxel;

  assign in_fire = in_valid && in_ready;

  // CONFIGURATION COPY
  // The pipe keeps its own copy of the configuration, to keep the fan-out of
  // the lane registers off its multipliers. The configuration is stable while
  // blocks are in flight, and every stage that reads it is at least one edge
  // of the pipe clock behind the input, so the copy is never stale in use.
  always_ff @(posedge clk) begin
    frame_w   <= cfg_frame_w;
    trunc     <= cfg_trunc;
    trunc_rcp <= cfg_trunc_rcp;
    w_obs     <= cfg_w_obs;
    w_max     <= cfg_w_max;
  end

  // STEPPING
  // The first voxels of the next row and of the next slice are formed in the
  // cycle after pos takes the first voxel of the current one, so the loop
  // through pos has a single adder. The next row is at least three voxels
  // away, and every voxel takes an edge of the pipe clock. The z axis loads
  // while the counters point at a first voxel rather than in the cycle after
  // it, which gives the same value and splits the enable fan-out.
  assign row_end     = (x_count == X_W'(ROW_VOXELS - 1));
  assign slice_end   = row_end && (y_count == 3'd7);
  assign row_first   = (x_count == '0);
  assign slice_first = row_first && (y_count == 3'd0);

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      if (!row_end) begin
        pos_next[a] = pos[a] + step_x[a];
      end else if (slice_end) begin
        pos_next[a] = next_slice[a];
      end else begin
        pos_next[a] = next_row[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      p0_voxel <= in_voxel;
      p0_last  <= in_last;
      if (in_first) begin
        pos[0]     <= in_org_x;
        pos[1]     <= in_org_y;
        pos[2]     <= in_org_z;
        step_x     <= '{in_stx_x, in_stx_y, in_stx_z};
        step_y     <= '{in_sty_x, in_sty_y, in_sty_z};
        step_z     <= '{in_stz_x, in_stz_y, in_stz_z};
        block_v_lo <= in_v_lo;
        block_v_hi <= in_v_hi;
        block_err  <= in_err;
      end else begin
        pos <= pos_next;
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (row_start) begin
        next_row[a] <= pos[a] + step_y[a];
      end
      if (slice_start) begin
        next_slice[a] <= pos[a] + step_z[a];
      end
    end
    if (row_first) begin
      next_row[2] <= pos[2] + step_y[2];
    end
    if (slice_first) begin
      next_slice[2] <= pos[2] + step_z[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid    <= 1'b0;
      x_count     <= '0;
      y_count     <= '0;
      row_start   <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      p0_valid    <= in_fire;
      row_start   <= in_fire && (in_first || row_end);
      slice_start <= in_fire && (in_first || slice_end);
      if (in_fire) begin
        if (in_first || row_end) begin
          x_count <= '0;
        end else begin
          x_count <= x_count + 1'b1;
        end
        if (in_first) begin
          y_count <= '0;
        end else if (row_end) begin
          y_count <= y_count + 3'd1;
        end
      end
    end
  end

  // PROJECTION
  voxel_project u_project (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_frame_w (frame_w),
    .in_valid    (p0_valid),
    .in_xh       (pos[0]),
    .in_yh       (pos[1]),
    .in_zh       (pos[2]),
    .in_v_lo     (block_v_lo),
    .in_v_hi     (block_v_hi),
    .in_err      (block_err),
    .out_valid   (proj_valid),
    .out_need    (proj_need),
    .out_u       (proj_u),
    .out_v       (proj_v)
  );

  // DEPTH READS AND ORDER
  voxel_order #(.DEPTH(CTX_DEPTH), .OUT_DEPTH(OUT_DEPTH)) u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .admit         (in_fire),
    .room          (in_ready),
    .ctx_valid     (p0_valid),
    .ctx_voxel     (p0_voxel),
    .ctx_last      (p0_last),
    .ctx_zh        (pos[2][31:0]),
    .proj_valid    (proj_valid),
    .proj_need     (proj_need),
    .proj_u        (proj_u),
    .proj_v        (proj_v),
    .rq_valid      (rq_valid),
    .rq_u          (rq_u),
    .rq_v          (rq_v),
    .rq_seq        (rq_seq),
    .rq_credit     (rq_credit),
    .rs_valid      (rs_valid),
    .rs_seq        (rs_seq),
    .rs_data       (rs_data),
    .out_taken     (out_valid && out_ready),
    .ret_valid     (ret_valid),
    .ret_voxel     (ret_voxel),
    .ret_last      (ret_last),
    .ret_zh        (ret_zh),
    .ret_need      (ret_need),
    .ret_depth     (ret_depth),
    .blk_resp_done (blk_resp_done)
  );

  // UPDATE
  voxel_update u_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_trunc     (trunc),
    .cfg_trunc_rcp (trunc_rcp),
    .cfg_w_obs     (w_obs),
    .cfg_w_max     (w_max),
    .in_valid      (ret_valid),
    .in_last       (ret_last),
    .in_voxel      (ret_voxel),
    .in_zh         (ret_zh),
    .in_need       (ret_need),
    .in_depth      (ret_depth),
    .out_valid     (upd_valid),
    .out_last      (upd_last),
    .out_voxel     (upd_voxel)
  );

  // RESULT QUEUE
  voxel_queue #(.WIDTH(33), .DEPTH(OUT_DEPTH)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (upd_valid),
    .write_data ({upd_last, upd_voxel}),
    .head_valid (out_valid),
    .head_ready (out_ready),
    .head_data  ({out_last, out_voxel})
  );

endmodule
