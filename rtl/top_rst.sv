// Reset synchronizers and registered reset distribution of both clock domains.
module top_rst
  import tsdf_pkg::*;
(
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             aresetn,

  output logic             rst_bi_n,
  output logic             rst_bo_n,
  output logic             rst_dispatch_n,
  output logic             rst_merge_n,
  output logic             rst_di_n,
  output logic             rst_station_n,
  output logic             rst_cfg_n,
  output logic [LANES-1:0] rst_lane_n,
  output logic             rst_depth_n,
  output logic             clk_in_reset,    // level, read in aclk

  output logic             arst_csr_n
);

  // SYNCHRONIZERS
  logic clk_sync_n;
  logic aclk_sync_n;

  reset_sync u_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_sync_n)
  );

  reset_sync u_sync_aclk (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .rst_n_out (aclk_sync_n)
  );

  // CLK TREE
  // Trunk in the hub, then one leaf register for each destination so that
  // every unit and partition pin sees the release on the same edge.
  logic clk_trunk_n;

  always_ff @(posedge clk) begin
    clk_trunk_n    <= clk_sync_n;
    rst_bi_n       <= clk_trunk_n;
    rst_bo_n       <= clk_trunk_n;
    rst_dispatch_n <= clk_trunk_n;
    rst_merge_n    <= clk_trunk_n;
    rst_di_n       <= clk_trunk_n;
    rst_station_n  <= clk_trunk_n;
    rst_cfg_n      <= clk_trunk_n;
    rst_lane_n     <= {LANES{clk_trunk_n}};
    rst_depth_n    <= clk_trunk_n;
    clk_in_reset   <= !clk_trunk_n;
  end

  // ACLK TREE
  logic aclk_trunk_n;

  always_ff @(posedge aclk) begin
    aclk_trunk_n <= aclk_sync_n;
    arst_csr_n   <= aclk_trunk_n;
  end

endmodule
