// Two return paths of one depth read port.
module depth_ret
  import tsdf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0][3:0]               presented_bank,
  input  logic [1:0][2:0]               presented_pixel,
  input  logic [1:0][SEQ_W-1:0]         presented_seq,
  input  logic [1:0]                    granted,
  output logic [1:0]                    access_valid,
  output logic [1:0][3:0]               access_bank,
  output logic [1:0][2:0]               access_pixel,
  input  logic [1:0][DEPTH_W-1:0]       picked,
  output logic [1:0]                    rs_valid,
  output logic [1:0][SEQ_W-1:0]         rs_seq,
  output logic [1:0][DEPTH_W-1:0]       rs_data
);

  // PRESENTED ENTRIES
  // Captured with the bank request. The grant broadcast one cycle later
  // tells which of them were served.
  logic [1:0][3:0]       bank_q;
  logic [1:0][2:0]       pixel_q;
  logic [1:0][SEQ_W-1:0] seq_q;

  always_ff @(posedge clk) begin
    bank_q  <= presented_bank;
    pixel_q <= presented_pixel;
    seq_q   <= presented_seq;
  end

  // SRAM ACCESS STAGE
  logic [1:0]            access_valid_q;
  logic [1:0][3:0]       access_bank_q;
  logic [1:0][2:0]       access_pixel_q;
  logic [1:0][SEQ_W-1:0] access_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= '0;
    end else begin
      access_valid_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_q  <= bank_q;
    access_pixel_q <= pixel_q;
    access_seq_q   <= seq_q;
  end

  // OUTPUT REGISTER STAGE
  // Each bank registers its own one-hot select from the access stage, beside
  // its output register, so that the select does not cross the bank row on
  // its way to the pick. An idle path selects nothing.
  logic [1:0]            select_valid_q;
  logic [1:0][SEQ_W-1:0] select_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
    end else begin
      select_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    select_seq_q <= access_seq_q;
  end

  assign access_valid = access_valid_q;
  assign access_bank  = access_bank_q;
  assign access_pixel = access_pixel_q;

  // RETURN SELECT
  // The picks meet in two chains along the bank row.
  assign rs_data  = picked;
  assign rs_valid = select_valid_q;
  assign rs_seq   = select_seq_q;

endmodule
