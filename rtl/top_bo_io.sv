// Port registers and beat entries of the block output stream.
module top_bo_io
  import tsdf_pkg::*;
#(
  parameter int ENTRIES = 8,                  // beat entries, one credit each
  parameter int GROUPS  = 8                   // port register groups, each with its own valid copy
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 out_valid,     // from the hub
  input  logic [1:0]           out_lane,
  input  logic                 out_last,
  input  logic [BO_USER_W-1:0] out_user,
  input  logic [BEAT_W-1:0]    out_data,
  output logic                 out_free,      // to the hub
  output logic                 block_out,

  output logic                 bo_valid,
  input  logic                 bo_ready,
  output logic [1:0]           bo_lane,
  output logic                 bo_last,
  output logic [BEAT_W-1:0]    bo_data,
  output logic [BO_USER_W-1:0] bo_user
);

  localparam int BEAT_BITS = 2 + 1 + BO_USER_W + BEAT_W;
  localparam int COUNT_W   = $clog2(ENTRIES + 1);
  localparam int SLICE     = (BEAT_BITS + GROUPS - 1) / GROUPS;

  // CAPTURE FROM THE HUB
  // Plain registers at the end of the wires from u_merge.
  logic                 arrive_valid;
  logic [BEAT_BITS-1:0] arrive;

  always_ff @(posedge clk) begin
    arrive_valid <= out_valid;
    arrive       <= {out_lane, out_last, out_user, out_data};
  end

  // BEAT ENTRIES
  // Pointers are one-hot, so the write enables and the head select are one
  // gate deep. Every arriving beat is written, because the hub sends only
  // with a credit.
  logic [BEAT_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]   write_hot;
  logic [ENTRIES-1:0]   read_hot;
  logic [COUNT_W-1:0]   count;
  logic                 filled;                // count != 0
  logic [BEAT_BITS-1:0] head;

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (arrive_valid && write_hot[index]) begin
        entry[index] <= arrive;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head = head | ({BEAT_BITS{read_hot[index]}} & entry[index]);
    end
  end

  // PORT REGISTER GROUPS
  // bo_ready only opens the groups, each through one gate with its own copy
  // of the valid register, and every data input is formed from registers.
  // The copies are equal by design and must not be merged.
  logic [GROUPS-1:0]       valid_copy;
  logic [GROUPS-1:0]       open_group;
  logic [GROUPS*SLICE-1:0] head_word;
  logic [GROUPS*SLICE-1:0] port_word;

  assign head_word  = (GROUPS * SLICE)'(head);
  assign open_group = {GROUPS{bo_ready}} | ~valid_copy;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (open_group[group]) begin
        port_word[group * SLICE +: SLICE] <= head_word[group * SLICE +: SLICE];
      end
    end
  end

  assign {bo_lane, bo_last, bo_user, bo_data} = port_word[BEAT_BITS-1:0];

  // CONTROL
  // A beat leaves an entry when the port register takes it, and that frees
  // its credit. Every control register has its next value formed for both
  // values of bo_ready, which only makes the last choice.
  logic               valid;
  logic               pop_stall;
  logic [ENTRIES-1:0] read_next;
  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_popped;
  logic               filled_kept;
  logic               filled_popped;

  assign pop_stall     = !valid && filled;
  assign read_next     = {read_hot[ENTRIES-2:0], read_hot[ENTRIES-1]};
  assign count_kept    = count + COUNT_W'(arrive_valid);
  assign count_popped  = count_kept - 1'b1;
  assign filled_kept   = count_kept != '0;
  assign filled_popped = count_popped != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hot  <= ENTRIES'(1);
      read_hot   <= ENTRIES'(1);
      count      <= '0;
      filled     <= 1'b0;
      valid      <= 1'b0;
      valid_copy <= '0;
      bo_valid   <= 1'b0;
      out_free   <= 1'b0;
      block_out  <= 1'b0;
    end else begin
      if (arrive_valid) begin
        write_hot <= {write_hot[ENTRIES-2:0], write_hot[ENTRIES-1]};
      end
      if (bo_ready) begin
        read_hot <= filled ? read_next : read_hot;
        count    <= filled ? count_popped : count_kept;
        filled   <= filled ? filled_popped : filled_kept;
        out_free <= filled;
      end else begin
        read_hot <= pop_stall ? read_next : read_hot;
        count    <= pop_stall ? count_popped : count_kept;
        filled   <= pop_stall ? filled_popped : filled_kept;
        out_free <= pop_stall;
      end
      valid      <= filled || (valid && !bo_ready);
      valid_copy <= {GROUPS{filled}} | ~open_group;
      bo_valid   <= filled || (valid && !bo_ready);
      block_out  <= valid && bo_ready && bo_last;
    end
  end

endmodule
