// Depth window loader: beat slots, row and frame sequencing, bank writes.
module depth_load
  import tsdf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic               beat_sof,
  input  logic [DBEAT_W-1:0] beat_data,
  output logic               beat_taken,     // one credit for each beat that leaves the slots
  input  logic [6:0]         tiles_per_row,
  input  logic [9:0]         frame_h,
  input  logic               win_mode,
  input  logic [ROW_W-1:0]   release_row,
  input  logic               restart,
  output logic [BANKS-1:0]   write_hot,      // taken ahead of the bank's reads
  output logic [BANK_AW-1:0] write_addr,
  output logic [DBEAT_W-1:0] write_data,     // for the write of the previous cycle
  output logic [ROW_W:0]     rows_loaded
);

  localparam int SLOTS = DL_CREDITS;

  // SLOT STATE
  // Every beat taken from the link gets a slot. A slot is used until its
  // beat is written or discarded, and ready once the beat has its row,
  // bank and word. The age matrix keeps the arrival order, which is also
  // the order of sequencing.
  logic [SLOTS-1:0]              used_q;
  logic [SLOTS-1:0]              ready_q;
  logic [SLOTS-1:0]              sof_q;
  logic [SLOTS-1:0][3:0]         bank_q;
  logic [SLOTS-1:0][BANK_AW-1:0] addr_q;
  logic [SLOTS-1:0][ROW_W-1:0]   row_q;
  logic [SLOTS-1:0][SLOTS-1:0]   older_q;
  logic [SLOTS-1:0][SLOTS-1:0]   older;

  // older_q holds the upper triangle only.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      older[i][i] = 1'b0;
      for (int j = i + 1; j < SLOTS; j++) begin
        older[i][j] = older_q[i][j];
        older[j][i] = !older_q[i][j];
      end
    end
  end

  // ARRIVAL
  // Credits guarantee a free slot for every arriving beat.
  logic [SLOTS-1:0] alloc;

  always_comb begin
    alloc = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!used_q[i]) begin
        alloc = SLOTS'(1) << i;
      end
    end
    if (!beat_valid) begin
      alloc = '0;
    end
  end

  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0][DBEAT_W-1:0] slot_data;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    logic [DBEAT_W:0] beat_q;

    always_ff @(posedge slot_clk[i]) begin
      beat_q <= {beat_sof, beat_data};
    end

    assign sof_q[i]     = beat_q[DBEAT_W];
    assign slot_data[i] = beat_q[DBEAT_W-1:0];
  end

  // SEQUENCER
  // The oldest slot not yet ready is the head of the stream. A frame start
  // waits there until a restart has come after the previous frame started,
  // and the beats behind it wait with it. Every restart is matched by one
  // frame start in order. A frame start that meets a later restart already
  // counted belongs to a block frame that has ended, and its whole depth
  // frame is discarded.
  // At most DEPTH_LAG restarts wait at the top, one more can be on its way
  // there and DL_CREDITS frame starts on the link, so the count stays small.
  localparam int PENDING_W = $clog2(DEPTH_LAG + DL_CREDITS + 2);

  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] head;
  logic             head_sof;
  logic             in_frame_q;
  logic [PENDING_W-1:0] pending_q;   // restarts not yet matched by a frame start
  logic [ROW_W-1:0] seq_row_q;
  logic [5:0]       seq_column_q;
  logic             last_column;
  logic [ROW_W:0]   window_limit;
  logic             row_allowed;
  logic             frame_done;
  logic             start;
  logic             skip;
  logic             place;
  logic             discard;
  logic [3:0]       tile_bank;
  logic [BANK_AW-1:0] tile_addr;

  assign waiting = used_q & ~ready_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      head[i] = waiting[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          head[i] = head[i] & (!waiting[j] | older[i][j]);
        end
      end
    end
  end

  assign head_sof     = (head & sof_q) != '0;
  assign last_column  = ({1'b0, seq_column_q} + 7'd1) == tiles_per_row;
  assign window_limit = {1'b0, release_row} + (win_mode ? 11'd128 : 11'd64);
  assign row_allowed  = {1'b0, seq_row_q} < window_limit;
  assign frame_done   = seq_row_q >= frame_h;

  // A restart leaves the row and column at zero, so a frame start needs
  // no reset of its own. Nothing is sequenced in the cycle of a restart.
  always_comb begin
    start   = 1'b0;
    skip    = 1'b0;
    place   = 1'b0;
    discard = 1'b0;
    if (waiting != '0 && !restart) begin
      if (head_sof) begin
        start   = pending_q == PENDING_W'(1);
        skip    = pending_q > PENDING_W'(1);
        place   = start;
        discard = skip;
      end else if (!in_frame_q || frame_done) begin
        discard = 1'b1;
      end else begin
        place = row_allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q   <= 1'b0;
      pending_q    <= '0;
      seq_row_q    <= '0;
      seq_column_q <= '0;
    end else if (restart) begin
      in_frame_q   <= 1'b0;
      pending_q    <= pending_q + 1'b1;
      seq_row_q    <= '0;
      seq_column_q <= '0;
    end else begin
      if (start || skip) begin
        in_frame_q <= start;
        pending_q  <= pending_q - 1'b1;
      end
      if (place) begin
        seq_row_q    <= last_column ? seq_row_q + 10'd1 : seq_row_q;
        seq_column_q <= last_column ? 6'd0 : seq_column_q + 6'd1;
      end
    end
  end

  depth_tile u_tile (
    .win_mode (win_mode),
    .row      (seq_row_q),
    .col      ({seq_column_q, 3'b000}),
    .bank     (tile_bank),
    .addr     (tile_addr)
  );

  // WRITE CHOICE
  // The ready beat is written in every cycle and takes its bank from the
  // reads. The stream brings one beat a cycle and the loader writes at most
  // one, so a cycle lost to reads would delay the frame for good, while a
  // read port can make up a lost cycle with its second return path. A beat
  // is written in the cycle after it is placed, so at most one is ready and
  // the choice needs no age order.
  logic [SLOTS-1:0] chosen;

  assign chosen = restart ? '0 : ready_q;

  always_comb begin
    write_hot  = '0;
    write_addr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      write_hot  = write_hot | ({BANKS{chosen[i]}} & (BANKS'(1) << bank_q[i]));
      write_addr = write_addr | ({BANK_AW{chosen[i]}} & addr_q[i]);
    end
  end

  // The chosen slot is freed at once, but its data stays until the slot
  // takes a new beat, which is no earlier than the edge at which the macro
  // takes this write.
  logic [SLOTS-1:0] chosen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q <= '0;
    end else begin
      chosen_q <= chosen;
    end
  end

  always_comb begin
    write_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      write_data = write_data | ({DBEAT_W{chosen_q[i]}} & slot_data[i]);
    end
  end

  // SLOT UPDATE
  // A restart drops the ready beats of the old frame. Beats not yet
  // sequenced stay, to be discarded or to start the next frame.
  logic [SLOTS-1:0] dropped;
  logic [SLOTS-1:0] released;

  assign dropped  = (head & {SLOTS{discard}}) | (restart ? ready_q : '0);
  assign released = chosen | dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q  <= '0;
      ready_q <= '0;
    end else begin
      used_q  <= (used_q & ~released) | alloc;
      ready_q <= (ready_q & ~released) | (head & {SLOTS{place}});
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_order
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_order_col
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older_q[i][j] <= 1'b0;
        end else if (alloc[i]) begin
          older_q[i][j] <= 1'b0;
        end else if (alloc[j]) begin
          older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_order_low
    for (genvar j = 0; j <= i; j++) begin : g_order_zero
      assign older_q[i][j] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (head[i] && place) begin
        bank_q[i] <= tile_bank;
        addr_q[i] <= tile_addr;
        row_q[i]  <= seq_row_q;
      end
    end
  end

  // CREDITS
  // A restart can free several slots at once, but the pin carries one pulse
  // a cycle, so the excess waits in a counter. A written beat is counted a
  // cycle late, from chosen_q, to keep the count out of the choice's path.
  logic [3:0] freed;
  logic [3:0] credit_pending_q;

  always_comb begin
    freed = {3'b000, chosen_q != '0};
    for (int i = 0; i < SLOTS; i++) begin
      freed = freed + {3'b000, dropped[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending_q <= '0;
    end else begin
      credit_pending_q <= credit_pending_q + freed - {3'b000, beat_taken};
    end
  end

  assign beat_taken = credit_pending_q != 4'd0;

  // ROWS LOADED
  // Rows below the ready beat, or below the sequencer's row when no beat is
  // ready, are fully written. A freed beat counts on the edge at which the
  // macro takes it, long before a read admitted on the count.
  logic [ROW_W-1:0] ready_row;

  always_comb begin
    ready_row = '0;
    for (int i = 0; i < SLOTS; i++) begin
      ready_row = ready_row | ({ROW_W{ready_q[i]}} & row_q[i]);
    end
  end

  assign rows_loaded = (ready_q != '0) ? {1'b0, ready_row} : {1'b0, seq_row_q};

endmodule
