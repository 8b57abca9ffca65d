// Port register, skid entries, frame gate and load link of the depth stream.
module top_di_io
  import tsdf_pkg::*;
#(
  parameter int ENTRIES = 3                   // skid entries behind the port register
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,          // from the hub
  input  logic               restart,

  input  logic               di_valid,
  output logic               di_ready,
  input  logic               di_sof,
  input  logic [DBEAT_W-1:0] di_data,
  output logic [LAG_W-1:0]   sofs_sent,       // frame starts sent, modulo 2^LAG_W

  output logic               dl_valid,
  output logic               dl_sof,
  output logic [DBEAT_W-1:0] dl_data,
  input  logic               dl_credit
);

  localparam int PTR_W    = $clog2(ENTRIES);
  localparam int COUNT_W  = $clog2(ENTRIES + 2);
  localparam int CREDIT_W = $clog2(DL_CREDITS + 1);

  // CAPTURE FROM THE HUB
  // The restart is seen here a few cycles after the depth partition saw it.
  // That only holds a frame start longer, and the loader drops the old
  // frame's beats sent in between.
  logic enable_seen;
  logic restart_seen;

  always_ff @(posedge clk) begin
    enable_seen  <= enable;
    restart_seen <= restart;
  end

  // PORT REGISTER
  logic               port_valid;
  logic               port_sof;
  logic [DBEAT_W-1:0] port_data;

  always_ff @(posedge clk) begin
    port_sof  <= di_sof;
    port_data <= di_data;
  end

  // SKID ENTRIES
  logic [DBEAT_W:0]   entry [ENTRIES];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               head_valid;
  logic               head_sof;
  logic [DBEAT_W-1:0] head_data;

  assign head_valid = count != '0;

  always_comb begin
    {head_sof, head_data} = entry[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_ptr == PTR_W'(index)) begin
        {head_sof, head_data} = entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[write_ptr] <= {port_sof, port_data};
    end
  end

  // FRAME GATE
  // A di_sof beat waits at the head until it has a window restart of its own,
  // counted in restarts_ahead, and is then always sent. The loader decides
  // whether that frame is loaded or discarded. Other beats go to the loader
  // while in a frame and are dropped otherwise. The dispatcher holds a frame
  // start while DEPTH_LAG restarts wait here, so the count never passes it.
  logic                in_frame;
  logic [LAG_W-1:0]    restarts_ahead;
  logic [CREDIT_W-1:0] credits;
  logic                credit_seen;
  logic                has_credit;
  logic                start;
  logic                load;
  logic                drop;
  logic                send;
  logic                pop;

  assign has_credit = credits != '0 || credit_seen;
  assign start      = head_valid && head_sof && (restarts_ahead != '0 || restart_seen) && has_credit;
  assign load       = head_valid && !head_sof && in_frame && !restart_seen && has_credit;
  assign drop       = head_valid && !head_sof && (!in_frame || restart_seen);
  assign send       = start || load;
  assign pop        = send || drop;

  // READY
  // The ready assumes that a beat is taken whenever it is high, so it does not
  // wait for the late port inputs.
  logic [COUNT_W-1:0] claimed;

  assign claimed = count + COUNT_W'(port_valid) + COUNT_W'(di_ready) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid     <= 1'b0;
      write_ptr      <= '0;
      read_ptr       <= '0;
      count          <= '0;
      in_frame       <= 1'b0;
      restarts_ahead <= '0;
      sofs_sent      <= '0;
      credits        <= CREDIT_W'(DL_CREDITS);
      credit_seen    <= 1'b0;
      di_ready       <= 1'b0;
    end else begin
      port_valid <= di_valid && di_ready;
      if (port_valid) begin
        write_ptr <= write_ptr == PTR_W'(ENTRIES - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_W'(ENTRIES - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(port_valid) - COUNT_W'(pop);
      if (start) begin
        in_frame <= 1'b1;
      end else if (restart_seen) begin
        in_frame <= 1'b0;
      end
      restarts_ahead <= restarts_ahead + LAG_W'(restart_seen) - LAG_W'(start);
      sofs_sent      <= sofs_sent + LAG_W'(start);
      credit_seen    <= dl_credit;
      credits        <= credits + CREDIT_W'(credit_seen) - CREDIT_W'(send);
      di_ready       <= enable_seen && claimed < COUNT_W'(ENTRIES);
    end
  end

  // LOAD LINK REGISTERS
  always_ff @(posedge clk) begin
    if (send) begin
      dl_sof  <= head_sof;
      dl_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
    end else begin
      dl_valid <= send;
    end
  end

endmodule
