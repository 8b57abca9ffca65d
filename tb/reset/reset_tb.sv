// Four-state reset check of tsdf_top: control outputs known from an all-X start through the resets.
module reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  localparam int CLK_RESET    = 32;         // minimum rst_n low time, clk cycles
  localparam int ACLK_RESET   = 16;         // minimum aresetn low time, aclk cycles
  localparam int QUIET        = 4;          // cycles from a reset pin falling to quiet ports
  localparam int POWER_UP     = 3;          // clk cycles with both resets unknown
  localparam int IDLE_CYCLES  = 200;
  localparam int LIMIT        = 4000;       // cycles allowed for each wait
  localparam int PRINT_LIMIT  = 4;          // failures printed per port

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ERROR        = 12'h00C;
  localparam logic [11:0] REG_BLOCKS_OUT   = 12'h010;
  localparam logic [11:0] REG_ERROR_BLOCKS = 12'h014;
  localparam logic [11:0] REG_FRAME        = 12'h020;

  // CLOCKS
  // clk is 740.7 ps and aclk toggles on every rising clk edge, so the two are
  // phase-aligned. The testbench drives every input on the falling clk edge.
  logic clk  = 1'b0;
  logic aclk = 1'b0;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    forever begin
      #370.35;
      clk  = 1'b1;
      aclk = ~aclk;
      #370.35;
      clk  = 1'b0;
    end
  end

  // PORTS
  // Resets start unknown. Payloads are unknown whenever their valid is low.
  logic         rst_n         = 1'bx;
  logic         aresetn       = 1'bx;
  logic         bi_valid      = 1'b0;
  logic [3:0]   bi_ready;
  logic [1:0]   bi_lane       = 'x;
  logic         bi_last       = 1'bx;
  logic [255:0] bi_data       = 'x;
  logic [56:0]  bi_user       = 'x;
  logic         bo_valid;
  logic         bo_ready      = 1'b0;
  logic [1:0]   bo_lane;
  logic         bo_last;
  logic [255:0] bo_data;
  logic [36:0]  bo_user;
  logic         di_valid      = 1'b0;
  logic         di_ready;
  logic         di_sof        = 1'bx;
  logic [127:0] di_data       = 'x;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = 'x;
  logic [2:0]   s_axi_awprot  = 'x;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = 'x;
  logic [3:0]   s_axi_wstrb   = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = 'x;
  logic [2:0]   s_axi_arprot  = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en       = 1'b0;
  logic [23:0]  scan_in       = 'x;
  logic [23:0]  scan_out;

  tsdf_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .bi_valid      (bi_valid),
    .bi_ready      (bi_ready),
    .bi_lane       (bi_lane),
    .bi_last       (bi_last),
    .bi_data       (bi_data),
    .bi_user       (bi_user),
    .bo_valid      (bo_valid),
    .bo_ready      (bo_ready),
    .bo_lane       (bo_lane),
    .bo_last       (bo_last),
    .bo_data       (bo_data),
    .bo_user       (bo_user),
    .di_valid      (di_valid),
    .di_ready      (di_ready),
    .di_sof        (di_sof),
    .di_data       (di_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CYCLE COUNTS
  int cycle;
  int acycle;
  int clk_fall_cycle  = -1;
  int aclk_fall_cycle = -1;

  always @(posedge clk) cycle++;
  always @(posedge aclk) acycle++;

  always @(rst_n) if (rst_n === 1'b0 && clk_fall_cycle < 0) clk_fall_cycle = cycle;
  always @(aresetn) if (aresetn === 1'b0 && aclk_fall_cycle < 0) aclk_fall_cycle = acycle;

  // UNKNOWN CHECK
  int failures;
  int samples;
  int aclk_samples;
  int unknown_count [string];

  function automatic void report_unknown(string port, string value);
    failures++;
    if (!unknown_count.exists(port))
      unknown_count[port] = 0;
    unknown_count[port]++;
    if (unknown_count[port] <= PRINT_LIMIT)
      $error("%s is unknown (%s) at %t, clk cycle %0d", port, value, $realtime, cycle);
  endfunction

  function automatic void check_bit(string port, logic value);
    if ($isunknown(value))
      report_unknown(port, $sformatf("1'b%b", value));
  endfunction

  function automatic void check_field(string port, logic [63:0] value, int width);
    string text;
    text = $sformatf("%b", value);
    if ($isunknown(value))
      report_unknown(port, $sformatf("%0d'b%s", width, text.substr(64 - width, 63)));
  endfunction

  // The check samples in the middle of every clk cycle. A domain is checked from
  // QUIET cycles of its own clock after its reset pin first falls to the end.
  bit clk_checked;
  bit aclk_checked;

  assign clk_checked  = clk_fall_cycle >= 0 && cycle >= clk_fall_cycle + QUIET;
  assign aclk_checked = aclk_fall_cycle >= 0 && acycle >= aclk_fall_cycle + QUIET;

  always @(negedge clk) begin
    if (clk_checked) begin
      samples++;
      for (int lane = 0; lane < 4; lane++)
        check_bit($sformatf("bi_ready[%0d]", lane), bi_ready[lane]);
      check_bit("bo_valid", bo_valid);
      check_bit("di_ready", di_ready);
      if (bo_valid === 1'b1) begin
        check_field("bo_lane", 64'(bo_lane), 2);
        check_bit("bo_last", bo_last);
        check_field("bo_user", 64'(bo_user), 37);
      end
    end
    if (aclk_checked) begin
      aclk_samples++;
      check_bit("s_axi_awready", s_axi_awready);
      check_bit("s_axi_wready", s_axi_wready);
      check_bit("s_axi_bvalid", s_axi_bvalid);
      check_bit("s_axi_arready", s_axi_arready);
      check_bit("s_axi_rvalid", s_axi_rvalid);
      check_bit("irq", irq);
      if (s_axi_bvalid === 1'b1)
        check_field("s_axi_bresp", 64'(s_axi_bresp), 2);
      if (s_axi_rvalid === 1'b1)
        check_field("s_axi_rresp", 64'(s_axi_rresp), 2);
    end
  end

  // SEQUENCE FAILURES
  int errors;

  function automatic void fail(string what);
    errors++;
    $error("%s at %t, clk cycle %0d", what, $realtime, cycle);
  endfunction

  // AXI MASTER
  // aclk is low at a falling clk edge exactly when the next rising clk edge is
  // also an aclk edge, so inputs set there are taken on that aclk edge.
  task automatic before_aclk_edge();
    @(negedge clk);
    while (aclk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int wait_count;

    before_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'd0;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    response      = 2'bxx;

    wait_count = 0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      if (wait_count++ > LIMIT) begin
        fail($sformatf("no write response for address 0x%03h", address));
        break;
      end
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bready && s_axi_bvalid === 1'b1)
        response = s_axi_bresp;
      before_aclk_edge();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
        s_axi_awprot  = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
      if (!$isunknown(response))
        s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_count;

    before_aclk_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'd0;
    s_axi_rready  = 1'b1;
    response      = 2'bxx;
    data          = 'x;

    wait_count = 0;
    while (s_axi_arvalid || s_axi_rready) begin
      if (wait_count++ > LIMIT) begin
        fail($sformatf("no read response for address 0x%03h", address));
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        before_aclk_edge();
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 'x;
        s_axi_arprot  = 'x;
        continue;
      end
      if (s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        data     = s_axi_rdata;
        before_aclk_edge();
        s_axi_rready = 1'b0;
        continue;
      end
      before_aclk_edge();
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h (%b), expected 0x%08h", address, data, response, expected));
  endtask

  // BLOCK AND DEPTH STREAMS
  // One block for lane 0 whose v_hi is past FRAME_H, so it is error-flagged,
  // reads no depth and comes back unchanged with err set.
  localparam logic [11:0] BLOCK_BX = 12'd1;
  localparam logic [11:0] BLOCK_BY = 12'd2;
  localparam logic [11:0] BLOCK_BZ = 12'd3;

  function automatic logic [255:0] beat_pattern(int beat);
    logic [255:0] value;
    for (int voxel = 0; voxel < 8; voxel++)
      value[32 * voxel +: 32] = 32'h0101_0000 * (beat + 1) + 32'(voxel * 97 + beat);
    return value;
  endfunction

  task automatic send_block();
    logic permitted;
    int   beat;
    int   wait_count;

    beat = 0;
    permitted = 1'b0;
    wait_count = 0;
    while (beat < 64) begin
      @(negedge clk);
      if (wait_count++ > LIMIT) begin
        fail($sformatf("block input stalled at beat %0d", beat));
        break;
      end
      if (permitted) begin
        bi_valid = 1'b1;
        bi_lane  = 2'd0;
        bi_last  = beat == 63;
        bi_data  = beat_pattern(beat);
        bi_user  = beat == 0 ? {1'b1, 10'd1, 10'd0, BLOCK_BZ, BLOCK_BY, BLOCK_BX} : 'x;
        beat++;
      end else begin
        bi_valid = 1'b0;
        bi_lane  = 'x;
        bi_last  = 1'bx;
        bi_data  = 'x;
        bi_user  = 'x;
      end
      permitted = bi_ready[0] === 1'b1;
    end
    @(negedge clk);
    bi_valid = 1'b0;
    bi_lane  = 'x;
    bi_last  = 1'bx;
    bi_data  = 'x;
    bi_user  = 'x;
  endtask

  // One frame of one beat with di_sof, then one beat past the last row.
  task automatic send_depth();
    int beat;
    int wait_count;

    beat = 0;
    wait_count = 0;
    @(negedge clk);
    while (beat < 2) begin
      if (wait_count++ > LIMIT) begin
        fail($sformatf("depth stream stalled at beat %0d", beat));
        break;
      end
      di_valid = 1'b1;
      di_sof   = beat == 0;
      di_data  = {8{16'(1000 + beat)}};
      if (di_ready === 1'b1)
        beat++;
      @(negedge clk);
    end
    di_valid = 1'b0;
    di_sof   = 1'bx;
    di_data  = 'x;
  endtask

  // The sink drops bo_ready one cycle in four.
  task automatic receive_block();
    int beat;
    int wait_count;
    logic [36:0] user;

    beat = 0;
    wait_count = 0;
    user = {1'b1, BLOCK_BZ, BLOCK_BY, BLOCK_BX};
    while (beat < 64) begin
      @(negedge clk);
      if (wait_count++ > LIMIT) begin
        fail($sformatf("block output stalled at beat %0d", beat));
        break;
      end
      bo_ready = cycle % 4 != 0;
      if (bo_valid === 1'b1 && bo_ready) begin
        if (bo_lane !== 2'd0 || bo_last !== (beat == 63) || bo_user !== user || bo_data !== beat_pattern(beat))
          fail($sformatf("output beat %0d: lane %b, last %b, user 0x%h, data %s", beat, bo_lane, bo_last, bo_user,
                         bo_data === beat_pattern(beat) ? "unchanged" : "changed"));
        beat++;
      end
    end
    @(negedge clk);
    bo_ready = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] status;
  logic [1:0]  response;

  initial begin
    int wait_count;

    // RESETS
    // Both pins fall together after the power-up and rise after their minimum
    // low times, which are the same length of time.
    repeat (POWER_UP) @(negedge clk);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (CLK_RESET) @(negedge clk);
    rst_n = 1'b1;
    if (acycle - aclk_fall_cycle < ACLK_RESET)
      fail("aresetn was low for fewer than its minimum aclk cycles");
    aresetn = 1'b1;

    // IDLE PHASE
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("reset check: idle phase done at %t, clk cycle %0d", $realtime, cycle);

    // TRANSFER PHASE
    expect_read(REG_ID, 32'h5453_4446);
    expect_write(REG_FRAME, 32'h0001_0008);
    expect_write(REG_CTRL, 32'h0000_0003);

    wait_count = 0;
    status = '0;
    while (status[0] !== 1'b1 && wait_count++ < 100) begin
      axi_read(REG_STATUS, status, response);
      if (response !== 2'b00)
        fail($sformatf("STATUS read answered %b", response));
    end
    if (status[0] !== 1'b1)
      fail("ACTIVE_VALID was not set by the commit");

    fork
      send_depth();
      send_block();
      receive_block();
    join

    wait_count = 0;
    while (irq !== 1'b1 && wait_count++ < LIMIT)
      @(negedge clk);
    if (irq !== 1'b1)
      fail("irq did not rise after the error-flagged block");

    // The block counter and its aclk mirror follow the last beat by a few cycles.
    repeat (16) @(negedge clk);
    expect_read(REG_BLOCKS_OUT, 32'd1);
    expect_read(REG_ERROR_BLOCKS, 32'd1);
    expect_write(REG_ERROR, 32'd1);

    wait_count = 0;
    while (irq !== 1'b0 && wait_count++ < 100)
      @(negedge clk);
    if (irq !== 1'b0)
      fail("irq did not fall after ERROR was cleared");
    repeat (50) @(negedge clk);

    // RESULT
    foreach (unknown_count[port])
      $display("reset check: %s unknown in %0d samples", port, unknown_count[port]);
    if (samples == 0 || aclk_samples == 0)
      fail("a clock domain was never checked");
    if (failures != 0 || errors != 0)
      $error("reset check: FAIL, %0d unknown samples and %0d sequence errors in %0d clk cycles", failures, errors, cycle);
    else
      $display("reset check: PASS, none unknown, clk domain in %0d cycles from cycle %0d, aclk domain in %0d from cycle %0d, end at %t",
               samples, clk_fall_cycle + QUIET, aclk_samples, 2 * (aclk_fall_cycle + QUIET), $realtime);
    $finish;
  end

endmodule
