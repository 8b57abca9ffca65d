// Beat entries of one lane, 256 to 64-bit gearbox and load link.
module top_gearbox
  import tsdf_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic                 push_first,
  input  logic [BEAT_W-1:0]    push_data,
  output logic                 beat_free,

  input  logic                 header_ready,
  input  logic [LD_USER_W-1:0] header,
  output logic                 header_take,
  output logic                 busy,

  output logic                 ld_valid,
  output logic                 ld_first,
  output logic [WORD_W-1:0]    ld_data,
  output logic [LD_USER_W-1:0] ld_user,
  input  logic                 ld_credit
);

  localparam int PTR_W    = $clog2(ENTRIES);
  localparam int COUNT_W  = $clog2(ENTRIES + 1);
  localparam int CREDIT_W = $clog2(LD_CREDITS + 1);

  // BEAT ENTRIES
  logic [BEAT_W-1:0]  entry_data  [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_ptr]  <= push_data;
      entry_first[write_ptr] <= push_first;
    end
  end

  // WORD SELECT
  logic [1:0]          word;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_spent;
  logic                credit_seen;
  logic                credit_ok;             // credits != 0 or credit_seen
  logic [BEAT_W-1:0]   head_data;
  logic                head_first;
  logic                send;
  logic                pop;

  always_comb begin
    head_data  = entry_data[0];
    head_first = entry_first[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_ptr == PTR_W'(index)) begin
        head_data  = entry_data[index];
        head_first = entry_first[index];
      end
    end
    head_first = head_first && word == 2'd0;
  end

  // Both credit counts are formed ahead of send, which only picks one.
  assign credits_kept  = credits + CREDIT_W'(credit_seen);
  assign credits_spent = credits_kept - 1'b1;

  assign send        = count != '0 && credit_ok && (!head_first || header_ready);
  assign pop         = send && word == 2'd3;
  assign header_take = send && head_first;
  assign busy        = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      word        <= '0;
      credits     <= CREDIT_W'(LD_CREDITS);
      credit_seen <= 1'b0;
      credit_ok   <= 1'b1;
      beat_free   <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == PTR_W'(ENTRIES - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_W'(ENTRIES - 1) ? '0 : read_ptr + 1'b1;
      end
      count       <= count + COUNT_W'(push) - COUNT_W'(pop);
      word        <= word + 2'(send);
      credit_seen <= ld_credit;
      credits     <= send ? credits_spent : credits_kept;
      credit_ok   <= ld_credit || (send ? credits_spent != '0 : credits_kept != '0);
      beat_free   <= pop;
    end
  end

  // LOAD LINK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_first <= 1'b0;
    end else begin
      ld_valid <= send;
      ld_first <= header_take;
    end
  end

  // The payload registers load on every cycle, which keeps send off their
  // enables. They are read only with ld_valid and ld_first.
  always_ff @(posedge clk) begin
    ld_data <= head_data[word * WORD_W +: WORD_W];
    ld_user <= header;
  end

endmodule
