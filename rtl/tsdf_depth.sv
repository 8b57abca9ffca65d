// Depth window partition: row ring in 16 SRAM banks with eight read ports.
module tsdf_depth
  import tsdf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,
  input  logic [PORTS-1:0]             rq_valid,
  input  logic [PORTS*COL_W-1:0]       rq_u,
  input  logic [PORTS*ROW_W-1:0]       rq_v,
  input  logic [PORTS*SEQ_W-1:0]       rq_seq,
  output logic [PORTS-1:0]             rq_credit,
  output logic [2*PORTS-1:0]           rs_valid,
  output logic [2*PORTS*SEQ_W-1:0]     rs_seq,
  output logic [2*PORTS*DEPTH_W-1:0]   rs_data,
  input  logic                         dl_valid,
  input  logic                         dl_sof,
  input  logic [DBEAT_W-1:0]           dl_data,
  output logic                         dl_credit,
  input  logic [ROW_W-1:0]             win_release,
  input  logic                         win_restart,
  output logic [ROW_W:0]               win_rows,
  input  logic                         cf_valid,
  input  logic [CF_AW-1:0]             cf_addr,
  input  logic [31:0]                  cf_data
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESET REGISTER
  // rst_n is captured at the pin like every other input, and this copy
  // resets the partition.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic [PORTS-1:0]             rq_valid_q;
  logic [PORTS-1:0][COL_W-1:0]  rq_u_q;
  logic [PORTS-1:0][ROW_W-1:0]  rq_v_q;
  logic [PORTS-1:0][SEQ_W-1:0]  rq_seq_q;
  logic                         dl_valid_q;
  logic                         dl_sof_q;
  logic [DBEAT_W-1:0]           dl_data_q;
  logic [ROW_W-1:0]             win_release_q;
  logic                         win_restart_q;
  logic                         cf_valid_q;
  logic [CF_AW-1:0]             cf_addr_q;
  logic [31:0]                  cf_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_valid_q    <= '0;
      dl_valid_q    <= 1'b0;
      win_release_q <= '0;
      win_restart_q <= 1'b0;
      cf_valid_q    <= 1'b0;
    end else begin
      rq_valid_q    <= rq_valid;
      dl_valid_q    <= dl_valid;
      win_release_q <= win_release;
      win_restart_q <= win_restart;
      cf_valid_q    <= cf_valid;
    end
  end

  always_ff @(posedge clk) begin
    rq_u_q    <= rq_u;
    rq_v_q    <= rq_v;
    rq_seq_q  <= rq_seq;
    dl_sof_q  <= dl_sof;
    dl_data_q <= dl_data;
    cf_addr_q <= cf_addr;
    cf_data_q <= cf_data;
  end

  // CONFIGURATION
  logic [6:0] tiles_per_row;
  logic [9:0] frame_h;
  logic       win_mode;

  depth_cfg u_cfg (
    .clk           (clk),
    .rst_n         (reset_n),
    .cf_valid      (cf_valid_q),
    .cf_addr       (cf_addr_q),
    .cf_data       (cf_data_q),
    .tiles_per_row (tiles_per_row),
    .frame_h       (frame_h),
    .win_mode      (win_mode)
  );

  // GRANT BROADCAST
  // The served flags of all banks are ORed and registered once per port.
  // The register feeds the next presentation, the queue update and the
  // return paths, so the grant crosses the partition once a cycle.
  logic [BANKS-1:0][PORTS-1:0][1:0] bank_served;
  logic [PORTS-1:0][1:0]            served_any;
  logic [PORTS-1:0][1:0]            granted;

  always_comb begin
    served_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      served_any = served_any | bank_served[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= '0;
    end else begin
      granted <= served_any;
    end
  end

  // REQUEST PORTS
  logic [PORTS-1:0][1:0][BANKS-1:0]   presented_hot;
  logic [PORTS-1:0][BANKS-1:0]        presented_any;
  logic [PORTS-1:0][1:0][BANK_AW-1:0] presented_addr;
  logic [PORTS-1:0][3:0][BANK_AW-1:0] slot_addr;
  logic [PORTS-1:0][1:0][3:0]         presented_bank;
  logic [PORTS-1:0][1:0][2:0]         presented_pixel;
  logic [PORTS-1:0][1:0][SEQ_W-1:0]   presented_seq;
  logic [PORTS-1:0]                   credit;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    depth_req u_req (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .win_mode        (win_mode),
      .in_valid        (rq_valid_q[n]),
      .in_u            (rq_u_q[n]),
      .in_v            (rq_v_q[n]),
      .in_seq          (rq_seq_q[n]),
      .granted         (granted[n]),
      .presented_hot   (presented_hot[n]),
      .presented_any   (presented_any[n]),
      .presented_addr  (presented_addr[n]),
      .slot_addr       (slot_addr[n]),
      .presented_bank  (presented_bank[n]),
      .presented_pixel (presented_pixel[n]),
      .presented_seq   (presented_seq[n]),
      .credit          (credit[n])
    );
  end

  // LOADER
  logic [BANKS-1:0]   write_hot;
  logic [BANK_AW-1:0] write_addr;
  logic [DBEAT_W-1:0] write_data;
  logic               beat_taken;
  logic [ROW_W:0]     rows_loaded;

  depth_load u_load (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (dl_valid_q),
    .beat_sof      (dl_sof_q),
    .beat_data     (dl_data_q),
    .beat_taken    (beat_taken),
    .tiles_per_row (tiles_per_row),
    .frame_h       (frame_h),
    .win_mode      (win_mode),
    .release_row   (win_release_q),
    .restart       (win_restart_q),
    .write_hot     (write_hot),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .rows_loaded   (rows_loaded)
  );

  // WORD MATCH
  logic [2*PORTS-1:0][2*PORTS-1:0] same_word;

  depth_match u_match (
    .slot_addr (slot_addr),
    .granted   (granted),
    .same_word (same_word)
  );

  // BANKS
  logic [2:0]                    rotate_q;
  logic [BANKS-1:0][DBEAT_W-1:0] bank_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_q <= '0;
    end else begin
      rotate_q <= rotate_q + 3'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0][1:0] candidate;
    logic [PORTS-1:0]      request;

    always_comb begin
      for (int n = 0; n < PORTS; n++) begin
        for (int j = 0; j < 2; j++) begin
          candidate[n][j] = presented_hot[n][j][b];
        end
        request[n] = presented_any[n][b];
      end
    end

    depth_bank u_bank (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .rotate         (rotate_q),
      .candidate      (candidate),
      .request        (request),
      .candidate_addr (presented_addr),
      .same_word      (same_word),
      .write_valid    (write_hot[b]),
      .write_addr     (write_addr),
      .write_data     (write_data),
      .served         (bank_served[b]),
      .read_data      (bank_data[b])
    );
  end

  // RETURN PATHS
  // The picks run in two chains along the bank row, from each end toward the
  // ports at the centre, so that one set of return pixels crosses the row in
  // place of every bank's word. The hierarchy of depth_pick is kept for that.
  localparam int HALF = BANKS / 2;

  logic [PORTS-1:0][1:0]                           access_valid;
  logic [PORTS-1:0][1:0][3:0]                      access_bank;
  logic [PORTS-1:0][1:0][2:0]                      access_pixel;
  logic [BANKS-1:0][PORTS-1:0][1:0][DEPTH_W-1:0]   chain;
  logic [PORTS-1:0][1:0][DEPTH_W-1:0]              picked;

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    logic [PORTS-1:0][1:0]              selected_q;
    logic [PORTS-1:0][1:0][7:0]         pixel_q;
    logic [PORTS-1:0][1:0][DEPTH_W-1:0] chain_in;

    // SELECT REGISTERS
    // Loaded with the bank's output register, from the access stage.
    always_ff @(posedge clk) begin
      for (int n = 0; n < PORTS; n++) begin
        for (int j = 0; j < 2; j++) begin
          selected_q[n][j] <= access_valid[n][j] && access_bank[n][j] == 4'(b);
          pixel_q[n][j]    <= 8'(1) << access_pixel[n][j];
        end
      end
    end

    if (b == 0 || b == BANKS - 1) begin : g_end
      assign chain_in = '0;
    end else if (b < HALF) begin : g_west
      assign chain_in = chain[b-1];
    end else begin : g_east
      assign chain_in = chain[b+1];
    end

    depth_pick u_pick (
      .data      (bank_data[b]),
      .selected  (selected_q),
      .pixel     (pixel_q),
      .chain_in  (chain_in),
      .chain_out (chain[b])
    );
  end

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 2; j++) begin
        picked[n][j] = chain[HALF-1][n][j] | chain[HALF][n][j];
      end
    end
  end

  logic [PORTS-1:0][1:0]              ret_valid;
  logic [PORTS-1:0][1:0][SEQ_W-1:0]   ret_seq;
  logic [PORTS-1:0][1:0][DEPTH_W-1:0] ret_data;

  for (genvar n = 0; n < PORTS; n++) begin : g_ret
    depth_ret u_ret (
      .clk             (clk),
      .rst_n           (reset_n),
      .presented_bank  (presented_bank[n]),
      .presented_pixel (presented_pixel[n]),
      .presented_seq   (presented_seq[n]),
      .granted         (granted[n]),
      .access_valid    (access_valid[n]),
      .access_bank     (access_bank[n]),
      .access_pixel    (access_pixel[n]),
      .picked          (picked[n]),
      .rs_valid        (ret_valid[n]),
      .rs_seq          (ret_seq[n]),
      .rs_data         (ret_data[n])
    );
  end

  // OUTPUT REGISTERS
  // A request captured in the input register at edge E is in rs_ at edge
  // E + 5 when it meets no conflict: distribution register, bank request
  // register, macro output, bank output register, then this register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_credit <= '0;
      rs_valid  <= '0;
      dl_credit <= 1'b0;
      win_rows  <= '0;
    end else begin
      rq_credit <= credit;
      rs_valid  <= ret_valid;
      dl_credit <= beat_taken;
      win_rows  <= rows_loaded;
    end
  end

  always_ff @(posedge clk) begin
    rs_seq  <= ret_seq;
    rs_data <= ret_data;
  end

endmodule
