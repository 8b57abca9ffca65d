// Commit of the shadow configuration and its broadcast to the partitions.
module top_cfg
  import tsdf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            aclk_toggle,
  input  logic                            commit_pending,
  input  logic [CF_WORDS-1:0][31:0]       shadow,
  output logic                            take,

  input  logic                            frame_req,
  output logic                            frame_ack,
  output logic                            active_valid,
  output logic [ROW_W-1:0]                frame_rows,
  output logic                            window_mode,

  output logic [LANES:0]                  cf_valid,      // lanes 0 to 3, then u_depth
  output logic [LANES:0][CF_AW-1:0]       cf_addr,
  output logic [LANES:0][31:0]            cf_data
);

  localparam int START_WAIT = 16;

  // ACLK PHASE
  // The toggle flips on every aclk edge. It differs from its clk sample in the
  // cycle right after an aclk edge, so a register set in that cycle is high
  // for exactly one clk cycle that ends on the next aclk edge.
  logic toggle_seen;
  logic aclk_phase;

  assign aclk_phase = toggle_seen != aclk_toggle;

  // START-UP
  // Commits wait a few cycles after the reset so that the partitions, whose
  // own reset registers follow ours, take the first broadcast.
  logic [$clog2(START_WAIT)-1:0] start_timer;
  logic                          started;

  // COMMIT DECISION
  logic                    broadcast;
  logic [CF_AW-1:0]        index;
  logic [CF_WORDS-1:0][31:0] words;
  logic                    decide;
  logic                    last_word;

  assign decide    = started && aclk_phase && !broadcast && !take && !frame_ack;
  assign last_word = broadcast && index == CF_AW'(CF_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen  <= 1'b0;
      start_timer  <= '0;
      started      <= 1'b0;
      take         <= 1'b0;
      frame_ack    <= 1'b0;
      broadcast    <= 1'b0;
      index        <= '0;
      active_valid <= 1'b0;
    end else begin
      toggle_seen <= aclk_toggle;
      if (!started) begin
        start_timer <= start_timer + 1'b1;
        started     <= start_timer == '1;
      end
      take      <= decide && commit_pending && (frame_req || !active_valid);
      frame_ack <= (decide && frame_req && !commit_pending) || (last_word && frame_req);
      if (take) begin
        broadcast <= 1'b1;
        index     <= '0;
      end else if (broadcast) begin
        index <= index + 1'b1;
        if (last_word) begin
          broadcast    <= 1'b0;
          active_valid <= 1'b1;
        end
      end
    end
  end

  // SNAPSHOT AND BROADCAST
  // The shadow registers only change on aclk edges and are sampled on one,
  // so the snapshot is always one consistent set.
  always_ff @(posedge clk) begin
    if (take) begin
      words <= shadow;
    end else if (broadcast) begin
      words <= {32'd0, words[CF_WORDS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows  <= '0;
      window_mode <= 1'b0;
    end else if (take) begin
      frame_rows  <= shadow[CF_FRAME][25:16];
      window_mode <= shadow[CF_FRAME][31];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port <= LANES; port++) begin
      cf_addr[port] <= index;
      cf_data[port] <= words[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_valid <= '0;
    end else begin
      cf_valid <= {(LANES + 1){broadcast}};
    end
  end

endmodule
