// Join of the pipe results into the 64-bit words of the write-back SRAM.
module lane_pair #(
  parameter int PIPES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PIPES-1:0]       out_valid,
  output logic [PIPES-1:0]       out_ready,
  input  logic [PIPES-1:0][31:0] out_voxel,
  output logic                   word_valid,
  input  logic                   word_ready,
  output logic [63:0]            word_data
);

  logic [PIPES-1:0]       queue_empty;
  logic [PIPES-1:0]       queue_full;
  logic [PIPES-1:0]       queue_pop;
  logic [PIPES-1:0][31:0] queue_voxel;

  // RESULT QUEUES
  // Four entries per pipe absorb the skew between the pipes, and the ready
  // toward a pipe comes straight from the registered full flag.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_queue
    assign out_ready[pipe] = !queue_full[pipe];

    lane_fifo #(
      .WIDTH  (32),
      .ADDR_W (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (out_valid[pipe] & !queue_full[pipe]),
      .push_data (out_voxel[pipe]),
      .pop       (queue_pop[pipe]),
      .pop_data  (queue_voxel[pipe]),
      .empty     (queue_empty[pipe]),
      .full      (queue_full[pipe])
    );
  end

  // PAIRING
  if (PIPES == 1) begin : g_one
    logic        have_low;
    logic [31:0] low_voxel;

    assign word_valid = have_low & !queue_empty[0];
    assign word_data = {queue_voxel[0], low_voxel};
    assign queue_pop[0] = !queue_empty[0] & (!have_low | word_ready);

    always_ff @(posedge clk) begin
      if (!rst_n)
        have_low <= 1'b0;
      else if (queue_pop[0])
        have_low <= !have_low;
    end

    always_ff @(posedge clk) begin
      if (queue_pop[0] && !have_low)
        low_voxel <= queue_voxel[0];
    end
  end else begin : g_two
    assign word_valid = !queue_empty[0] & !queue_empty[1];
    assign word_data = {queue_voxel[1], queue_voxel[0]};
    assign queue_pop = {2{word_valid & word_ready}};
  end

endmodule
