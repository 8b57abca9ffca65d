// AXI4-Lite register slave with the shadow configuration and the status mirrors.
module top_csr
  import tsdf_pkg::*;
(
  input  logic                      aclk,
  input  logic                      rst_n,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:2]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:2]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      irq,

  output logic [CF_WORDS-1:0][31:0] shadow,
  output logic                      commit_pending,
  input  logic                      take,           // clk register, high in the cycle before an aclk edge
  output logic                      error_clear,
  output logic                      aclk_toggle,

  input  logic                      clk_in_reset,   // clk registers from here on
  input  logic                      active_valid,
  input  logic                      frame_hold,
  input  logic                      busy,
  input  logic                      error_window,
  input  logic [31:0]               blocks_out,
  input  logic [31:0]               error_blocks
);

  localparam logic [31:0] ID_VALUE   = 32'h5453_4446;
  localparam logic [31:0] FRAME_MASK = 32'h83FF_03FF;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_ERROR        = 10'h003;
  localparam logic [9:0] REG_BLOCKS_OUT   = 10'h004;
  localparam logic [9:0] REG_ERROR_BLOCKS = 10'h005;
  localparam logic [9:0] REG_SHADOW       = 10'h008;

  // PORT REGISTERS
  // The handshake ports and irq come straight from their registers, which
  // the synchronized reset clears.
  logic aw_ready;
  logic w_ready;
  logic b_valid;
  logic ar_ready;
  logic r_valid;
  logic irq_level;

  assign s_axi_awready = aw_ready;
  assign s_axi_wready  = w_ready;
  assign s_axi_bvalid  = b_valid;
  assign s_axi_arready = ar_ready;
  assign s_axi_rvalid  = r_valid;
  assign irq           = irq_level;

  // CLK MIRRORS
  // Plain capture registers at the end of the wires from the hub. They
  // sample on every edge, so they need no reset.
  logic        reset_mirror;
  logic        active_mirror;
  logic        hold_mirror;
  logic        busy_mirror;
  logic        window_mirror;
  logic [31:0] blocks_mirror;
  logic [31:0] errors_mirror;
  logic        take_seen;

  always_ff @(posedge aclk) begin
    reset_mirror  <= clk_in_reset;
    active_mirror <= active_valid;
    hold_mirror   <= frame_hold;
    busy_mirror   <= busy;
    window_mirror <= error_window;
    blocks_mirror <= blocks_out;
    errors_mirror <= error_blocks;
    take_seen     <= take;
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  // WRITE CHANNELS
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_next;
  logic        perform;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign aw_take      = s_axi_awvalid && aw_ready;
  assign w_take       = s_axi_wvalid && w_ready;
  assign perform      = aw_held && w_held;
  assign aw_held_next = !perform && (aw_held || aw_take);
  assign w_held_next  = !perform && (w_held || w_take);
  assign b_next       = perform || (b_valid && !s_axi_bready);

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      write_index <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      aw_ready      <= 1'b0;
      w_ready       <= 1'b0;
      b_valid       <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      b_valid       <= b_next;
      aw_ready      <= !aw_held_next && !b_next;
      w_ready       <= !w_held_next && !b_next;
    end
  end

  // WRITE DECODE
  // Writes to read-only and unlisted addresses are refused, and so are the
  // writes that reach the clk domain while it is in reset.
  logic [31:0] strobe_mask;
  logic        write_shadow;
  logic [4:0]  shadow_index;
  logic        write_ctrl;
  logic        write_error;
  logic        commit_set;
  logic        write_refused;
  logic        write_done;

  assign strobe_mask   = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_shadow  = write_index >= REG_SHADOW && write_index < REG_SHADOW + 10'(CF_WORDS);
  assign shadow_index  = 5'(write_index - REG_SHADOW);
  assign write_ctrl    = write_index == REG_CTRL;
  assign write_error   = write_index == REG_ERROR;
  assign commit_set    = write_ctrl && write_strobe[0] && write_data[0];
  assign write_refused = !(write_shadow || write_ctrl || write_error)
                      || (reset_mirror && (commit_set || write_error));
  assign write_done    = perform && !write_refused;

  always_ff @(posedge aclk) begin
    if (perform) begin
      s_axi_bresp <= write_refused ? SLVERR : OKAY;
    end
  end

  // SHADOW AND CONTROL
  // The snapshot holds the shadow from before the aclk edge ahead of the one
  // at which take_seen loads, the same sample as the pending commit it
  // answers. A commit written on the edge of take_seen is kept pending through
  // commit_last. One written on the snapshot edge is cleared with the pending
  // commit, which is safe because every shadow write before it is in the
  // snapshot.
  logic irq_enable;
  logic commit_write;
  logic commit_last;

  assign commit_write = write_done && commit_set;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      shadow         <= '0;
      commit_pending <= 1'b0;
      commit_last    <= 1'b0;
      irq_enable     <= 1'b0;
      error_clear    <= 1'b0;
      irq_level      <= 1'b0;
    end else begin
      error_clear    <= write_done && write_error && write_strobe[0] && write_data[0];
      commit_last    <= commit_write;
      commit_pending <= commit_write || (take_seen ? commit_last : commit_pending);
      if (write_done && write_ctrl && write_strobe[0]) begin
        irq_enable <= write_data[1];
      end
      if (write_done && write_shadow) begin
        for (int word = 0; word < CF_WORDS; word++) begin
          if (shadow_index == 5'(word)) begin
            shadow[word] <= (shadow[word] & ~strobe_mask) | (write_data & strobe_mask
                          & (word == CF_FRAME ? FRAME_MASK : 32'hFFFF_FFFF));
          end
        end
      end
      irq_level <= irq_enable && window_mirror;
    end
  end

  // READ CHANNEL
  logic       ar_take;
  logic       ar_held;
  logic       r_next;
  logic [9:0] read_index;
  logic [31:0] read_value;
  logic       read_listed;
  logic       read_refused;

  assign ar_take = s_axi_arvalid && ar_ready;
  assign r_next  = ar_held || (r_valid && !s_axi_rready);

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    read_value  = '0;
    read_listed = 1'b1;
    case (read_index)
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {30'd0, irq_enable, commit_pending};
      REG_STATUS:       read_value = {28'd0, busy_mirror, hold_mirror, commit_pending, active_mirror};
      REG_ERROR:        read_value = {31'd0, window_mirror};
      REG_BLOCKS_OUT:   read_value = blocks_mirror;
      REG_ERROR_BLOCKS: read_value = errors_mirror;
      default: begin
        read_listed = 1'b0;
        for (int word = 0; word < CF_WORDS; word++) begin
          if (read_index == REG_SHADOW + 10'(word)) begin
            read_value  = shadow[word];
            read_listed = 1'b1;
          end
        end
      end
    endcase
  end

  assign read_refused = reset_mirror && read_index >= REG_STATUS && read_index <= REG_ERROR_BLOCKS;

  always_ff @(posedge aclk) begin
    if (ar_held) begin
      s_axi_rdata <= read_listed && !read_refused ? read_value : '0;
      s_axi_rresp <= read_listed && !read_refused ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_held       <= 1'b0;
      ar_ready      <= 1'b0;
      r_valid       <= 1'b0;
    end else begin
      ar_held       <= ar_take;
      r_valid       <= r_next;
      ar_ready      <= !ar_take && !r_next;
    end
  end

endmodule
