// Buffer sequencing, pipe feed, write-back and drain of a lane.
module lane_ctrl
  import tsdf_pkg::*;
#(
  parameter int PIPES = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // LOAD LINK
  input  logic                               ld_valid,
  input  logic                               ld_first,
  input  logic [WORD_W-1:0]                  ld_data,
  input  logic [LD_USER_W-1:0]               ld_user,
  output logic                               ld_take,

  // ADMISSION
  input  logic                               adm_grant,
  output logic                               adm_done,
  output logic                               adm_wb,

  // SETUP
  output logic                               setup_start,
  output logic                               setup_buf,
  output logic [3*COORD_W-1:0]               setup_coord,
  input  logic [1:0]                         set_ready,
  input  logic [1:0][2:0][POS_W-1:0]         set_org,
  input  logic [1:0][2:0][2:0][POS_W-1:0]    set_inc,

  // SRAMS
  output logic [3:0]                         sram_ce,
  output logic [3:0]                         sram_we,
  output logic [3:0][7:0]                    sram_addr,
  output logic [WORD_W-1:0]                  load_wdata,
  output logic [WORD_W-1:0]                  back_wdata,
  input  logic [3:0][WORD_W-1:0]             sram_rdata,

  // PIPE INPUTS
  output logic [PIPES-1:0]                   in_valid,
  input  logic [PIPES-1:0]                   in_ready,
  output logic [PIPES-1:0]                   in_first,
  output logic [PIPES-1:0]                   in_last,
  output logic [PIPES-1:0][VOXEL_W-1:0]      in_voxel,
  output logic [PIPES-1:0][2:0][POS_W-1:0]   in_org,
  output logic [PIPES-1:0][2:0][POS_W-1:0]   in_stx,
  output logic [PIPES-1:0][2:0][POS_W-1:0]   in_sty,
  output logic [PIPES-1:0][2:0][POS_W-1:0]   in_stz,
  output logic [PIPES-1:0][ROW_W-1:0]        in_v_lo,
  output logic [PIPES-1:0][ROW_W-1:0]        in_v_hi,
  output logic [PIPES-1:0]                   in_err,

  // PIPE ACTIVITY
  input  logic [PIPES-1:0]                   blk_resp_done,
  input  logic [PIPES-1:0]                   rq_valid,
  input  logic [PIPES-1:0]                   rq_credit,
  input  logic [2*PIPES-1:0]                 rs_valid,
  input  logic [PIPES-1:0]                   out_valid,
  input  logic [PIPES-1:0]                   out_ready,
  input  logic [PIPES-1:0]                   out_last,
  output logic [PIPES-1:0]                   pipe_clock_en,

  // WRITE-BACK
  input  logic                               word_valid,
  output logic                               word_ready,
  input  logic [WORD_W-1:0]                  word_data,

  // DRAIN
  output logic                               drain_valid,
  output logic                               drain_first,
  output logic                               drain_last,
  output logic [WORD_W-1:0]                  drain_data,
  output logic [BO_USER_W-1:0]               drain_user,
  input  logic                               dn_credit
);

  localparam int LANE_W = WORD_W / PIPES;
  localparam logic [7:0] LAST_WORD = 8'hff;

  // SRAMs 0 and 1 take turns at loading and reading, SRAMs 2 and 3 at
  // writing back and draining. Blocks alternate strictly between the two
  // SRAMs of each pair, so the parity of a block selects its buffers.

  // LOAD
  logic                        load_empty;
  logic [WORD_W-1:0]           load_word;
  logic                        load_buf;
  logic [7:0]                  load_count;
  logic [1:0]                  held;          // loaded, read not yet finished
  logic [LD_USER_W-1:0]        next_head;
  logic [1:0][LD_USER_W-1:0]   block_head;
  logic                        unused_load_full;   // the load credits keep it from filling

  lane_fifo #(
    .WIDTH  (WORD_W),
    .ADDR_W (3)
  ) u_load_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ld_valid),
    .push_data (ld_data),
    .pop       (ld_take),
    .pop_data  (load_word),
    .empty     (load_empty),
    .full      (unused_load_full)
  );

  assign ld_take = !load_empty && !held[load_buf];

  always_ff @(posedge clk) begin
    if (ld_valid && ld_first)
      next_head <= ld_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_buf   <= 1'b0;
      load_count <= '0;
    end else if (ld_take) begin
      load_count <= load_count + 1'b1;
      if (load_count == LAST_WORD)
        load_buf <= !load_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_take && load_count == '0)
      block_head[load_buf] <= next_head;
  end

  assign setup_start = ld_take && load_count == '0;
  assign setup_buf = load_buf;
  assign setup_coord = next_head[3*COORD_W-1:0];

  // READ
  logic                        read_buf;
  logic                        reading;
  logic [7:0]                  read_count;
  logic [2:0]                  grants;
  logic [1:0]                  open_blocks;   // read started, not yet written back
  logic                        feed_space;
  logic                        read_start_ok;
  logic                        read_issue;
  logic                        read_start;
  logic                        back_end;
  logic [1:0][BO_USER_W-1:0]   back_head;

  // At most two blocks are open between read and write-back, which keeps the
  // header of a block in back_head until its write-back ends.
  assign read_start_ok = held[read_buf] && !reading && grants != '0 && set_ready[read_buf] && !open_blocks[1];
  assign read_issue = (reading || read_start_ok) && feed_space;
  assign read_start = read_issue && !reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buf    <= 1'b0;
      reading     <= 1'b0;
      read_count  <= '0;
      grants      <= '0;
      open_blocks <= '0;
    end else begin
      if (read_issue) begin
        read_count <= read_count + 1'b1;
        if (read_count == LAST_WORD) begin
          reading  <= 1'b0;
          read_buf <= !read_buf;
        end else begin
          reading <= 1'b1;
        end
      end
      grants <= grants + 3'(adm_grant) - 3'(read_start);
      open_blocks <= open_blocks + 2'(read_start) - 2'(back_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      if (ld_take && load_count == LAST_WORD)
        held[load_buf] <= 1'b1;
      if (read_issue && read_count == LAST_WORD)
        held[read_buf] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      back_head[read_buf] <= {block_head[read_buf][LD_USER_W-1], block_head[read_buf][3*COORD_W-1:0]};
  end

  // READ RETURN
  logic              return1_valid;
  logic              return1_first;
  logic              return1_last;
  logic              return1_buf;
  logic              return2_valid;
  logic              return2_first;
  logic              return2_last;
  logic              return2_buf;
  logic [WORD_W-1:0] return_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= read_issue;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_first <= read_count == '0;
    return1_last  <= read_count == LAST_WORD;
    return1_buf   <= read_buf;
    return2_first <= return1_first;
    return2_last  <= return1_last;
    return2_buf   <= return1_buf;
  end

  assign return_word = return2_buf ? sram_rdata[1] : sram_rdata[0];

  // BLOCK PARAMETERS
  // The pipes capture the block fields with their first voxel, and they are
  // driven from the setup and header buffer of the block whose read started
  // last. A pipe takes its first voxel of a block before the last word of
  // that block is read, since the feed credits keep the reads at most four
  // words ahead, so before the next read start. The buffer is rewritten only
  // by the setup of the block after next, which starts after that last read.
  // The select has a register of its own, apart from read_buf, because it
  // drives every bit of the parameters.
  logic param_buf;

  always_ff @(posedge clk) begin
    if (read_start)
      param_buf <= read_buf;
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_params
    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      assign in_stx[pipe][comp] = set_inc[param_buf][0][comp] << (PIPES - 1);
      assign in_sty[pipe][comp] = set_inc[param_buf][1][comp];
      assign in_stz[pipe][comp] = set_inc[param_buf][2][comp];
    end
    assign in_v_lo[pipe] = block_head[param_buf][HDR_VLO +: ROW_W];
    assign in_v_hi[pipe] = block_head[param_buf][HDR_VHI +: ROW_W];
    assign in_err[pipe]  = block_head[param_buf][HDR_FLAG];
  end

  assign in_org[0] = set_org[param_buf];

  // The origin of the second pipe is one step along x from the block origin.
  // Both buffers have their own adder, so that the select only reaches the
  // register that is loaded at the read start.
  if (PIPES == 2) begin : g_second
    logic [1:0][2:0][POS_W-1:0] step_org;
    logic [2:0][POS_W-1:0]      second_org;

    always_comb begin
      for (int index = 0; index < 2; index++)
        for (int comp = 0; comp < 3; comp++)
          step_org[index][comp] = set_org[index][comp] + set_inc[index][0][comp];
    end

    always_ff @(posedge clk) begin
      if (read_start)
        second_org <= step_org[read_buf];
    end

    assign in_org[1] = second_org;
  end

  // PIPE FEED
  logic [PIPES-1:0]              queue_empty;
  logic [PIPES-1:0]              queue_pop;
  logic [PIPES-1:0][LANE_W+1:0]  queue_head;
  logic [PIPES-1:0]              feed_ok;
  logic [PIPES-1:0]              take;

  assign feed_space = &feed_ok;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_feed
    logic [2:0] feed_credit;    // queue entries not yet claimed by a read
    logic       unused_queue_full;   // the feed credits keep it from filling

    lane_fifo #(
      .WIDTH  (LANE_W + 2),
      .ADDR_W (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (return2_valid),
      .push_data ({return2_last, return2_first, return_word[LANE_W*pipe +: LANE_W]}),
      .pop       (queue_pop[pipe]),
      .pop_data  (queue_head[pipe]),
      .empty     (queue_empty[pipe]),
      .full      (unused_queue_full)
    );

    assign in_valid[pipe] = !queue_empty[pipe];
    assign take[pipe] = in_valid[pipe] && in_ready[pipe];

    if (PIPES == 1) begin : g_half
      logic high;

      assign in_voxel[pipe] = high ? queue_head[pipe][63:32] : queue_head[pipe][31:0];
      assign in_first[pipe] = queue_head[pipe][64] && !high;
      assign in_last[pipe] = queue_head[pipe][65] && high;
      assign queue_pop[pipe] = take[pipe] && high;

      always_ff @(posedge clk) begin
        if (!rst_n)
          high <= 1'b0;
        else if (take[pipe])
          high <= !high;
      end
    end else begin : g_whole
      assign in_voxel[pipe] = queue_head[pipe][VOXEL_W-1:0];
      assign in_first[pipe] = queue_head[pipe][VOXEL_W];
      assign in_last[pipe] = queue_head[pipe][VOXEL_W+1];
      assign queue_pop[pipe] = take[pipe];
    end

    // Four credits cover the four cycles from a read decision to the pop of its word.
    always_ff @(posedge clk) begin
      if (!rst_n)
        feed_credit <= 3'd4;
      else
        feed_credit <= feed_credit + 3'(queue_pop[pipe]) - 3'(read_issue);
    end

    assign feed_ok[pipe] = feed_credit != '0;

    // PIPE CLOCK
    // The gate stays open while the pipe holds a block, while any of its
    // pins is active and for eight cycles after, so every pulse it drives
    // has a clock edge to clear it.
    logic [2:0] entered;
    logic [2:0] left;
    logic [2:0] answered;
    logic [2:0] linger;
    logic       active;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entered  <= '0;
        left     <= '0;
        answered <= '0;
        linger   <= '0;
      end else begin
        entered  <= entered + 3'(take[pipe] && in_first[pipe]);
        left     <= left + 3'(out_valid[pipe] && out_ready[pipe] && out_last[pipe]);
        answered <= answered + 3'(blk_resp_done[pipe]);
        if (active)
          linger <= 3'd7;
        else if (linger != '0)
          linger <= linger - 1'b1;
      end
    end

    assign active = !queue_empty[pipe] || entered != left || entered != answered
                    || rq_valid[pipe] || out_valid[pipe] || blk_resp_done[pipe]
                    || rq_credit[pipe] || rs_valid[2*pipe] || rs_valid[2*pipe+1];
    assign pipe_clock_en[pipe] = !rst_n || active || linger != '0;
  end

  // DEPTH DONE
  logic [PIPES-1:0][2:0] waiting;    // blk_resp_done pulses not yet matched
  logic [PIPES-1:0]      answered_ok;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_done
    assign answered_ok[pipe] = waiting[pipe] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        waiting[pipe] <= '0;
      else
        waiting[pipe] <= waiting[pipe] + 3'(blk_resp_done[pipe]) - 3'(adm_done);
    end
  end

  assign adm_done = &answered_ok;

  // WRITE-BACK
  logic                        back_buf;
  logic [7:0]                  back_count;
  logic [1:0]                  back_full;    // written back, drain not yet finished
  logic                        back_take;
  logic [1:0][BO_USER_W-1:0]   drain_head;
  logic                        drain_buf;
  logic [7:0]                  drain_count;
  logic [4:0]                  drain_credit;
  logic                        drain_issue;

  assign word_ready = !back_full[back_buf];
  assign back_take = word_valid && word_ready;
  assign back_end = back_take && back_count == LAST_WORD;
  assign adm_wb = back_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_buf   <= 1'b0;
      back_count <= '0;
    end else if (back_take) begin
      back_count <= back_count + 1'b1;
      if (back_count == LAST_WORD)
        back_buf <= !back_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_full <= '0;
    end else begin
      if (back_end)
        back_full[back_buf] <= 1'b1;
      if (drain_issue && drain_count == LAST_WORD)
        back_full[drain_buf] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (back_end)
      drain_head[back_buf] <= back_head[back_buf];
  end

  // DRAIN
  logic drain1_valid;
  logic drain1_first;
  logic drain1_last;
  logic drain1_buf;
  logic drain2_valid;
  logic drain2_first;
  logic drain2_last;
  logic drain2_buf;

  assign drain_issue = back_full[drain_buf] && drain_credit != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buf    <= 1'b0;
      drain_count  <= '0;
      drain_credit <= 5'(DN_CREDITS);
    end else begin
      if (drain_issue) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == LAST_WORD)
          drain_buf <= !drain_buf;
      end
      drain_credit <= drain_credit + 5'(dn_credit) - 5'(drain_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain1_valid <= 1'b0;
      drain2_valid <= 1'b0;
      drain_valid  <= 1'b0;
    end else begin
      drain1_valid <= drain_issue;
      drain2_valid <= drain1_valid;
      drain_valid  <= drain2_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain1_first <= drain_count == '0;
    drain1_last  <= drain_count == LAST_WORD;
    drain1_buf   <= drain_buf;
    drain2_first <= drain1_first;
    drain2_last  <= drain1_last;
    drain2_buf   <= drain1_buf;
    if (drain2_valid) begin
      drain_first <= drain2_first;
      drain_last  <= drain2_last;
      drain_data  <= drain2_buf ? sram_rdata[3] : sram_rdata[2];
      drain_user  <= drain_head[drain2_buf];
    end
  end

  // SRAM PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        sram_ce[index]     <= (ld_take && load_buf == index[0]) || (read_issue && read_buf == index[0]);
        sram_we[index]     <= ld_take && load_buf == index[0];
        sram_ce[2 + index] <= (back_take && back_buf == index[0]) || (drain_issue && drain_buf == index[0]);
        sram_we[2 + index] <= back_take && back_buf == index[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (ld_take && load_buf == index[0])
        sram_addr[index] <= load_count;
      else if (read_issue && read_buf == index[0])
        sram_addr[index] <= read_count;
      if (back_take && back_buf == index[0])
        sram_addr[2 + index] <= back_count;
      else if (drain_issue && drain_buf == index[0])
        sram_addr[2 + index] <= drain_count;
    end
    if (ld_take)
      load_wdata <= load_word;
    if (back_take)
      back_wdata <= word_data;
  end

endmodule
