// Arbitration, read merge and SRAM of one depth bank.
module depth_bank
  import tsdf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [2:0]                         rotate,          // tie order of new candidates
  input  logic [PORTS-1:0][1:0]              candidate,       // presented entries that target this bank
  input  logic [PORTS-1:0]                   request,         // either of them
  input  logic [PORTS-1:0][1:0][BANK_AW-1:0] candidate_addr,
  input  logic [2*PORTS-1:0][2*PORTS-1:0]    same_word,       // presented entries on the same word
  input  logic                               write_valid,     // loader write to this bank, ahead of the reads
  input  logic [BANK_AW-1:0]                 write_addr,
  input  logic [DBEAT_W-1:0]                 write_data,      // for the write of the previous cycle
  output logic [PORTS-1:0][1:0]              served,          // candidates served by this cycle's read
  output logic [DBEAT_W-1:0]                 read_data
);

  // PORT CANDIDATES
  // A port bids with its older presented entry for this bank. The bid is
  // first class when that entry is the port's oldest presented entry.
  logic [PORTS-1:0][BANK_AW-1:0] port_addr;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      port_addr[n] = candidate[n][0] ? candidate_addr[n][0] : candidate_addr[n][1];
    end
  end

  // AGE ORDER
  // Age counts from the first cycle a port's bid is presented to this bank.
  // older_q and waiting_q keep the order of bids still waiting. Bids that
  // start in the same cycle are ordered by port, starting at port rotate,
  // which turns every cycle.
  logic [PORTS-1:0][PORTS-1:0] older_q;
  logic [PORTS-1:0][PORTS-1:0] older;
  logic [PORTS-1:0]            waiting_q;

  always_comb begin
    older = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int j = i + 1; j < PORTS; j++) begin
        if (waiting_q[i] && waiting_q[j]) begin
          older[i][j] = older_q[i][j];
        end else if (waiting_q[i] || waiting_q[j]) begin
          older[i][j] = waiting_q[i];
        end else begin
          older[i][j] = !((32'(rotate) > i) && (32'(rotate) <= j));
        end
        older[j][i] = !older[i][j];
      end
    end
  end

  // ARBITRATION AND MERGE
  // First class bids go ahead of second class bids, and the age order
  // decides within a class. Both classes are arbitrated side by side.
  logic [PORTS-1:0]   win;
  logic [PORTS-1:0]   win_first;
  logic [PORTS-1:0]   win_second;
  logic               any_first;
  logic [BANK_AW-1:0] win_addr;
  logic [PORTS-1:0]   served_bid;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      win_first[i]  = candidate[i][0];
      win_second[i] = request[i];
      for (int j = 0; j < PORTS; j++) begin
        if (j != i) begin
          win_first[i]  = win_first[i] & (!candidate[j][0] | older[i][j]);
          win_second[i] = win_second[i] & (!request[j] | older[i][j]);
        end
      end
    end
  end

  always_comb begin
    any_first = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      any_first = any_first | candidate[n][0];
    end
  end

  assign win = win_first | (win_second & {PORTS{!any_first}});

  always_comb begin
    win_addr = '0;
    for (int n = 0; n < PORTS; n++) begin
      win_addr = win_addr | (port_addr[n] & {BANK_AW{win[n]}});
    end
  end

  logic any_request;

  assign any_request = |request;

  // Every candidate on the winner's word is served by the same read. The
  // match is taken against each port's bid and then picked by the winner,
  // so no compare follows the arbitration.
  logic [PORTS-1:0][1:0][PORTS-1:0] candidate_match;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      for (int m = 0; m < PORTS; m++) begin
        for (int j = 0; j < 2; j++) begin
          candidate_match[n][j][m] = candidate[m][0] ? same_word[2*n+j][2*m] : same_word[2*n+j][2*m+1];
        end
      end
    end
  end

  // A loader write takes the bank from every read candidate. The write comes
  // from the loader's registers alone, so the read path never waits for it.
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 2; j++) begin
        served[n][j] = candidate[n][j] && !write_valid && ((win & candidate_match[n][j]) != '0);
      end
      served_bid[n] = candidate[n][0] ? served[n][0] : served[n][1];
    end
  end

  // BANK REQUEST REGISTER
  logic               ce_q;
  logic               we_q;
  logic [BANK_AW-1:0] addr_q;
  logic               read_q;
  logic               read_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q           <= 1'b0;
      we_q           <= 1'b0;
      read_q         <= 1'b0;
      read_late_q    <= 1'b0;
      waiting_q      <= '0;
    end else begin
      ce_q           <= any_request || write_valid;
      we_q           <= write_valid;
      read_q         <= any_request && !write_valid;
      read_late_q    <= read_q;
      waiting_q      <= request & ~served_bid;
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_age_row
    for (genvar j = i + 1; j < PORTS; j++) begin : g_age_col
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older_q[i][j] <= 1'b0;
        end else begin
          older_q[i][j] <= older[i][j];
        end
      end
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_age_low
    for (genvar j = 0; j <= i; j++) begin : g_age_zero
      assign older_q[i][j] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= write_valid ? write_addr : win_addr;
  end

  // SRAM
  logic ram_clk;
  logic out_clk;
  logic [DBEAT_W-1:0] ram_data;

  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  sram_256x128 u_ram (
    .clk   (ram_clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (write_data),
    .rdata (ram_data)
  );

  // OUTPUT REGISTER
  // Loaded only in the cycle after a read, because the macro output is not
  // defined after a cycle without chip enable.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_late_q),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    read_data <= ram_data;
  end

endmodule
