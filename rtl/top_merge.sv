// Drain links of the four lanes, merged round-robin onto the block output stream.
module top_merge
  import tsdf_pkg::*;
#(
  parameter int OUT_CREDITS = 8               // beat entries in the west strip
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

  input  logic                             block_out,     // from the west strip
  output logic                             block_seen,
  output logic [31:0]                      blocks_out
);

  localparam int CREDIT_W  = $clog2(OUT_CREDITS + 1);
  localparam int BEAT_BITS = 2 + 1 + BO_USER_W + BEAT_W;

  // CAPTURE FROM THE WEST STRIP
  // Two plain registers on each wire back from u_bo_io, so the placer can
  // split the distance.
  logic free_relay;
  logic free_seen;
  logic block_relay;

  always_ff @(posedge clk) begin
    free_relay  <= out_free;
    free_seen   <= free_relay;
    block_relay <= block_out;
    block_seen  <= block_relay;
  end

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
  logic                send;
  logic                pack_valid;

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

  // A credit is back 8 registers after the send that spent it (choice, pack,
  // transport, capture, entry, return, relay, capture), so 8 credits keep one
  // beat a cycle going.
  assign send     = pick_valid && (credits != '0 || free_seen);
  assign head_pop = chosen & {LANES{chosen_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane    <= '0;
      chosen       <= '0;
      chosen_valid <= 1'b0;
      credits      <= CREDIT_W'(OUT_CREDITS);
      pack_valid   <= 1'b0;
    end else begin
      if (send) begin
        next_lane <= pick + 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        chosen[lane] <= pick == 2'(lane);
      end
      chosen_valid <= send;
      credits      <= credits + CREDIT_W'(free_seen) - CREDIT_W'(send);
      pack_valid   <= chosen_valid;
    end
  end

  // BLOCK COUNT
  top_counter u_blocks_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (block_seen),
    .value (blocks_out)
  );

  // OUTPUT REGISTER
  // The select is one-hot from a register, so the wide mux is an AND-OR.
  logic [BEAT_BITS-1:0] merged;
  logic [BEAT_BITS-1:0] pack;

  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged = merged | ({BEAT_BITS{chosen[lane]}} & {2'(lane), head_last[lane], head_user[lane], head_data[lane]});
    end
  end

  always_ff @(posedge clk) begin
    pack <= merged;
  end

  // TRANSPORT TO THE WEST STRIP
  // Plain registers, free to sit anywhere between the hub and u_bo_io. The
  // valid needs no reset, because the reset lasts longer than it takes to
  // flush it.
  always_ff @(posedge clk) begin
    out_valid <= pack_valid;
    {out_lane, out_last, out_user, out_data} <= pack;
  end

endmodule
