// Commit of the shadow configuration and its broadcast to the partitions.
module top_cfg
  import tsdf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            aclk_toggle,
  input  logic                            commit_pending,
  input  logic [CF_WORDS-1:0][31:0]       shadow,
  output logic                            take_csr,      // copy of the take register

  input  logic                            frame_req,
  output logic                            frame_ack,
  output logic                            active_valid,
  output logic                            active_csr,    // transport copies, one cycle later
  output logic                            active_west,
  output logic                            active_east,
  output logic [ROW_W-1:0]                frame_rows,
  output logic                            window_mode,

  output logic [LANES:0]                  cf_valid,      // lanes 0 to 3, then u_depth
  output logic [LANES:0][CF_AW-1:0]       cf_addr,
  output logic [LANES:0][31:0]            cf_data
);

  localparam int START_WAIT = 16;

  // CAPTURE FROM U_CSR
  // Plain registers at the end of the wires from the north-west corner. The
  // shadow and the pending commit only change on aclk edges, so every clk
  // sample of them is one consistent set.
  logic                      toggle_seen;
  logic                      toggle_late;
  logic                      toggle_old;
  logic                      commit_seen;
  logic [CF_WORDS-1:0][31:0] shadow_seen;

  always_ff @(posedge clk) begin
    toggle_seen <= aclk_toggle;
    toggle_late <= toggle_seen;
    toggle_old  <= toggle_late;
    commit_seen <= commit_pending;
    shadow_seen <= shadow;
  end

  // ACLK PHASE
  // The toggle flips on every aclk edge. Its first two clk samples agree and
  // the third differs only in the cycle right after an aclk edge, so a
  // register set in that cycle is high for exactly one clk cycle that ends on
  // the next aclk edge. A toggle held in reset never marks a phase.
  logic aclk_phase;

  assign aclk_phase = toggle_seen == toggle_late && toggle_late != toggle_old;

  // START-UP
  // Commits wait a few cycles after the reset so that the partitions, whose
  // own reset registers follow ours, take the first broadcast.
  logic [$clog2(START_WAIT)-1:0] start_timer;
  logic                          started;

  // COMMIT DECISION
  // The snapshot is loaded in the decision cycle from the same sample as
  // commit_seen. One cycle later the shadow can already hold what an aclk
  // reset or a write on the next aclk edge left there.
  logic                    take_next;
  logic                    take;
  logic                    broadcast;
  logic [CF_AW-1:0]        index;
  logic [CF_WORDS-1:0][31:0] words;
  logic                    decide;
  logic                    last_word;

  assign decide    = started && aclk_phase && !broadcast && !take && !frame_ack;
  assign take_next = decide && commit_seen && (frame_req || !active_valid);
  assign last_word = broadcast && index == CF_AW'(CF_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_timer  <= '0;
      started      <= 1'b0;
      take         <= 1'b0;
      take_csr     <= 1'b0;
      frame_ack    <= 1'b0;
      broadcast    <= 1'b0;
      index        <= '0;
      active_valid <= 1'b0;
    end else begin
      if (!started) begin
        start_timer <= start_timer + 1'b1;
        started     <= start_timer == '1;
      end
      take      <= take_next;
      take_csr  <= take_next;
      frame_ack <= (decide && frame_req && !commit_seen) || (last_word && frame_req);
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
  always_ff @(posedge clk) begin
    if (take_next) begin
      words <= shadow_seen;
    end else if (broadcast) begin
      words <= {32'd0, words[CF_WORDS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows  <= '0;
      window_mode <= 1'b0;
    end else if (take_next) begin
      frame_rows  <= shadow_seen[CF_FRAME][25:16];
      window_mode <= shadow_seen[CF_FRAME][31];
    end
  end

  // TRANSPORT
  always_ff @(posedge clk) begin
    active_csr  <= active_valid;
    active_west <= active_valid;
    active_east <= active_valid;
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
