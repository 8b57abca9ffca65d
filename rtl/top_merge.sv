// Drain links of the four lanes, merged round-robin onto the block output stream.
module top_merge
  import tsdf_pkg::*;
#(
  parameter int OUT_CREDITS = 5               // beat entries in the west strip
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [LANES-1:0]                 dn_valid,
  input  logic [LANES-1:0]                 dn_first,
  input  logic [LANES-1:0]                 dn_last,
  input  logic [LANES-1:0][WORD_W-1:0]     dn_data,
  input  logic [LANES-1:0][BO_USER_W-1:0]  dn_user,
  output logic [LANES-1:0]                 dn_credit,

  output logic                             out_valid,
  output logic [1:0]                       out_lane,
  output logic                             out_last,
  output logic [BO_USER_W-1:0]             out_user,
  output logic [BEAT_W-1:0]                out_data,
  input  logic                             out_free,

  input  logic                             block_out,
  output logic [31:0]                      blocks_out
);

  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  // LANE BUFFERS
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0]                head_last;
  logic [LANES-1:0][BO_USER_W-1:0] head_user;
  logic [LANES-1:0][BEAT_W-1:0]    head_data;
  logic [LANES-1:0]                head_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    top_drain u_drain (
      .clk        (clk),
      .rst_n      (rst_n),
      .dn_valid   (dn_valid[lane]),
      .dn_first   (dn_first[lane]),
      .dn_last    (dn_last[lane]),
      .dn_data    (dn_data[lane]),
      .dn_user    (dn_user[lane]),
      .dn_credit  (dn_credit[lane]),
      .head_valid (head_valid[lane]),
      .head_last  (head_last[lane]),
      .head_user  (head_user[lane]),
      .head_data  (head_data[lane]),
      .head_pop   (head_pop[lane])
    );
  end

  // ROUND-ROBIN
  // The lane is chosen one cycle ahead from registers, and the chosen head
  // is read and popped in the next cycle. The lane being popped is left out
  // of the next choice, which costs nothing, because a lane fills a beat
  // only every fourth cycle.
  logic [1:0]          next_lane;
  logic [1:0]          pick;
  logic                pick_valid;
  logic [LANES-1:0]    eligible;
  logic [LANES-1:0]    chosen;
  logic                chosen_valid;
  logic [CREDIT_W-1:0] credits;
  logic                free_seen;
  logic                send;

  assign eligible = head_valid & ~(chosen & {LANES{chosen_valid}});

  always_comb begin
    pick       = next_lane;
    pick_valid = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (eligible[next_lane + 2'(step)]) begin
        pick       = next_lane + 2'(step);
        pick_valid = 1'b1;
      end
    end
  end

  assign send     = pick_valid && (credits != '0 || free_seen);
  assign head_pop = chosen & {LANES{chosen_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane    <= '0;
      chosen       <= '0;
      chosen_valid <= 1'b0;
      credits      <= CREDIT_W'(OUT_CREDITS);
      free_seen    <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      if (send) begin
        next_lane <= pick + 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        chosen[lane] <= pick == 2'(lane);
      end
      chosen_valid <= send;
      free_seen    <= out_free;
      credits      <= credits + CREDIT_W'(free_seen) - CREDIT_W'(send);
      out_valid    <= chosen_valid;
    end
  end

  // BLOCK COUNT
  top_counter u_blocks_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (block_out),
    .value (blocks_out)
  );

  // OUTPUT REGISTER
  // The select is one-hot from a register, so the wide mux is an AND-OR.
  localparam int BEAT_BITS = 2 + 1 + BO_USER_W + BEAT_W;

  logic [BEAT_BITS-1:0] merged;

  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged = merged | ({BEAT_BITS{chosen[lane]}} & {2'(lane), head_last[lane], head_user[lane], head_data[lane]});
    end
  end

  always_ff @(posedge clk) begin
    {out_lane, out_last, out_user, out_data} <= merged;
  end

endmodule
