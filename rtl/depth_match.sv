// Word match between every pair of presented entries.
module depth_match
  import tsdf_pkg::*;
(
  input  logic [2*PORTS-1:0][BANK_AW-1:0] presented_addr,
  output logic [2*PORTS-1:0][2*PORTS-1:0] same_word
);

  // The bank is left out of the compare, since two candidates of one bank
  // share it. Computing the matrix once here, beside the arbitration, keeps
  // the compare out of the path behind the winner.
  always_comb begin
    for (int p = 0; p < 2 * PORTS; p++) begin
      same_word[p][p] = 1'b1;
      for (int q = p + 1; q < 2 * PORTS; q++) begin
        same_word[p][q] = presented_addr[p] == presented_addr[q];
        same_word[q][p] = same_word[p][q];
      end
    end
  end

endmodule
