// Port registers and skid entries of the block output stream.
module top_bo_io
  import tsdf_pkg::*;
#(
  parameter int ENTRIES = 4,                  // skid entries behind the port register
  parameter int GROUPS  = 8                   // copies of the valid register for the port enables
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,     // rst_n pin, gates the valid port

  input  logic                 out_valid,
  input  logic [1:0]           out_lane,
  input  logic                 out_last,
  input  logic [BO_USER_W-1:0] out_user,
  input  logic [BEAT_W-1:0]    out_data,
  output logic                 out_free,
  output logic                 block_out,

  output logic                 bo_valid,
  input  logic                 bo_ready,
  output logic [1:0]           bo_lane,
  output logic                 bo_last,
  output logic [BEAT_W-1:0]    bo_data,
  output logic [BO_USER_W-1:0] bo_user
);

  localparam int BEAT_BITS = 2 + 1 + BO_USER_W + BEAT_W;
  localparam int PTR_W     = $clog2(ENTRIES);
  localparam int COUNT_W   = $clog2(ENTRIES + 1);
  localparam int SLICE     = (BEAT_BITS + GROUPS - 1) / GROUPS;

  function automatic logic [PTR_W-1:0] next_ptr(logic [PTR_W-1:0] ptr, logic step);
    if (!step) begin
      return ptr;
    end
    return ptr == PTR_W'(ENTRIES - 1) ? '0 : ptr + 1'b1;
  endfunction

  // SKID ENTRIES
  // The pop and push of a cycle are registered and added to the pointers in
  // the next cycle, so bo_ready only reaches single-bit registers.
  logic [BEAT_BITS-1:0] entry [ENTRIES];
  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] head;
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   count;
  logic                 took;
  logic                 pushed;
  logic [PTR_W-1:0]     write_now;
  logic [PTR_W-1:0]     read_now;
  logic [COUNT_W-1:0]   count_now;
  logic                 valid;

  assign incoming  = {out_lane, out_last, out_user, out_data};
  assign write_now = next_ptr(write_ptr, pushed);
  assign read_now  = next_ptr(read_ptr, took);
  assign count_now = count + COUNT_W'(pushed) - COUNT_W'(took);

  always_comb begin
    head = entry[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_now == PTR_W'(index)) begin
        head = entry[index];
      end
    end
  end

  // The free entry is written on every incoming beat, and only the pointer
  // depends on whether the beat went straight to the port register.
  always_ff @(posedge clk) begin
    if (out_valid) begin
      entry[write_now] <= incoming;
    end
  end

  // NEXT STATE FOR BOTH VALUES OF BO_READY
  // Everything below is formed from registers, and bo_ready only picks one of
  // two prepared values. The port register is split into groups, each opened
  // by bo_ready and its own copy of the valid register, so bo_ready drives a
  // few gates and not one wide buffer tree.
  logic                    skid_empty;           // count_now == 0, kept as a register
  logic [COUNT_W-1:0]      count_ready;
  logic [COUNT_W-1:0]      count_stall;
  logic [BEAT_BITS-1:0]    candidate;
  logic                    fresh_valid;
  logic [GROUPS-1:0]       valid_copy;
  logic [GROUPS*SLICE-1:0] port_next;
  logic [GROUPS*SLICE-1:0] port_word;
  logic [GROUPS*SLICE-1:0] fresh_word;

  assign count_ready = count_now + COUNT_W'(out_valid && !skid_empty) - COUNT_W'(!skid_empty);
  assign count_stall = count_now + COUNT_W'(out_valid && (valid || !skid_empty)) - COUNT_W'(!valid && !skid_empty);
  assign candidate   = skid_empty ? incoming : head;
  assign fresh_valid = !skid_empty || out_valid;
  assign port_word   = (GROUPS * SLICE)'({bo_lane, bo_last, bo_user, bo_data});
  assign fresh_word  = (GROUPS * SLICE)'(candidate);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      if (bo_ready || !valid_copy[group]) begin
        port_next[group * SLICE +: SLICE] = fresh_word[group * SLICE +: SLICE];
      end else begin
        port_next[group * SLICE +: SLICE] = port_word[group * SLICE +: SLICE];
      end
    end
  end

  always_ff @(posedge clk) begin
    {bo_lane, bo_last, bo_user, bo_data} <= port_next[BEAT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      took       <= 1'b0;
      pushed     <= 1'b0;
      skid_empty <= 1'b1;
      valid      <= 1'b0;
      valid_copy <= '0;
      out_free   <= 1'b0;
      block_out  <= 1'b0;
    end else begin
      write_ptr  <= write_now;
      read_ptr   <= read_now;
      count      <= count_now;
      took       <= bo_ready ? !skid_empty : !valid && !skid_empty;
      pushed     <= bo_ready ? out_valid && !skid_empty : out_valid && (valid || !skid_empty);
      skid_empty <= bo_ready ? count_ready == '0 : count_stall == '0;
      valid      <= bo_ready ? fresh_valid : valid || fresh_valid;
      for (int group = 0; group < GROUPS; group++) begin
        valid_copy[group] <= bo_ready ? fresh_valid : valid_copy[group] || fresh_valid;
      end
      out_free   <= valid && bo_ready;
      block_out  <= valid && bo_ready && bo_last;
    end
  end

  // PORT GATE
  // The pin drops the valid as soon as rst_n falls. On release the valid
  // register is still held in reset, so no clocked path passes through it.
  assign bo_valid = valid && pin_rst_n;

endmodule
