// Port registers and per-lane permissions of the block input stream.
module top_bi_io
  import tsdf_pkg::*;
#(
  parameter int ENTRIES = 4                  // hub beat entries per lane
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,       // from the hub

  input  logic                 bi_valid,
  output logic [LANES-1:0]     bi_ready,
  input  logic [1:0]           bi_lane,
  input  logic                 bi_last,
  input  logic [BEAT_W-1:0]    bi_data,
  input  logic [BI_USER_W-1:0] bi_user,

  output logic                 beat_valid,
  output logic [1:0]           beat_lane,
  output logic                 beat_last,
  output logic [BEAT_W-1:0]    beat_data,
  output logic [BI_USER_W-1:0] beat_user,
  input  logic [LANES-1:0]     beat_free
);

  localparam int CREDIT_W = $clog2(ENTRIES + 1);

  // PORT REGISTERS
  // Every presented beat is taken, because the source presents one only in
  // the cycle after a permission. The beat registers drive only the wires to
  // the hub, and the credits use copies of the valid and the lane.
  logic       taken_valid;
  logic [1:0] taken_lane;

  always_ff @(posedge clk) begin
    beat_lane  <= bi_lane;
    taken_lane <= bi_lane;
    beat_last <= bi_last;
    beat_data <= bi_data;
    beat_user <= bi_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      beat_valid  <= bi_valid;
      taken_valid <= bi_valid;
    end
  end

  // CAPTURE FROM THE HUB
  logic [LANES-1:0] free_seen;
  logic             enable_seen;

  always_ff @(posedge clk) begin
    free_seen   <= beat_free;
    enable_seen <= enable;
  end

  // LANE CREDITS
  // A credit is one hub beat entry. It is spent on every cycle with the
  // permission high and returned two cycles later if no beat came. A used
  // credit comes back 12 cycles after its permission when the gearbox is
  // idle, and a lane takes a beat every 4 cycles, so 4 entries leave one
  // spare for gaps. The permissions are the port registers.
  logic [LANES-1:0]               ready_late;
  logic [LANES-1:0]               ready_beat;
  logic [LANES-1:0]               unused;
  logic [LANES-1:0][CREDIT_W-1:0] credits;
  logic [LANES-1:0][CREDIT_W-1:0] available;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unused[lane]    = ready_beat[lane] && !(taken_valid && taken_lane == 2'(lane));
      available[lane] = credits[lane] + CREDIT_W'(free_seen[lane]) + CREDIT_W'(unused[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_late <= '0;
      ready_beat <= '0;
      credits    <= {LANES{CREDIT_W'(ENTRIES)}};
      bi_ready   <= '0;
    end else begin
      ready_late <= bi_ready;
      ready_beat <= ready_late;
      for (int lane = 0; lane < LANES; lane++) begin
        bi_ready[lane] <= enable_seen && available[lane] != '0;
        credits[lane]  <= available[lane] - CREDIT_W'(enable_seen && available[lane] != '0);
      end
    end
  end

endmodule
