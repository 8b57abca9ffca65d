// Drain link of one lane, packing four words into each output beat.
module top_drain
  import tsdf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dn_valid,
  input  logic                 dn_first,
  input  logic                 dn_last,
  input  logic [WORD_W-1:0]    dn_data,
  input  logic [BO_USER_W-1:0] dn_user,
  output logic                 dn_credit,

  output logic                 head_valid,
  output logic                 head_last,
  output logic [BO_USER_W-1:0] head_user,
  output logic [BEAT_W-1:0]    head_data,
  input  logic                 head_pop
);

  localparam int WORDS    = BEAT_W / WORD_W;
  localparam int ENTRIES  = DN_CREDITS / WORDS;
  localparam int PTR_W    = $clog2(ENTRIES);
  localparam int RETURN_W = $clog2(DN_CREDITS + 1);

  // PIN REGISTERS
  logic                 word_valid;
  logic                 word_first;
  logic                 word_last;
  logic [WORD_W-1:0]    word_data;
  logic [BO_USER_W-1:0] word_user;

  always_ff @(posedge clk) begin
    word_first <= dn_first;
    word_last  <= dn_last;
    word_data  <= dn_data;
    word_user  <= dn_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= dn_valid;
    end
  end

  // BEAT ENTRIES
  logic [ENTRIES-1:0][BEAT_W-1:0]    entry_data;
  logic [ENTRIES-1:0][BO_USER_W-1:0] entry_user;
  logic [ENTRIES-1:0]                entry_last;
  logic [ENTRIES-1:0]                entry_full;
  logic [PTR_W-1:0]                  write_ptr;
  logic [PTR_W-1:0]                  read_ptr;
  logic [1:0]                        write_word;
  logic [1:0]                        word_index;
  logic                              beat_done;

  assign word_index = word_first ? 2'd0 : write_word;
  assign beat_done  = word_valid && word_index == 2'(WORDS - 1);

  // Each word slot is written under its own constant index, because a write with two
  // variable indexes into the packed entries was read differently by some tools.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (word_valid && write_ptr == PTR_W'(entry) && word_index == 2'(word)) begin
          entry_data[entry][word * WORD_W +: WORD_W] <= word_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_index == 2'd0) begin
        entry_user[write_ptr] <= word_user;
      end
      if (beat_done) begin
        entry_last[write_ptr] <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      write_word <= '0;
    end else begin
      if (word_valid) begin
        write_word <= word_index + 2'd1;
      end
      if (head_pop) begin
        entry_full[read_ptr] <= 1'b0;
        read_ptr             <= read_ptr + 1'b1;
      end
      if (beat_done) begin
        entry_full[write_ptr] <= 1'b1;
        write_ptr             <= write_ptr + 1'b1;
      end
    end
  end

  assign head_valid = entry_full[read_ptr];
  assign head_last  = entry_last[read_ptr];
  assign head_user  = entry_user[read_ptr];
  assign head_data  = entry_data[read_ptr];

  // CREDIT RETURN
  // A beat frees four words at once, and the link takes one credit a cycle.
  logic [RETURN_W-1:0] returns;
  logic                credit_now;

  assign credit_now = returns != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns   <= '0;
      dn_credit <= 1'b0;
    end else begin
      returns   <= returns + (head_pop ? RETURN_W'(WORDS) : '0) - RETURN_W'(credit_now);
      dn_credit <= credit_now;
    end
  end

endmodule
