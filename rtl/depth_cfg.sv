// FRAME word of the configuration broadcast, as seen by the depth window.
module depth_cfg
  import tsdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cf_valid,
  input  logic [CF_AW-1:0] cf_addr,
  input  logic [31:0]      cf_data,
  output logic [6:0]       tiles_per_row,  // FRAME_W / 8
  output logic [9:0]       frame_h,
  output logic             win_mode
);

  logic take;

  assign take = cf_valid && (cf_addr == CF_AW'(CF_FRAME));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_per_row <= '0;
      frame_h       <= '0;
      win_mode      <= 1'b0;
    end else if (take) begin
      tiles_per_row <= cf_data[9:3];
      frame_h       <= cf_data[25:16];
      win_mode      <= cf_data[31];
    end
  end

endmodule
