// Top level of Cichlid-TSDF: block and depth streams, register slave, dispatch and four lanes.
module tsdf_top
  import tsdf_pkg::*;
(
  input  logic                 clk,
  input  logic                 aclk,
  input  logic                 rst_n,
  input  logic                 aresetn,

  input  logic                 bi_valid,
  output logic [LANES-1:0]     bi_ready,
  input  logic [1:0]           bi_lane,
  input  logic                 bi_last,
  input  logic [BEAT_W-1:0]    bi_data,
  input  logic [BI_USER_W-1:0] bi_user,

  output logic                 bo_valid,
  input  logic                 bo_ready,
  output logic [1:0]           bo_lane,
  output logic                 bo_last,
  output logic [BEAT_W-1:0]    bo_data,
  output logic [BO_USER_W-1:0] bo_user,

  input  logic                 di_valid,
  output logic                 di_ready,
  input  logic                 di_sof,
  input  logic [DBEAT_W-1:0]   di_data,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic [2:0]           s_axi_awprot,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  input  logic [2:0]           s_axi_arprot,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 irq,

  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);

  // RESETS
  logic             rst_bi_n;
  logic             rst_bo_n;
  logic             rst_dispatch_n;
  logic             rst_merge_n;
  logic             rst_di_n;
  logic             rst_station_n;
  logic             rst_cfg_n;
  logic [LANES-1:0] rst_lane_n;
  logic             rst_depth_n;
  logic             clk_in_reset;
  logic             arst_csr_n;

  top_rst u_rst (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .rst_bi_n       (rst_bi_n),
    .rst_bo_n       (rst_bo_n),
    .rst_dispatch_n (rst_dispatch_n),
    .rst_merge_n    (rst_merge_n),
    .rst_di_n       (rst_di_n),
    .rst_station_n  (rst_station_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_lane_n     (rst_lane_n),
    .rst_depth_n    (rst_depth_n),
    .clk_in_reset   (clk_in_reset),
    .arst_csr_n     (arst_csr_n)
  );

  // REGISTER SLAVE
  logic [CF_WORDS-1:0][31:0] shadow;
  logic                      commit_pending;
  logic                      take_csr;
  logic                      error_clear;
  logic                      aclk_toggle;
  logic                      active_valid;
  logic                      active_csr;
  logic                      active_west;
  logic                      active_east;
  logic                      frame_hold;
  logic                      busy;
  logic                      error_window;
  logic [31:0]               blocks_out;
  logic [31:0]               error_blocks;

  top_csr u_csr (
    .aclk           (aclk),
    .rst_n          (arst_csr_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr[11:2]),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr[11:2]),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .shadow         (shadow),
    .commit_pending (commit_pending),
    .take           (take_csr),
    .error_clear    (error_clear),
    .aclk_toggle    (aclk_toggle),
    .clk_in_reset   (clk_in_reset),
    .active_valid   (active_csr),
    .frame_hold     (frame_hold),
    .busy           (busy),
    .error_window   (error_window),
    .blocks_out     (blocks_out),
    .error_blocks   (error_blocks)
  );

  // CONFIGURATION
  logic                       frame_req;
  logic                       frame_ack;
  logic [ROW_W-1:0]           frame_rows;
  logic                       window_mode;
  logic [LANES:0]             cf_valid;
  logic [LANES:0][CF_AW-1:0]  cf_addr;
  logic [LANES:0][31:0]       cf_data;

  top_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_cfg_n),
    .aclk_toggle    (aclk_toggle),
    .commit_pending (commit_pending),
    .shadow         (shadow),
    .take_csr       (take_csr),
    .frame_req      (frame_req),
    .frame_ack      (frame_ack),
    .active_valid   (active_valid),
    .active_csr     (active_csr),
    .active_west    (active_west),
    .active_east    (active_east),
    .frame_rows     (frame_rows),
    .window_mode    (window_mode),
    .cf_valid       (cf_valid),
    .cf_addr        (cf_addr),
    .cf_data        (cf_data)
  );

  // BLOCK INPUT STREAM
  logic                 beat_valid;
  logic [1:0]           beat_lane;
  logic                 beat_last;
  logic [BEAT_W-1:0]    beat_data;
  logic [BI_USER_W-1:0] beat_user;
  logic [LANES-1:0]     beat_free;

  top_bi_io u_bi_io (
    .clk        (clk),
    .rst_n      (rst_bi_n),
    .enable     (active_west),
    .bi_valid   (bi_valid),
    .bi_ready   (bi_ready),
    .bi_lane    (bi_lane),
    .bi_last    (bi_last),
    .bi_data    (bi_data),
    .bi_user    (bi_user),
    .beat_valid (beat_valid),
    .beat_lane  (beat_lane),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_free  (beat_free)
  );

  // DISPATCH
  logic [LANES-1:0]                ld_valid;
  logic [LANES-1:0]                ld_first;
  logic [LANES-1:0][WORD_W-1:0]    ld_data;
  logic [LANES-1:0][LD_USER_W-1:0] ld_user;
  logic [LANES-1:0]                ld_credit;
  logic [LANES-1:0]                adm_grant;
  logic [LANES-1:0]                adm_done;
  logic [LANES-1:0]                adm_wb;
  logic [ROW_W-1:0]                win_release;
  logic                            win_restart;
  logic                            restart_east;
  logic [LAG_W-1:0]                sofs_sent;
  logic [ROW_W:0]                  win_rows;
  logic                            block_out;
  logic                            block_seen;

  top_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_dispatch_n),
    .beat_valid   (beat_valid),
    .beat_lane    (beat_lane),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_free    (beat_free),
    .active_valid (active_valid),
    .frame_rows   (frame_rows),
    .window_mode  (window_mode),
    .frame_req    (frame_req),
    .frame_ack    (frame_ack),
    .error_clear  (error_clear),
    .ld_valid     (ld_valid),
    .ld_first     (ld_first),
    .ld_data      (ld_data),
    .ld_user      (ld_user),
    .ld_credit    (ld_credit),
    .adm_grant    (adm_grant),
    .adm_done     (adm_done),
    .adm_wb       (adm_wb),
    .win_release  (win_release),
    .win_restart  (win_restart),
    .restart_east (restart_east),
    .sofs_sent    (sofs_sent),
    .win_rows     (win_rows),
    .block_out    (block_seen),
    .frame_hold   (frame_hold),
    .busy         (busy),
    .error_window (error_window),
    .error_blocks (error_blocks)
  );

  // MERGE AND BLOCK OUTPUT STREAM
  logic [LANES-1:0]                dn_valid;
  logic [LANES-1:0]                dn_first;
  logic [LANES-1:0]                dn_last;
  logic [LANES-1:0][WORD_W-1:0]    dn_data;
  logic [LANES-1:0][BO_USER_W-1:0] dn_user;
  logic [LANES-1:0]                dn_credit;
  logic                            out_valid;
  logic [1:0]                      out_lane;
  logic                            out_last;
  logic [BO_USER_W-1:0]            out_user;
  logic [BEAT_W-1:0]               out_data;
  logic                            out_free;

  top_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_merge_n),
    .dn_valid   (dn_valid),
    .dn_first   (dn_first),
    .dn_last    (dn_last),
    .dn_data    (dn_data),
    .dn_user    (dn_user),
    .dn_credit  (dn_credit),
    .out_valid  (out_valid),
    .out_lane   (out_lane),
    .out_last   (out_last),
    .out_user   (out_user),
    .out_data   (out_data),
    .out_free   (out_free),
    .block_out  (block_out),
    .block_seen (block_seen),
    .blocks_out (blocks_out)
  );

  top_bo_io u_bo_io (
    .clk       (clk),
    .rst_n     (rst_bo_n),
    .out_valid (out_valid),
    .out_lane  (out_lane),
    .out_last  (out_last),
    .out_user  (out_user),
    .out_data  (out_data),
    .out_free  (out_free),
    .block_out (block_out),
    .bo_valid  (bo_valid),
    .bo_ready  (bo_ready),
    .bo_lane   (bo_lane),
    .bo_last   (bo_last),
    .bo_data   (bo_data),
    .bo_user   (bo_user)
  );

  // DEPTH STREAM
  logic               dl_valid;
  logic               dl_sof;
  logic [DBEAT_W-1:0] dl_data;
  logic               dl_credit;

  top_di_io u_di_io (
    .clk        (clk),
    .rst_n      (rst_di_n),
    .enable     (active_east),
    .restart    (restart_east),
    .di_valid   (di_valid),
    .di_ready   (di_ready),
    .di_sof     (di_sof),
    .di_data    (di_data),
    .sofs_sent  (sofs_sent),
    .dl_valid   (dl_valid),
    .dl_sof     (dl_sof),
    .dl_data    (dl_data),
    .dl_credit  (dl_credit)
  );

  // DEPTH STATIONS
  logic [PORTS-1:0]           lane_rq_valid;
  logic [PORTS*COL_W-1:0]     lane_rq_u;
  logic [PORTS*ROW_W-1:0]     lane_rq_v;
  logic [PORTS*SEQ_W-1:0]     lane_rq_seq;
  logic [PORTS-1:0]           lane_rq_credit;
  logic [2*PORTS-1:0]         lane_rs_valid;
  logic [2*PORTS*SEQ_W-1:0]   lane_rs_seq;
  logic [2*PORTS*DEPTH_W-1:0] lane_rs_data;
  logic [PORTS-1:0]           depth_rq_valid;
  logic [PORTS*COL_W-1:0]     depth_rq_u;
  logic [PORTS*ROW_W-1:0]     depth_rq_v;
  logic [PORTS*SEQ_W-1:0]     depth_rq_seq;
  logic [PORTS-1:0]           depth_rq_credit;
  logic [2*PORTS-1:0]         depth_rs_valid;
  logic [2*PORTS*SEQ_W-1:0]   depth_rs_seq;
  logic [2*PORTS*DEPTH_W-1:0] depth_rs_data;

  top_station u_station (
    .clk             (clk),
    .rst_n           (rst_station_n),
    .lane_rq_valid   (lane_rq_valid),
    .lane_rq_u       (lane_rq_u),
    .lane_rq_v       (lane_rq_v),
    .lane_rq_seq     (lane_rq_seq),
    .lane_rq_credit  (lane_rq_credit),
    .lane_rs_valid   (lane_rs_valid),
    .lane_rs_seq     (lane_rs_seq),
    .lane_rs_data    (lane_rs_data),
    .depth_rq_valid  (depth_rq_valid),
    .depth_rq_u      (depth_rq_u),
    .depth_rq_v      (depth_rq_v),
    .depth_rq_seq    (depth_rq_seq),
    .depth_rq_credit (depth_rq_credit),
    .depth_rs_valid  (depth_rs_valid),
    .depth_rs_seq    (depth_rs_seq),
    .depth_rs_data   (depth_rs_data)
  );

  // LANES
  tsdf_lane u_lane0 (
    .clk       (clk),
    .rst_n     (rst_lane_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .ld_valid  (ld_valid[0]),
    .ld_first  (ld_first[0]),
    .ld_data   (ld_data[0]),
    .ld_user   (ld_user[0]),
    .ld_credit (ld_credit[0]),
    .adm_grant (adm_grant[0]),
    .adm_done  (adm_done[0]),
    .adm_wb    (adm_wb[0]),
    .dn_valid  (dn_valid[0]),
    .dn_first  (dn_first[0]),
    .dn_last   (dn_last[0]),
    .dn_data   (dn_data[0]),
    .dn_user   (dn_user[0]),
    .dn_credit (dn_credit[0]),
    .cf_valid  (cf_valid[0]),
    .cf_addr   (cf_addr[0]),
    .cf_data   (cf_data[0]),
    .rq_valid  (lane_rq_valid[1:0]),
    .rq_u      (lane_rq_u[17:0]),
    .rq_v      (lane_rq_v[19:0]),
    .rq_seq    (lane_rq_seq[9:0]),
    .rq_credit (lane_rq_credit[1:0]),
    .rs_valid  (lane_rs_valid[3:0]),
    .rs_seq    (lane_rs_seq[19:0]),
    .rs_data   (lane_rs_data[63:0])
  );

  tsdf_lane u_lane1 (
    .clk       (clk),
    .rst_n     (rst_lane_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .ld_valid  (ld_valid[1]),
    .ld_first  (ld_first[1]),
    .ld_data   (ld_data[1]),
    .ld_user   (ld_user[1]),
    .ld_credit (ld_credit[1]),
    .adm_grant (adm_grant[1]),
    .adm_done  (adm_done[1]),
    .adm_wb    (adm_wb[1]),
    .dn_valid  (dn_valid[1]),
    .dn_first  (dn_first[1]),
    .dn_last   (dn_last[1]),
    .dn_data   (dn_data[1]),
    .dn_user   (dn_user[1]),
    .dn_credit (dn_credit[1]),
    .cf_valid  (cf_valid[1]),
    .cf_addr   (cf_addr[1]),
    .cf_data   (cf_data[1]),
    .rq_valid  (lane_rq_valid[3:2]),
    .rq_u      (lane_rq_u[35:18]),
    .rq_v      (lane_rq_v[39:20]),
    .rq_seq    (lane_rq_seq[19:10]),
    .rq_credit (lane_rq_credit[3:2]),
    .rs_valid  (lane_rs_valid[7:4]),
    .rs_seq    (lane_rs_seq[39:20]),
    .rs_data   (lane_rs_data[127:64])
  );

  tsdf_lane u_lane2 (
    .clk       (clk),
    .rst_n     (rst_lane_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .ld_valid  (ld_valid[2]),
    .ld_first  (ld_first[2]),
    .ld_data   (ld_data[2]),
    .ld_user   (ld_user[2]),
    .ld_credit (ld_credit[2]),
    .adm_grant (adm_grant[2]),
    .adm_done  (adm_done[2]),
    .adm_wb    (adm_wb[2]),
    .dn_valid  (dn_valid[2]),
    .dn_first  (dn_first[2]),
    .dn_last   (dn_last[2]),
    .dn_data   (dn_data[2]),
    .dn_user   (dn_user[2]),
    .dn_credit (dn_credit[2]),
    .cf_valid  (cf_valid[2]),
    .cf_addr   (cf_addr[2]),
    .cf_data   (cf_data[2]),
    .rq_valid  (lane_rq_valid[5:4]),
    .rq_u      (lane_rq_u[53:36]),
    .rq_v      (lane_rq_v[59:40]),
    .rq_seq    (lane_rq_seq[29:20]),
    .rq_credit (lane_rq_credit[5:4]),
    .rs_valid  (lane_rs_valid[11:8]),
    .rs_seq    (lane_rs_seq[59:40]),
    .rs_data   (lane_rs_data[191:128])
  );

  tsdf_lane u_lane3 (
    .clk       (clk),
    .rst_n     (rst_lane_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .ld_valid  (ld_valid[3]),
    .ld_first  (ld_first[3]),
    .ld_data   (ld_data[3]),
    .ld_user   (ld_user[3]),
    .ld_credit (ld_credit[3]),
    .adm_grant (adm_grant[3]),
    .adm_done  (adm_done[3]),
    .adm_wb    (adm_wb[3]),
    .dn_valid  (dn_valid[3]),
    .dn_first  (dn_first[3]),
    .dn_last   (dn_last[3]),
    .dn_data   (dn_data[3]),
    .dn_user   (dn_user[3]),
    .dn_credit (dn_credit[3]),
    .cf_valid  (cf_valid[3]),
    .cf_addr   (cf_addr[3]),
    .cf_data   (cf_data[3]),
    .rq_valid  (lane_rq_valid[7:6]),
    .rq_u      (lane_rq_u[71:54]),
    .rq_v      (lane_rq_v[79:60]),
    .rq_seq    (lane_rq_seq[39:30]),
    .rq_credit (lane_rq_credit[7:6]),
    .rs_valid  (lane_rs_valid[15:12]),
    .rs_seq    (lane_rs_seq[79:60]),
    .rs_data   (lane_rs_data[255:192])
  );

  // DEPTH PARTITION
  tsdf_depth u_depth (
    .clk         (clk),
    .rst_n       (rst_depth_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .rq_valid    (depth_rq_valid),
    .rq_u        (depth_rq_u),
    .rq_v        (depth_rq_v),
    .rq_seq      (depth_rq_seq),
    .rq_credit   (depth_rq_credit),
    .rs_valid    (depth_rs_valid),
    .rs_seq      (depth_rs_seq),
    .rs_data     (depth_rs_data),
    .dl_valid    (dl_valid),
    .dl_sof      (dl_sof),
    .dl_data     (dl_data),
    .dl_credit   (dl_credit),
    .win_release (win_release),
    .win_restart (win_restart),
    .win_rows    (win_rows),
    .cf_valid    (cf_valid[LANES]),
    .cf_addr     (cf_addr[LANES]),
    .cf_data     (cf_data[LANES])
  );

  // SCAN
  // Chains 20 to 23 are the top's own and are stitched in the layout.
  assign scan_out[23:20] = '0;

  // UNUSED INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in[23:20]};

endmodule
