// Header capture, row reservations, admission and frame boundaries of the block input stream.
module top_dispatch
  import tsdf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              beat_valid,
  input  logic [1:0]                        beat_lane,
  input  logic                              beat_last,
  input  logic [BEAT_W-1:0]                 beat_data,
  input  logic [BI_USER_W-1:0]              beat_user,
  output logic [LANES-1:0]                  beat_free,

  input  logic                              active_valid,
  input  logic [ROW_W-1:0]                  frame_rows,   // FRAME_H
  input  logic                              window_mode,  // WIN_MODE
  output logic                              frame_req,
  input  logic                              frame_ack,
  input  logic                              error_clear,  // aclk level

  output logic [LANES-1:0]                  ld_valid,
  output logic [LANES-1:0]                  ld_first,
  output logic [LANES-1:0][WORD_W-1:0]      ld_data,
  output logic [LANES-1:0][LD_USER_W-1:0]   ld_user,
  input  logic [LANES-1:0]                  ld_credit,

  output logic [LANES-1:0]                  adm_grant,
  input  logic [LANES-1:0]                  adm_done,
  input  logic [LANES-1:0]                  adm_wb,

  output logic [ROW_W-1:0]                  win_release,
  output logic                              win_restart,
  output logic                              restart_east,  // transport copy for u_di_io
  input  logic [LAG_W-1:0]                  sofs_sent,     // from u_di_io, frame starts sent
  input  logic [ROW_W:0]                    win_rows,

  input  logic                              block_out,
  output logic                              frame_hold,
  output logic                              busy,
  output logic                              error_window,
  output logic [31:0]                       error_blocks
);

  localparam int ENTRIES   = 4;     // hub beat entries per lane
  localparam int SLOTS     = 3;
  localparam int KEYS      = LANES * SLOTS;
  localparam int ROWS_W    = ROW_W + 1;
  localparam int OPEN_W    = 4;
  localparam int ENGINE_W  = 6;
  localparam int WAIT_W    = 4;
  localparam int FOLD_SPAN = 4;
  localparam logic [ROWS_W-1:0] NO_ROW = {1'b1, {ROW_W{1'b0}}};

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_DRAIN,
    FRAME_COMMIT,
    FRAME_RESTART,
    FRAME_SETTLE,
    FRAME_GO
  } frame_state_t;

  function automatic logic [1:0] slot_add(logic [1:0] base, logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [ROWS_W-1:0] row_min(logic [ROWS_W-1:0] a, logic [ROWS_W-1:0] b);
    return a < b ? a : b;
  endfunction

  // PIN REGISTERS
  logic [LANES-1:0]  done_seen;
  logic [LANES-1:0]  wb_seen;
  logic [ROWS_W-1:0] rows_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      wb_seen   <= '0;
      rows_seen <= '0;
    end else begin
      done_seen <= adm_done;
      wb_seen   <= adm_wb;
      rows_seen <= win_rows;
    end
  end

  // CAPTURE FROM THE WEST STRIP
  // Plain registers at the end of the wires from u_bi_io, and the transport
  // registers of the entry credits going back.
  logic                 arrive_valid;
  logic [1:0]           arrive_lane;
  logic                 arrive_last;
  logic [BEAT_W-1:0]    arrive_data;
  logic [BI_USER_W-1:0] arrive_user;
  logic [LANES-1:0]     entry_free;

  always_ff @(posedge clk) begin
    arrive_valid <= beat_valid;
    arrive_lane  <= beat_lane;
    arrive_last  <= beat_last;
    arrive_data  <= beat_data;
    arrive_user  <= beat_user;
    beat_free    <= entry_free;
    restart_east <= win_restart;
  end

  // HUB REGISTER
  logic [LANES-1:0]     expect_first;
  logic                 hub_valid;
  logic [LANES-1:0]     hub_push;
  logic                 hub_first;
  logic [1:0]           hub_lane;
  logic [BEAT_W-1:0]    hub_data;
  logic [BI_USER_W-1:0] hub_user;

  always_ff @(posedge clk) begin
    hub_first <= expect_first[arrive_lane];
    hub_lane  <= arrive_lane;
    hub_data  <= arrive_data;
    hub_user  <= arrive_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= '1;
      hub_valid    <= 1'b0;
      hub_push     <= '0;
    end else begin
      if (arrive_valid) begin
        expect_first[arrive_lane] <= arrive_last;
      end
      hub_valid <= arrive_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        hub_push[lane] <= arrive_valid && arrive_lane == 2'(lane);
      end
    end
  end

  // BEAT ENTRIES AND GEARBOXES
  logic [LANES-1:0]                header_ready;
  logic [LANES-1:0][LD_USER_W-1:0] header;
  logic [LANES-1:0]                header_take;
  logic [LANES-1:0]                lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    top_gearbox #(
      .ENTRIES      (ENTRIES)
    ) u_gearbox (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (hub_push[lane]),
      .push_first   (hub_first),
      .push_data    (hub_data),
      .beat_free    (entry_free[lane]),
      .header_ready (header_ready[lane]),
      .header       (header[lane]),
      .header_take  (header_take[lane]),
      .busy         (lane_busy[lane]),
      .ld_valid     (ld_valid[lane]),
      .ld_first     (ld_first[lane]),
      .ld_data      (ld_data[lane]),
      .ld_user      (ld_user[lane]),
      .ld_credit    (ld_credit[lane])
    );
  end

  // HEADER ORDER
  // A lane has at most one header that is not yet captured, because its hub
  // entries are fewer than the beats of a block. The header waits in a
  // register of its lane, and a queue keeps the lanes in port order.
  logic [LANES-1:0][BI_USER_W-1:0] pending_user;
  logic [LANES-1:0][1:0]           order_lane;
  logic [1:0]                      order_write;
  logic [1:0]                      order_read;
  logic [2:0]                      order_count;
  logic                            push_header;
  logic                            head_load;
  logic [1:0]                      next_lane;

  assign push_header = hub_valid && hub_first;
  assign next_lane   = order_lane[order_read];

  always_ff @(posedge clk) begin
    if (push_header) begin
      pending_user[hub_lane]  <= hub_user;
      order_lane[order_write] <= hub_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + 2'(push_header);
      order_read  <= order_read + 2'(head_load);
      order_count <= order_count + 3'(push_header) - 3'(head_load);
    end
  end

  // HEAD REGISTER
  // The oldest header moves here and is checked over two cycles before it can
  // be captured. A frame-start header also waits here for the frame boundary.
  frame_state_t         state;
  logic                 first_block;
  logic                 capture;
  logic                 head_valid;
  logic [1:0]           head_lane;
  logic [HDR_FLAG-1:0]  head_user;
  logic                 head_frame;
  logic [1:0]           head_age;
  logic [ROW_W-1:0]     head_vlo;
  logic [ROW_W-1:0]     head_vhi;

  assign head_load = !head_valid && order_count != '0;
  assign head_vlo  = head_user[HDR_VLO +: ROW_W];
  assign head_vhi  = head_user[HDR_VHI +: ROW_W];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_lane  <= next_lane;
      head_user  <= pending_user[next_lane][HDR_FLAG-1:0];
      head_frame <= pending_user[next_lane][HDR_FLAG] || first_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_age   <= '0;
    end else begin
      if (capture) begin
        head_valid <= 1'b0;
      end else if (head_load) begin
        head_valid <= 1'b1;
      end
      if (!head_valid || capture) begin
        head_age <= '0;
      end else if (head_age != 2'd2) begin
        head_age <= head_age + 1'b1;
      end
    end
  end

  // RESERVATIONS
  logic [LANES-1:0][SLOTS-1:0][ROW_W-1:0] slot_vlo;
  logic [LANES-1:0][SLOTS-1:0][ROW_W-1:0] slot_vhi;
  logic [LANES-1:0][SLOTS-1:0]            slot_err;
  logic [LANES-1:0][SLOTS-1:0]            slot_hold;    // live and not error-flagged
  logic [LANES-1:0][1:0]                  slot_head;
  logic [LANES-1:0][1:0]                  slot_count;
  logic [LANES-1:0][1:0]                  grant_slot;
  logic [LANES-1:0][1:0]                  ungranted;
  logic [LANES-1:0][OPEN_W-1:0]           open_blocks;

  // CHECKS
  // Span and reach are registered from the head, and the overlap compare is
  // registered per slot. Slots freed since then are masked at the capture.
  logic [ROWS_W-1:0]                window_rows;
  logic [ROWS_W-1:0]                head_reach;
  logic [ROWS_W-1:0]                check_reach;
  logic                             check_span;
  logic [LANES-1:0][SLOTS-1:0]      reach_hit;
  logic [ROW_W-1:0]                 release_row;
  logic                             lane_open;
  logic                             err_overlap;
  logic                             head_err;

  assign window_rows = window_mode ? ROWS_W'(128) : ROWS_W'(64);
  assign head_reach  = {1'b0, head_vlo} + window_rows;

  always_ff @(posedge clk) begin
    check_reach <= head_reach;
    check_span  <= head_vhi < head_vlo || {1'b0, head_vhi} >= head_reach || head_vhi >= frame_rows;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        reach_hit[lane][slot] <= {1'b0, slot_vhi[lane][slot]} >= check_reach;
      end
    end
  end

  // CAPTURE
  // The decision is registered one cycle ahead. Its conditions can only get
  // better in that cycle: slots and header registers are freed, not taken,
  // the state leaves IDLE or GO only by a capture, and release_row is held,
  // so the release check is registered too.
  logic capture_next;
  logic release_hit;

  assign lane_open    = !header_ready[head_lane] && slot_count[head_lane] != 2'(SLOTS);
  assign capture_next = head_valid && head_age != 2'd0 && !capture && active_valid && lane_open
                     && (head_frame ? state == FRAME_GO : state == FRAME_IDLE);
  assign err_overlap  = (reach_hit & slot_hold) != '0;
  assign head_err     = check_span || release_hit || err_overlap;

  always_ff @(posedge clk) begin
    release_hit <= head_vlo < release_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= capture_next;
    end
  end

  // ADMISSION
  // Error-flagged blocks read no depth and are granted without a row check.
  logic [ROWS_W-1:0] rows_use;
  logic [LANES-1:0]  grant_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic next_ok;
      next_ok = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (grant_slot[lane] == 2'(slot)) begin
          next_ok = slot_err[lane][slot] || {1'b0, slot_vhi[lane][slot]} < rows_use;
        end
      end
      grant_now[lane] = ungranted[lane] != '0 && next_ok;
    end
  end

  // LANE BOOKKEEPING
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture && head_lane == 2'(lane)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_add(slot_head[lane], slot_count[lane]) == 2'(slot)) begin
            slot_vlo[lane][slot] <= head_vlo;
            slot_vhi[lane][slot] <= head_vhi;
            slot_err[lane][slot] <= head_err;
          end
        end
        header[lane] <= {head_err, head_user};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head    <= '0;
      slot_count   <= '0;
      slot_hold    <= '0;
      grant_slot   <= '0;
      ungranted    <= '0;
      open_blocks  <= '0;
      header_ready <= '0;
      adm_grant    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic alloc;
        logic done;
        alloc = capture && head_lane == 2'(lane);
        done  = done_seen[lane] && slot_count[lane] != '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (done && slot_head[lane] == 2'(slot)) begin
            slot_hold[lane][slot] <= 1'b0;
          end
          if (alloc && slot_add(slot_head[lane], slot_count[lane]) == 2'(slot)) begin
            slot_hold[lane][slot] <= !head_err;
          end
        end
        if (done) begin
          slot_head[lane] <= slot_add(slot_head[lane], 2'd1);
        end
        if (grant_now[lane]) begin
          grant_slot[lane] <= slot_add(grant_slot[lane], 2'd1);
        end
        slot_count[lane]  <= slot_count[lane] + 2'(alloc) - 2'(done);
        ungranted[lane]   <= ungranted[lane] + 2'(alloc) - 2'(grant_now[lane]);
        open_blocks[lane] <= open_blocks[lane] + OPEN_W'(alloc)
                           - OPEN_W'(wb_seen[lane] && open_blocks[lane] != '0);
        if (alloc) begin
          header_ready[lane] <= 1'b1;
        end else if (header_take[lane]) begin
          header_ready[lane] <= 1'b0;
        end
      end
      adm_grant <= grant_now;
    end
  end

  // FRAME BOUNDARY
  // Every frame start, the first after a clk reset included, drains the
  // engine, applies a pending commit, restarts the window and only then
  // captures its header.
  // A frame whose blocks are all error-flagged can end before its depth
  // frame starts, so restarts can run ahead of the frame starts that u_di_io
  // sends. The drain also waits while DEPTH_LAG of them are ahead, which
  // bounds the counters at u_di_io and in the loader. The late copy of the
  // sent count can only make the lag look larger.
  logic             drained;
  logic [LAG_W-1:0] restarts_sent;
  logic [LAG_W-1:0] sofs_seen;
  logic [LAG_W-1:0] depth_lag;

  assign depth_lag = restarts_sent - sofs_seen;

  assign frame_req = state == FRAME_COMMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= FRAME_IDLE;
      first_block <= 1'b1;
      drained        <= 1'b0;
      restarts_sent  <= '0;
      sofs_seen      <= '0;
      win_restart    <= 1'b0;
      frame_hold     <= 1'b0;
    end else begin
      drained        <= open_blocks == '0;
      restarts_sent  <= restarts_sent + LAG_W'(state == FRAME_RESTART);
      sofs_seen      <= sofs_sent;
      win_restart    <= state == FRAME_RESTART;
      frame_hold     <= state != FRAME_IDLE;
      if (capture) begin
        first_block <= 1'b0;
      end
      case (state)
        FRAME_IDLE: begin
          if (head_valid && head_frame && active_valid) begin
            state <= FRAME_DRAIN;
          end
        end
        FRAME_DRAIN: begin
          if (drained && depth_lag != LAG_W'(DEPTH_LAG)) begin
            state <= FRAME_COMMIT;
          end
        end
        FRAME_COMMIT: begin
          if (frame_ack) begin
            state <= FRAME_RESTART;
          end
        end
        FRAME_RESTART: begin
          state <= FRAME_SETTLE;
        end
        FRAME_SETTLE: begin
          state <= FRAME_GO;
        end
        FRAME_GO: begin
          if (capture) begin
            state <= FRAME_IDLE;
          end
        end
        default: begin
          state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // ROWS AFTER A RESTART
  // Counts of the old frame may still be on their way from the depth
  // partition, so admission takes no rows until it has reported 0 and the
  // wait has covered its pipeline.
  logic              rows_ok;
  logic              zero_seen;
  logic [WAIT_W-1:0] rows_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || state == FRAME_RESTART) begin
      rows_ok   <= 1'b0;
      zero_seen <= 1'b0;
      rows_wait <= '0;
      rows_use  <= '0;
    end else begin
      if (rows_seen == '0) begin
        zero_seen <= 1'b1;
      end
      if (rows_wait != '1) begin
        rows_wait <= rows_wait + 1'b1;
      end
      if (zero_seen && rows_wait == '1) begin
        rows_ok <= 1'b1;
      end
      rows_use <= rows_ok ? rows_seen : '0;
    end
  end

  // RELEASE ROW
  // The minimum over the twelve slots is a tree of four registered stages, so
  // it sees a new reservation only five cycles after its capture. Until then
  // the last capture is folded in, and the value is held on the edges of the
  // decision and the capture. A removal only makes the result late and low,
  // which is safe.
  logic [KEYS-1:0][ROWS_W-1:0] keys;
  logic [5:0][ROWS_W-1:0]      min_six;
  logic [2:0][ROWS_W-1:0]      min_three;
  logic [1:0][ROWS_W-1:0]      min_two;
  logic [ROWS_W-1:0]           min_all;
  logic [FOLD_SPAN-1:0]        fold_live;
  logic [ROW_W-1:0]            fold_vlo;
  logic [ROW_W-1:0]            base_row;
  logic [ROW_W-1:0]            release_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        keys[lane * SLOTS + slot] = slot_hold[lane][slot] ? {1'b0, slot_vlo[lane][slot]} : NO_ROW;
      end
    end
  end

  assign base_row     = min_all[ROW_W] ? release_row : min_all[ROW_W-1:0];
  assign release_next = fold_live != '0 && fold_vlo < base_row ? fold_vlo : base_row;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      min_six[index] <= row_min(keys[2 * index], keys[2 * index + 1]);
    end
    for (int index = 0; index < 3; index++) begin
      min_three[index] <= row_min(min_six[2 * index], min_six[2 * index + 1]);
    end
    min_two[0] <= row_min(min_three[0], min_three[1]);
    min_two[1] <= min_three[2];
    min_all    <= row_min(min_two[0], min_two[1]);
    if (capture && !head_err) begin
      fold_vlo <= head_vlo;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_live   <= '0;
      release_row <= '0;
      win_release <= '0;
    end else begin
      fold_live <= {fold_live[FOLD_SPAN-2:0], capture && !head_err};
      if (state == FRAME_RESTART) begin
        release_row <= '0;
        win_release <= '0;
      end else begin
        if (!capture_next && !capture) begin
          release_row <= release_next;
        end
        win_release <= release_row;
      end
    end
  end

  // ERRORS AND STATUS
  // The clear request is an aclk level of two clk cycles. Its first clk cycle
  // becomes a one-cycle pulse, and an error in that cycle wins.
  logic                error_event;
  logic                clear_level;
  logic                clear_seen;
  logic                clear_pulse;
  logic [ENGINE_W-1:0] engine_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event   <= 1'b0;
      clear_level   <= 1'b0;
      clear_seen    <= 1'b0;
      clear_pulse   <= 1'b0;
      error_window  <= 1'b0;
      engine_blocks <= '0;
      busy          <= 1'b0;
    end else begin
      error_event   <= capture && head_err;
      clear_level   <= error_clear;
      clear_seen    <= clear_level;
      clear_pulse   <= clear_level && !clear_seen;
      error_window  <= error_event || (error_window && !clear_pulse);
      engine_blocks <= engine_blocks + ENGINE_W'(capture) - ENGINE_W'(block_out && engine_blocks != '0);
      busy          <= engine_blocks != '0 || head_valid || order_count != '0 || hub_valid
                    || arrive_valid || lane_busy != '0;
    end
  end

  top_counter u_error_blocks (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (error_event),
    .value (error_blocks)
  );

endmodule
