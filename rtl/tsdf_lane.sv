// One lane of Cichlid-TSDF: block buffers, setup, voxel pipes and drain.
module tsdf_lane
  import tsdf_pkg::*;
#(
  parameter int PIPES = 2   // 1 or 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  input  logic                        ld_valid,
  input  logic                        ld_first,
  input  logic [WORD_W-1:0]           ld_data,
  input  logic [LD_USER_W-1:0]        ld_user,
  output logic                        ld_credit,

  input  logic                        adm_grant,
  output logic                        adm_done,
  output logic                        adm_wb,

  output logic                        dn_valid,
  output logic                        dn_first,
  output logic                        dn_last,
  output logic [WORD_W-1:0]           dn_data,
  output logic [BO_USER_W-1:0]        dn_user,
  input  logic                        dn_credit,

  input  logic                        cf_valid,
  input  logic [CF_AW-1:0]            cf_addr,
  input  logic [31:0]                 cf_data,

  output logic [PIPES-1:0]            rq_valid,
  output logic [COL_W*PIPES-1:0]      rq_u,
  output logic [ROW_W*PIPES-1:0]      rq_v,
  output logic [SEQ_W*PIPES-1:0]      rq_seq,
  input  logic [PIPES-1:0]            rq_credit,
  input  logic [2*PIPES-1:0]          rs_valid,
  input  logic [2*SEQ_W*PIPES-1:0]    rs_seq,
  input  logic [2*DEPTH_W*PIPES-1:0]  rs_data
);

  // SCAN
  // Scan chains are stitched in the layout.
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // INPUT REGISTERS
  logic                        rst_q;
  logic                        ld_valid_q;
  logic                        ld_first_q;
  logic [WORD_W-1:0]           ld_data_q;
  logic [LD_USER_W-1:0]        ld_user_q;
  logic                        adm_grant_q;
  logic                        dn_credit_q;
  logic                        cf_valid_q;
  logic [CF_AW-1:0]            cf_addr_q;
  logic [31:0]                 cf_data_q;
  logic [PIPES-1:0]            rq_credit_q;
  logic [2*PIPES-1:0]          rs_valid_q;
  logic [2*SEQ_W*PIPES-1:0]    rs_seq_q;
  logic [2*DEPTH_W*PIPES-1:0]  rs_data_q;

  always_ff @(posedge clk) begin
    rst_q       <= rst_n;
    ld_valid_q  <= ld_valid;
    ld_first_q  <= ld_first;
    ld_data_q   <= ld_data;
    ld_user_q   <= ld_user;
    adm_grant_q <= adm_grant;
    dn_credit_q <= dn_credit;
    cf_valid_q  <= cf_valid;
    cf_addr_q   <= cf_addr;
    cf_data_q   <= cf_data;
    rq_credit_q <= rq_credit;
    rs_valid_q  <= rs_valid;
    rs_seq_q    <= rs_seq;
    rs_data_q   <= rs_data;
  end

  // OUTPUT REGISTERS
  logic                  ld_take;
  logic                  done_pulse;
  logic                  back_pulse;
  logic                  drain_valid;
  logic                  drain_first;
  logic                  drain_last;
  logic [WORD_W-1:0]     drain_data;
  logic [BO_USER_W-1:0]  drain_user;

  always_ff @(posedge clk) begin
    ld_credit <= ld_take;
    adm_done  <= done_pulse;
    adm_wb    <= back_pulse;
    dn_valid  <= drain_valid;
    dn_first  <= drain_first;
    dn_last   <= drain_last;
    dn_data   <= drain_data;
    dn_user   <= drain_user;
  end

  // CONFIGURATION
  logic [9:0]        cfg_frame_w;
  logic [31:0]       cfg_trunc;
  logic [31:0]       cfg_trunc_rcp;
  logic [15:0]       cfg_w_obs;
  logic [15:0]       cfg_w_max;
  logic [31:0]       cfg_fx;
  logic [31:0]       cfg_fy;
  logic [31:0]       cfg_cx;
  logic [31:0]       cfg_cy;
  logic [8:0][31:0]  cfg_rot;
  logic [2:0][31:0]  cfg_trans;

  lane_cfg u_cfg (
    .clk       (clk),
    .cf_valid  (cf_valid_q),
    .cf_addr   (cf_addr_q),
    .cf_data   (cf_data_q),
    .frame_w   (cfg_frame_w),
    .trunc     (cfg_trunc),
    .trunc_rcp (cfg_trunc_rcp),
    .w_obs     (cfg_w_obs),
    .w_max     (cfg_w_max),
    .fx        (cfg_fx),
    .fy        (cfg_fy),
    .cx        (cfg_cx),
    .cy        (cfg_cy),
    .rot       (cfg_rot),
    .trans     (cfg_trans)
  );

  // SETUP
  logic                                setup_start;
  logic                                setup_buf;
  logic [3*COORD_W-1:0]                setup_coord;
  logic [1:0]                          set_ready;
  logic [1:0][2:0][POS_W-1:0]          set_org;
  logic [1:0][2:0][2:0][POS_W-1:0]     set_inc;

  lane_setup u_setup (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .start     (setup_start),
    .start_buf (setup_buf),
    .coord     (setup_coord),
    .fx        (cfg_fx),
    .fy        (cfg_fy),
    .cx        (cfg_cx),
    .cy        (cfg_cy),
    .rot       (cfg_rot),
    .trans     (cfg_trans),
    .ready     (set_ready),
    .org       (set_org),
    .inc       (set_inc)
  );

  // CONTROL
  logic [3:0]                          sram_ce;
  logic [3:0]                          sram_we;
  logic [3:0][7:0]                     sram_addr;
  logic [WORD_W-1:0]                   load_wdata;
  logic [WORD_W-1:0]                   back_wdata;
  logic [3:0][WORD_W-1:0]              sram_rdata;

  logic [PIPES-1:0]                    in_valid;
  logic [PIPES-1:0]                    in_ready;
  logic [PIPES-1:0]                    in_first;
  logic [PIPES-1:0]                    in_last;
  logic [PIPES-1:0][VOXEL_W-1:0]       in_voxel;
  logic [PIPES-1:0][2:0][POS_W-1:0]    in_org;
  logic [PIPES-1:0][2:0][POS_W-1:0]    in_stx;
  logic [PIPES-1:0][2:0][POS_W-1:0]    in_sty;
  logic [PIPES-1:0][2:0][POS_W-1:0]    in_stz;
  logic [PIPES-1:0][ROW_W-1:0]         in_v_lo;
  logic [PIPES-1:0][ROW_W-1:0]         in_v_hi;
  logic [PIPES-1:0]                    in_err;

  logic [PIPES-1:0]                    blk_resp_done;
  logic [PIPES-1:0]                    out_valid;
  logic [PIPES-1:0]                    out_ready;
  logic [PIPES-1:0]                    out_last;
  logic [PIPES-1:0][VOXEL_W-1:0]       out_voxel;
  logic [PIPES-1:0]                    pipe_clock_en;

  logic                                word_valid;
  logic                                word_ready;
  logic [WORD_W-1:0]                   word_data;

  lane_ctrl #(
    .PIPES (PIPES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_q),
    .ld_valid      (ld_valid_q),
    .ld_first      (ld_first_q),
    .ld_data       (ld_data_q),
    .ld_user       (ld_user_q),
    .ld_take       (ld_take),
    .adm_grant     (adm_grant_q),
    .adm_done      (done_pulse),
    .adm_wb        (back_pulse),
    .setup_start   (setup_start),
    .setup_buf     (setup_buf),
    .setup_coord   (setup_coord),
    .set_ready     (set_ready),
    .set_org       (set_org),
    .set_inc       (set_inc),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .load_wdata    (load_wdata),
    .back_wdata    (back_wdata),
    .sram_rdata    (sram_rdata),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_voxel      (in_voxel),
    .in_org        (in_org),
    .in_stx        (in_stx),
    .in_sty        (in_sty),
    .in_stz        (in_stz),
    .in_v_lo       (in_v_lo),
    .in_v_hi       (in_v_hi),
    .in_err        (in_err),
    .blk_resp_done (blk_resp_done),
    .rq_valid      (rq_valid),
    .rq_credit     (rq_credit_q),
    .rs_valid      (rs_valid_q),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .pipe_clock_en (pipe_clock_en),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .drain_valid   (drain_valid),
    .drain_first   (drain_first),
    .drain_last    (drain_last),
    .drain_data    (drain_data),
    .drain_user    (drain_user),
    .dn_credit     (dn_credit_q)
  );

  // BLOCK BUFFERS
  // SRAMs 0 and 1 load and read, SRAMs 2 and 3 write back and drain.
  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic sram_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sram_ce[index]),
      .test_enable (scan_en),
      .gclk        (sram_clk)
    );

    sram_256x64 u_sram (
      .clk   (sram_clk),
      .ce    (sram_ce[index]),
      .we    (sram_we[index]),
      .addr  (sram_addr[index]),
      .wdata (index < 2 ? load_wdata : back_wdata),
      .rdata (sram_rdata[index])
    );
  end

  // VOXEL PIPES
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic pipe_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_clock_en[pipe]),
      .test_enable (scan_en),
      .gclk        (pipe_clk)
    );

    voxel_pipe #(
      .PIPES (PIPES)
    ) u_pipe (
      .clk           (pipe_clk),
      .rst_n         (rst_q),
      .cfg_frame_w   (cfg_frame_w),
      .cfg_trunc     (cfg_trunc),
      .cfg_trunc_rcp (cfg_trunc_rcp),
      .cfg_w_obs     (cfg_w_obs),
      .cfg_w_max     (cfg_w_max),
      .in_valid      (in_valid[pipe]),
      .in_ready      (in_ready[pipe]),
      .in_first      (in_first[pipe]),
      .in_last       (in_last[pipe]),
      .in_voxel      (in_voxel[pipe]),
      .in_org_x      (in_org[pipe][0]),
      .in_org_y      (in_org[pipe][1]),
      .in_org_z      (in_org[pipe][2]),
      .in_stx_x      (in_stx[pipe][0]),
      .in_stx_y      (in_stx[pipe][1]),
      .in_stx_z      (in_stx[pipe][2]),
      .in_sty_x      (in_sty[pipe][0]),
      .in_sty_y      (in_sty[pipe][1]),
      .in_sty_z      (in_sty[pipe][2]),
      .in_stz_x      (in_stz[pipe][0]),
      .in_stz_y      (in_stz[pipe][1]),
      .in_stz_z      (in_stz[pipe][2]),
      .in_v_lo       (in_v_lo[pipe]),
      .in_v_hi       (in_v_hi[pipe]),
      .in_err        (in_err[pipe]),
      .rq_valid      (rq_valid[pipe]),
      .rq_u          (rq_u[COL_W*pipe +: COL_W]),
      .rq_v          (rq_v[ROW_W*pipe +: ROW_W]),
      .rq_seq        (rq_seq[SEQ_W*pipe +: SEQ_W]),
      .rq_credit     (rq_credit_q[pipe]),
      .rs_valid      (rs_valid_q[2*pipe +: 2]),
      .rs_seq        (rs_seq_q[2*SEQ_W*pipe +: 2*SEQ_W]),
      .rs_data       (rs_data_q[2*DEPTH_W*pipe +: 2*DEPTH_W]),
      .out_valid     (out_valid[pipe]),
      .out_ready     (out_ready[pipe]),
      .out_last      (out_last[pipe]),
      .out_voxel     (out_voxel[pipe]),
      .blk_resp_done (blk_resp_done[pipe])
    );
  end

  // WRITE-BACK JOIN
  lane_pair #(
    .PIPES (PIPES)
  ) u_pair (
    .clk        (clk),
    .rst_n      (rst_q),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_voxel  (out_voxel),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data)
  );

endmodule
