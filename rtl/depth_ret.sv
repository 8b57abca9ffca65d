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
  output logic [1:0][BANKS-1:0]         select_bank,
  output logic [1:0][7:0]               select_pixel,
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
  // Bank and pixel are held one-hot, so no decode sits in front of the
  // select on its way to the pins. An idle path selects nothing.
  logic [1:0]              select_valid_q;
  logic [1:0][BANKS-1:0]   select_bank_q;
  logic [1:0][7:0]         select_pixel_q;
  logic [1:0][SEQ_W-1:0]   select_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
    end else begin
      select_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      select_bank_q[j]  <= access_valid_q[j] ? (BANKS'(1) << access_bank_q[j]) : '0;
      select_pixel_q[j] <= 8'(1) << access_pixel_q[j];
    end
    select_seq_q <= access_seq_q;
  end

  // RETURN SELECT
  // Each bank picks the pixel of its own word next to its output register,
  // and the picks meet in two chains along the bank row.
  assign select_bank  = select_bank_q;
  assign select_pixel = select_pixel_q;

  assign rs_data = picked;

  assign rs_valid = select_valid_q;
  assign rs_seq   = select_seq_q;

endmodule
