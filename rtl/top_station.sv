// Request, response and credit registers between the lanes and the depth partition.
module top_station
  import tsdf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               lane_rq_valid,
  input  logic [PORTS*COL_W-1:0]         lane_rq_u,
  input  logic [PORTS*ROW_W-1:0]         lane_rq_v,
  input  logic [PORTS*SEQ_W-1:0]         lane_rq_seq,
  output logic [PORTS-1:0]               lane_rq_credit,
  output logic [2*PORTS-1:0]             lane_rs_valid,
  output logic [2*PORTS*SEQ_W-1:0]       lane_rs_seq,
  output logic [2*PORTS*DEPTH_W-1:0]     lane_rs_data,

  output logic [PORTS-1:0]               depth_rq_valid,
  output logic [PORTS*COL_W-1:0]         depth_rq_u,
  output logic [PORTS*ROW_W-1:0]         depth_rq_v,
  output logic [PORTS*SEQ_W-1:0]         depth_rq_seq,
  input  logic [PORTS-1:0]               depth_rq_credit,
  input  logic [2*PORTS-1:0]             depth_rs_valid,
  input  logic [2*PORTS*SEQ_W-1:0]       depth_rs_seq,
  input  logic [2*PORTS*DEPTH_W-1:0]     depth_rs_data
);

  // PAYLOAD
  always_ff @(posedge clk) begin
    depth_rq_u   <= lane_rq_u;
    depth_rq_v   <= lane_rq_v;
    depth_rq_seq <= lane_rq_seq;
    lane_rs_seq  <= depth_rs_seq;
    lane_rs_data <= depth_rs_data;
  end

  // VALIDS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_rq_valid <= '0;
      lane_rs_valid  <= '0;
      lane_rq_credit <= '0;
    end else begin
      depth_rq_valid <= lane_rq_valid;
      lane_rs_valid  <= depth_rs_valid;
      lane_rq_credit <= depth_rq_credit;
    end
  end

endmodule
