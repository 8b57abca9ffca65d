// Lane copy of the active configuration, written from the broadcast.
module lane_cfg
  import tsdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  cf_valid,
  input  logic [CF_AW-1:0]      cf_addr,
  input  logic [31:0]           cf_data,
  output logic [9:0]            frame_w,
  output logic [31:0]           trunc,
  output logic [31:0]           trunc_rcp,
  output logic [15:0]           w_obs,
  output logic [15:0]           w_max,
  output logic [31:0]           fx,
  output logic [31:0]           fy,
  output logic [31:0]           cx,
  output logic [31:0]           cy,
  output logic [8:0][31:0]      rot,    // R00, R01, R02, R10 ... R22
  output logic [2:0][31:0]      trans   // T0, T1, T2
);

  // Only FRAME_W of the FRAME word is used in a lane, so FRAME_H and WIN_MODE are not kept.
  // The copy has no reset because the top broadcasts a commit before the first block.
  always_ff @(posedge clk) begin
    if (cf_valid) begin
      if (cf_addr == CF_AW'(CF_FRAME))
        frame_w <= cf_data[9:0];
      if (cf_addr == CF_AW'(CF_TRUNC))
        trunc <= cf_data;
      if (cf_addr == CF_AW'(CF_TRCP))
        trunc_rcp <= cf_data;
      if (cf_addr == CF_AW'(CF_WEIGHT)) begin
        w_obs <= cf_data[15:0];
        w_max <= cf_data[31:16];
      end
      if (cf_addr == CF_AW'(CF_FX))
        fx <= cf_data;
      if (cf_addr == CF_AW'(CF_FY))
        fy <= cf_data;
      if (cf_addr == CF_AW'(CF_CX))
        cx <= cf_data;
      if (cf_addr == CF_AW'(CF_CY))
        cy <= cf_data;
      for (int index = 0; index < 9; index++) begin
        if (cf_addr == CF_AW'(CF_R00 + index))
          rot[index] <= cf_data;
      end
      for (int index = 0; index < 3; index++) begin
        if (cf_addr == CF_AW'(CF_T0 + index))
          trans[index] <= cf_data;
      end
    end
  end

endmodule
