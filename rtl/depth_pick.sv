// Pixel pick of one bank's output word for every return path, joined to the
// picks of the banks further from the ports.
(* keep_hierarchy *)
module depth_pick
  import tsdf_pkg::*;
(
  input  logic [DBEAT_W-1:0]                 data,
  input  logic [PORTS-1:0][1:0]              selected,
  input  logic [PORTS-1:0][1:0][7:0]         pixel,
  input  logic [PORTS-1:0][1:0][DEPTH_W-1:0] chain_in,
  output logic [PORTS-1:0][1:0][DEPTH_W-1:0] chain_out
);

  logic hit;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 2; j++) begin
        chain_out[n][j] = chain_in[n][j];
        for (int k = 0; k < 8; k++) begin
          hit             = selected[n][j] & pixel[n][j][k];
          chain_out[n][j] = chain_out[n][j] | (data[DEPTH_W*k +: DEPTH_W] & {DEPTH_W{hit}});
        end
      end
    end
  end

endmodule
