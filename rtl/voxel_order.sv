// Context store, depth request issue and in-order retirement of voxels.
module voxel_order #(
  parameter int DEPTH     = 48,   // voxels between admission and retirement
  parameter int OUT_DEPTH = 20    // voxels between retirement and the output handshake
) (
  input  logic        clk,
  input  logic        rst_n,
  // admission
  input  logic        admit,
  output logic        room,
  // context writes
  input  logic        ctx_valid,
  input  logic [31:0] ctx_voxel,
  input  logic        ctx_last,
  input  logic [31:0] ctx_zh,
  input  logic        proj_valid,
  input  logic        proj_need,
  input  logic [8:0]  proj_u,
  input  logic [9:0]  proj_v,
  // depth requests and responses
  output logic        rq_valid,
  output logic [8:0]  rq_u,
  output logic [9:0]  rq_v,
  output logic [4:0]  rq_seq,
  input  logic        rq_credit,
  input  logic [1:0]  rs_valid,
  input  logic [9:0]  rs_seq,
  input  logic [31:0] rs_data,
  // retirement
  input  logic        out_taken,
  output logic        ret_valid,
  output logic [31:0] ret_voxel,
  output logic        ret_last,
  output logic [31:0] ret_zh,
  output logic        ret_need,
  output logic [15:0] ret_depth,
  output logic        blk_resp_done
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int OUT_W   = $clog2(OUT_DEPTH + 1);
  localparam int SEQS    = 32;
  localparam int CREDITS = 16;

  logic [31:0] entry_voxel [DEPTH];
  logic        entry_last  [DEPTH];
  logic [31:0] entry_zh    [DEPTH];
  logic        entry_need  [DEPTH];
  logic [8:0]  entry_u     [DEPTH];
  logic [9:0]  entry_v     [DEPTH];

  logic        slot_valid [SEQS];
  logic [15:0] slot_depth [SEQS];

  logic [PTR_W-1:0]   write_ptr, proj_ptr, issue_ptr, retire_ptr;
  logic [COUNT_W-1:0] held, waiting, issued;
  logic [COUNT_W-1:0] held_next;
  logic [OUT_W-1:0]   pending, pending_next;
  logic               out_room;
  logic [5:0]         issue_seq, retire_seq, in_flight;  // in_flight reaches 32
  logic [4:0]         credits;

  logic        issue_need, issue_step, issue_request;
  logic [8:0]  issue_u;
  logic [9:0]  issue_v;
  logic        retire_need, retire_step, retire_last;
  logic [31:0] retire_voxel, retire_zh;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = ptr + 1'b1;
    end
  endfunction

  // CONTEXT STORE
  always_ff @(posedge clk) begin
    if (ctx_valid) begin
      entry_voxel[write_ptr] <= ctx_voxel;
      entry_last[write_ptr]  <= ctx_last;
      entry_zh[write_ptr]    <= ctx_zh;
    end
    if (proj_valid) begin
      entry_need[proj_ptr] <= proj_need;
      entry_u[proj_ptr]    <= proj_u;
      entry_v[proj_ptr]    <= proj_v;
    end
  end

  // ENTRY READS
  // The selection runs over the entries, so a pointer past the last entry
  // reads zeros rather than an undefined value.
  always_comb begin
    issue_need   = 1'b0;
    issue_u      = '0;
    issue_v      = '0;
    retire_need  = 1'b0;
    retire_last  = 1'b0;
    retire_voxel = '0;
    retire_zh    = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (issue_ptr == PTR_W'(k)) begin
        issue_need = entry_need[k];
        issue_u    = entry_u[k];
        issue_v    = entry_v[k];
      end
      if (retire_ptr == PTR_W'(k)) begin
        retire_need  = entry_need[k];
        retire_last  = entry_last[k];
        retire_voxel = entry_voxel[k];
        retire_zh    = entry_zh[k];
      end
    end
  end

  // ISSUE
  // Sequence numbers go in issue order to the voxels that read depth, and
  // retirement counts those voxels in the same order, so no entry stores one.
  assign in_flight     = issue_seq - retire_seq;
  assign issue_step    = (waiting != '0) && (!issue_need || ((credits != 5'd0) && (in_flight < 6'(SEQS))));
  assign issue_request = issue_step && issue_need;

  always_ff @(posedge clk) begin
    rq_u   <= issue_u;
    rq_v   <= issue_v;
    rq_seq <= issue_seq[4:0];
  end

  // RETIREMENT
  assign retire_step = (issued != '0) && out_room && (!retire_need || slot_valid[retire_seq[4:0]]);

  always_ff @(posedge clk) begin
    ret_voxel <= retire_voxel;
    ret_last  <= retire_last;
    ret_zh    <= retire_zh;
    ret_need  <= retire_need;
    ret_depth <= slot_depth[retire_seq[4:0]];
  end

  // REORDER SLOTS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rs_valid[j]) begin
        slot_depth[rs_seq[5*j +: 5]] <= rs_data[16*j +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SEQS; k++) begin
        slot_valid[k] <= 1'b0;
      end
    end else begin
      if (retire_step && retire_need) begin
        slot_valid[retire_seq[4:0]] <= 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        if (rs_valid[j]) begin
          slot_valid[rs_seq[5*j +: 5]] <= 1'b1;
        end
      end
    end
  end

  // COUNTERS
  assign held_next    = held + COUNT_W'(admit) - COUNT_W'(retire_step);
  assign pending_next = pending + OUT_W'(retire_step) - OUT_W'(out_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      proj_ptr      <= '0;
      issue_ptr     <= '0;
      retire_ptr    <= '0;
      held          <= '0;
      waiting       <= '0;
      issued        <= '0;
      pending       <= '0;
      room          <= 1'b0;
      out_room      <= 1'b0;
      issue_seq     <= '0;
      retire_seq    <= '0;
      credits       <= 5'(CREDITS);
      rq_valid      <= 1'b0;
      ret_valid     <= 1'b0;
      blk_resp_done <= 1'b0;
    end else begin
      if (ctx_valid) begin
        write_ptr <= advance(write_ptr);
      end
      if (proj_valid) begin
        proj_ptr <= advance(proj_ptr);
      end
      if (issue_step) begin
        issue_ptr <= advance(issue_ptr);
      end
      if (retire_step) begin
        retire_ptr <= advance(retire_ptr);
      end
      if (issue_request) begin
        issue_seq <= issue_seq + 6'd1;
      end
      if (retire_step && retire_need) begin
        retire_seq <= retire_seq + 6'd1;
      end
      held          <= held_next;
      waiting       <= waiting + COUNT_W'(proj_valid) - COUNT_W'(issue_step);
      issued        <= issued + COUNT_W'(issue_step) - COUNT_W'(retire_step);
      pending       <= pending_next;
      room          <= held_next < COUNT_W'(DEPTH);
      out_room      <= pending_next < OUT_W'(OUT_DEPTH);
      credits       <= credits + 5'(rq_credit) - 5'(issue_request);
      rq_valid      <= issue_request;
      ret_valid     <= retire_step;
      blk_resp_done <= retire_step && retire_last;
    end
  end

endmodule
