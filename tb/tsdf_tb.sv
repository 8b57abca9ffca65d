// Self-checking top-level testbench of the TSDF integration engine.
module tsdf_tb;

  import tsdf_tb_pkg::*;

  // CLOCKS AND RESETS
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  real         period_ns;
  int unsigned half_ps;

  // PORTS
  logic         bi_valid = 1'b0;
  logic [3:0]   bi_ready;
  logic [1:0]   bi_lane = 2'd0;
  logic         bi_last = 1'b0;
  logic [255:0] bi_data = '0;
  logic [56:0]  bi_user = '0;
  logic         bo_valid;
  logic         bo_ready = 1'b0;
  logic [1:0]   bo_lane;
  logic         bo_last;
  logic [255:0] bo_data;
  logic [36:0]  bo_user;
  logic         di_valid = 1'b0;
  logic         di_ready;
  logic         di_sof = 1'b0;
  logic [127:0] di_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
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

  // RUN CONTROL
  string       test_name;
  string       run_name;
  int          seed;
  int          cycle;
  int          acycle;
  int          failures;
  int          detail_count;
  int          printed;
  bit          hung;
  bit          figure_printed;
  int          bad_blocks;
  int          max_cycles;
  bit          finished;
  tb_random    rng [8];

  localparam int RNG_SCENE = 0;
  localparam int RNG_SOURCE = 1;
  localparam int RNG_DEPTH = 2;
  localparam int RNG_SINK = 3;
  localparam int RNG_AXI = 4;
  localparam int RNG_VOXEL = 5;

  localparam int INIT_HASH = 0;
  localparam int INIT_RANDOM = 1;
  localparam int INIT_WIDE = 2;

  localparam int ERR_NO = 0;
  localparam int ERR_YES = 1;
  localparam int ERR_EITHER = 2;

  localparam int RESP_ABORTED = -1;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // Cycles for a pin reset to reach the ports: the clk domain is in reset
  // no later than 8 cycles after rst_n falls; the aclk domain is given half
  // of the minimum aresetn length.
  localparam int CLK_GRACE = 8;
  localparam int ACLK_GRACE = 8;
  localparam int STALL_LIMIT = 3000;   // cycles without any stream transfer the bench did not cause

  // RULES OF THE SPECIFICATION
  localparam string S_BI_PERMIT  = "Block input stream: a lane-k beat only in a cycle after one with bi_ready[k] high";
  localparam string S_FRAME_RULE = "Block input stream: a frame_start header after every header of the previous frame, before any other of its own";
  localparam string S_HOLD_LANE  = "Block input stream: a lane whose ready is low never stalls the others";
  localparam string S_OUT_USER   = "Block output stream: bo_user holds {err, bz, by, bx} of the block on every beat";
  localparam string S_OUT_BLOCK  = "Block output stream: every block back in the same beat format, in order per lane";
  localparam string S_OUT_ERR    = "Depth window interlock: a block is error-flagged at the capture of its header when";
  localparam string S_HANDSHAKE  = "Conventions: once raised, a valid stays high and its data stays stable until the transfer";
  localparam string S_ARITH      = "Voxel arithmetic";
  localparam string S_ERR_VOXEL  = "Depth window interlock: an error-flagged block is processed with every voxel written back unchanged";
  localparam string S_ERR_ADMIT  = "Depth window interlock: an error-flagged block is admitted at once, since it reads no depth";
  localparam string S_PROGRESS   = "Depth window interlock: no block can wait for rows that a later block holds";
  localparam string S_DEPTH_HOLD = "Frames on the two streams: the top takes a held di_sof beat and at most two beats behind it";
  localparam string S_RST_QUIET  = "Resets: in clk reset and 8 cycles after, bi_ready, di_ready and bo_valid are low";
  localparam string S_ARST_QUIET = "Resets: in aclk reset and 4 aclk cycles after, AXI readies, bvalid, rvalid and irq are low";
  localparam string S_RST_TABLE  = "Resets: rst_n clears ACTIVE_VALID, ERROR, BLOCKS_OUT, ERROR_BLOCKS, FRAME_HOLD, keeps shadow and CTRL";
  localparam string S_ARST_TABLE = "Resets: aresetn clears shadow and CTRL, keeps the active configuration and clk-domain state";
  localparam string S_FIRST_RDY  = "Resets: a transfer offered in the first cycle in which the ready is high is accepted";
  localparam string S_NOT_ACTIVE = "Configuration and frames: bi_ready and di_ready are low while ACTIVE_VALID is 0";
  localparam string S_COMMIT_NOW = "Configuration and frames: while ACTIVE_VALID is 0, a pending commit is applied at once";
  localparam string S_COMMIT_FS  = "Configuration and frames: applying a commit clears CTRL.COMMIT";
  localparam string S_COMMIT_LATE = "Configuration and frames: a snapshot clears only the commit it consumed, a later commit write sets it again";
  localparam string S_SNAPSHOT   = "Configuration and frames: shadow writes after the snapshot belong to the next commit";
  localparam string S_FRAME_ORDER = "Configuration and frames: the commit is broadcast, the window restarts, then the held block is captured";
  localparam string S_REG_RESET  = "Register map: reset values";
  localparam string S_REG_RW     = "Register map: RW registers read back what was written";
  localparam string S_REG_RES    = "Register map: bits not named read as 0 and ignore writes";
  localparam string S_REG_ADDR   = "Register map: address bits 1:0 are ignored";
  localparam string S_REG_WSTRB  = "Register map: writes honour wstrb byte by byte";
  localparam string S_REG_SLVERR = "Register map: an address not listed, or a write to a read-only register, answers SLVERR with no effect";
  localparam string S_REG_OKAY   = "Register map: a listed register answers OKAY";
  localparam string S_CTRL       = "Register map, CTRL: writing 1 sets the pending commit, writing 0 has no effect";
  localparam string S_COMMIT_HS  = "Register map: a commit takes effect as pending once both write handshakes have completed";
  localparam string S_IN_RESET   = "Register map: while the clk domain is in reset, STATUS, ERROR, counter reads and ERROR, CTRL.COMMIT writes answer SLVERR with no effect";
  localparam string S_RESET_WIN  = "Register map: in reset from no later than 8 cycles after rst_n falls until no later than 16 after it rises";
  localparam string S_COUNTERS   = "Register map: BLOCKS_OUT and ERROR_BLOCKS count blocks out and error-flagged blocks";
  localparam string S_STATUS     = "Register map, STATUS: FRAME_HOLD, a frame-start block is held; BUSY, some block is in the engine";
  localparam string S_ERROR_BIT  = "Register map, ERROR: WINDOW, a block was error-flagged";
  localparam string S_IRQ        = "Register map: irq is IRQ_EN and ERROR.WINDOW";
  localparam string S_SAME_EDGE  = "Concurrent accesses: a read and a write of one register on one edge, the read returns the old value";
  localparam string S_STATUS_CTL = "Concurrent accesses: a CTRL write and a STATUS read on one edge, the read returns COMMIT_PENDING from before";
  localparam string S_W1C        = "Concurrent accesses: ERROR.WINDOW W1C acts in exactly one clk cycle, an error in that cycle or later leaves it set";
  localparam string S_GOAL       = "throughput goal of the workload, 875 per mille";
  localparam string S_BENCH      = "bench setup";
  localparam string S_PAIRING    = "Frames on the two streams: one depth frame for every block frame, in the same order, also for a frame whose every block is error-flagged";
  localparam string S_ONE_SET    = "Configuration and frames: a frame never sees a mixed configuration";
  localparam string S_ARST_COMMIT = "Resets: aresetn alone keeps the active configuration, so a frame runs on the old set or on the committed one";
  localparam string S_LAG_FREE   = "Configuration and frames: up to seven block frames can start ahead of their depth frames";
  localparam string S_LAG_HOLD   = "Configuration and frames: a frame start is held, with FRAME_HOLD at 1, while seven earlier block frames wait for their depth frames";

  // Every failure names the run, the cycle and the rule of the specification
  // it checks; rule is a short quote, prefixed by its section.
  function automatic void fail(string rule, string what);
    failures = failures + 1;
    printed = printed + 1;
    if (printed <= 200)
      $display("[%0d] BENCH FAIL %s: %s [spec %s]", cycle, run_name, what, rule);
  endfunction

  // Per-beat mismatches print only the first few, and count as failures.
  function automatic void fail_detail(string rule, string what);
    detail_count = detail_count + 1;
    if (detail_count <= 24)
      fail(rule, what);
    else
      failures = failures + 1;
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", cycle, what);
  endfunction

  function automatic logic [31:0] rand32(int stream);
    return rng[stream].bits();
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return rng[stream].range(low, high);
  endfunction

  function automatic bit chance(int stream, int percent);
    return rand_range(stream, 0, 99) < percent;
  endfunction

  function automatic logic [56:0] rand57(int stream);
    logic [63:0] value;
    value = {rand32(stream), rand32(stream)};
    return value[56:0];
  endfunction

  function automatic logic [127:0] rand128(int stream);
    return {rand32(stream), rand32(stream), rand32(stream), rand32(stream)};
  endfunction

  // CLOCK GENERATION
  // Delays are built from constant steps because a computed delay is refused by
  // the simulator's default warnings; the unit is the simulator's default.
  task automatic wait_units(int unsigned count);
    if (count[11]) #2048;
    if (count[10]) #1024;
    if (count[9]) #512;
    if (count[8]) #256;
    if (count[7]) #128;
    if (count[6]) #64;
    if (count[5]) #32;
    if (count[4]) #16;
    if (count[3]) #8;
    if (count[2]) #4;
    if (count[1]) #2;
    if (count[0]) #1;
  endtask

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    if (half_ps < 1)
      half_ps = 1;
    // The sign-off period takes one constant step per half cycle, which
    // simulates much faster than the binary steps used for other periods.
    if (half_ps == 370) begin
      forever begin
        #370;
        clk = 1'b1;
        aclk = ~aclk;
        #370;
        clk = 1'b0;
      end
    end else begin
      forever begin
        wait_units(half_ps);
        clk = 1'b1;
        aclk = ~aclk;
        wait_units(half_ps);
        clk = 1'b0;
      end
    end
  end

  // SCENE STORAGE
  cfg_t        frm_cfg [$];
  bit          frm_commit [$];
  int          frm_pixels [$];     // first pixel of the frame in depth_pixel
  int          frm_blocks [$];     // blocks of the frame
  int          frm_sent [$];       // headers of the frame transferred
  int          frm_depth_start [$];  // cycle the di_sof beat of the frame was taken
  int          frm_depth_beats [$];  // beats of the frame taken
  int          frm_depth_offer [$];  // cycle the di_sof beat of the frame was first offered
  cfg_t        frm_cfg_alt [$];      // a second set the frame may run on
  bit          frm_has_alt [$];
  logic [15:0] depth_pixel [$];

  logic [56:0] blk_header [$];
  int          blk_lane [$];
  int          blk_frame [$];
  int          blk_err [$];        // predicted at capture
  int          blk_seen_err [$];   // reported by the design
  int          blk_flag_out [$];   // err on the first output beat
  int          blk_pause [$];      // idle cycles of the whole stream before the header
  int          blk_in_done [$];    // cycle of the last input beat
  int          blk_out_first [$];  // cycle of the first output beat
  int          blk_out_done [$];
  int          blk_out_depth [$];  // depth beats of its frame taken at the last output beat
  logic [31:0] blk_sum_ref [$];    // workload checksum, or 0
  bit          blk_has_sum [$];
  int          blk_bad [$];        // beats with a voxel mismatch
  logic [31:0] blk_sum_out [$];
  logic [31:0] blk_sum_own [$];
  int          blk_bad_alt [$];    // beats with a voxel mismatch against the second set
  int          blk_set [$];        // 0 its frame's set, 1 the second set, -1 neither or not out
  string       blk_diff [$];       // first mismatch against its frame's set
  logic [31:0] vox_in [$];
  logic [31:0] vox_ok [$];
  logic [31:0] vox_alt [$];

  // SOURCE STATE
  int          lane_q [4][$];
  int          lane_beat [4];
  int          hdr_q [$];
  int          frames_released;
  int          scene_epoch;
  int          src_pause;
  int          src_last_lane;
  int          src_gap_pct;
  bit          src_round_robin;
  logic [3:0]  bi_permit;         // bi_ready as sampled on the last clk edge
  int          first_ready [4];   // first cycle with bi_ready high since the mark
  int          first_beat;        // first beat since the mark
  int          src_idle_ready;    // idle cycles with a beat due but no bi_ready on its lane
  int          src_idle_order;    // idle cycles with every queued block behind a header of another lane
  bit          src_rule_frame;    // breaks the frame-start rule on purpose
  bit          src_rule_permit;   // acts on bi_ready of the same cycle, on purpose
  bit          sw_rule_snapshot;  // writes the next pose before the snapshot, on purpose
  int          src_stall [4];
  int          src_beats;

  // DEPTH SOURCE STATE
  logic [127:0] dq_data [$];
  bit           dq_sof [$];
  int           dq_frame [$];
  int           held_frame;      // frame whose di_sof beat went in last
  int           held_beats;      // beats taken since, while its first header is not in
  int           held_limit = 3;  // the di_sof beat and two behind it
  int           dq_gap [$];
  int           di_gap_pct;
  int           di_beats;

  // OUTPUT STATE
  int          exp_q [4][$];
  int          out_beat [4];
  int          bo_ready_pct;
  int          blocks_out_model;
  int          err_blocks_model;
  bit          error_seen;
  int          out_beats;
  int          out_beats_lane [4];
  int          out_idle [4];

  // CAPTURE STATE
  int          cap_q [$];
  bit          first_after_reset;
  int          frame_floor;       // first frame after the last clk reset

  // THROUGHPUT
  bit          tp_armed;
  int          tp_first;
  int          tp_last;

  // RESET TRACKING
  int          clk_low_cycles;
  int          clk_high_cycles;
  bit          clk_judge;
  int          aclk_low_cycles;
  int          aclk_high_cycles;
  bit          aclk_judge;
  int          last_progress;
  bit          hold_watch;       // a test times a stall of its own, so the hang check stands aside

  // AXI STATE
  logic [31:0] shadow_img [20];
  bit          irq_en_img;
  bit          shadow_known;     // shadow_img matches the design
  int          axi_epoch;
  bit          axi_fast;
  int          force_delay_aw = -1;
  int          force_delay_w = -1;
  time         aw_edge;
  time         w_edge;
  time         ar_edge;
  bit          commit_outstanding;
  bit          commit_after_capture;  // next commit only after the last frame start

  // FRAMES AND BLOCKS
  function automatic int new_frame(cfg_t cfg, bit commit);
    int base;
    base = depth_pixel.size();
    frm_cfg.push_back(cfg);
    frm_commit.push_back(commit);
    frm_pixels.push_back(base);
    frm_blocks.push_back(0);
    frm_sent.push_back(0);
    frm_depth_start.push_back(-1);
    frm_depth_beats.push_back(0);
    frm_depth_offer.push_back(-1);
    frm_cfg_alt.push_back(cfg);
    frm_has_alt.push_back(1'b0);
    for (int n = 0; n < frame_width(cfg) * frame_height(cfg); n++)
      depth_pixel.push_back(16'd0);
    return frm_cfg.size() - 1;
  endfunction

  function automatic logic [15:0] pixel(int frame, longint u, longint v);
    int width;
    int index;
    width = frame_width(frm_cfg[frame]);
    index = frm_pixels[frame] + int'(v) * width + int'(u);
    return depth_pixel[index];
  endfunction

  // Surface as a plane in depth with a slope along rows, noise and holes.
  function automatic void fill_depth(int frame, int depth_mm, int slope_per_row, int noise_mm, int hole_pct);
    int width;
    int height;
    int value;
    width = frame_width(frm_cfg[frame]);
    height = frame_height(frm_cfg[frame]);
    for (int v = 0; v < height; v++) begin
      for (int u = 0; u < width; u++) begin
        value = depth_mm + (slope_per_row * (v - height / 2)) / 16 + rand_range(RNG_SCENE, -noise_mm, noise_mm);
        if (chance(RNG_SCENE, hole_pct) || value < 0)
          value = 0;
        if (value > 65535)
          value = 65535;
        depth_pixel[frm_pixels[frame] + v * width + u] = value[15:0];
      end
    end
  endfunction

  function automatic logic [127:0] depth_beat(int frame, int index);
    logic [127:0] beat;
    for (int k = 0; k < 8; k++)
      beat[16 * k +: 16] = depth_pixel[frm_pixels[frame] + index * 8 + k];
    return beat;
  endfunction

  // Queues the whole frame on the depth stream, with idle cycles before its
  // first beat and, if asked, before the beat that opens row pause_row.
  function automatic void queue_depth(int frame, int gap_first, int pause_row, int pause_cycles);
    int beats;
    int per_row;
    per_row = frame_width(frm_cfg[frame]) / 8;
    beats = per_row * frame_height(frm_cfg[frame]);
    for (int n = 0; n < beats; n++) begin
      dq_data.push_back(depth_beat(frame, n));
      dq_sof.push_back(n == 0);
      dq_frame.push_back(frame);
      if (n == 0)
        dq_gap.push_back(gap_first);
      else if (n == pause_row * per_row)
        dq_gap.push_back(pause_cycles);
      else
        dq_gap.push_back(0);
    end
  endfunction

  // Rows past FRAME_H - 1 at the end of a frame, for the loader to discard.
  function automatic void queue_depth_rows(int frame, int rows);
    for (int n = 0; n < rows * frame_width(frm_cfg[frame]) / 8; n++) begin
      dq_data.push_back(rand128(RNG_DEPTH));
      dq_sof.push_back(1'b0);
      dq_gap.push_back(0);
      dq_frame.push_back(frame);
    end
  endfunction

  // Beats without di_sof, for the loader to discard.
  function automatic void queue_depth_junk(int beats);
    for (int n = 0; n < beats; n++) begin
      dq_data.push_back(rand128(RNG_DEPTH));
      dq_sof.push_back(1'b0);
      dq_gap.push_back(0);
      dq_frame.push_back(-1);
    end
  endfunction

  function automatic bit header_rule2(cfg_t cfg, logic [56:0] header);
    int v_lo;
    int v_hi;
    v_lo = header_v_lo(header);
    v_hi = header_v_hi(header);
    return (v_hi - v_lo >= window_rows(cfg)) || (v_hi < v_lo) || (v_hi >= frame_height(cfg));
  endfunction

  // Expected voxels of a block under cfg and the depth of depth_frame,
  // when the block is not error-flagged.
  function automatic logic [511:0][31:0] integrate_depth(int id, cfg_t cfg, int depth_frame);
    logic [511:0][31:0] voxels;
    longint             v_lo;
    longint             v_hi;
    geom_t              geom;
    logic [56:0]        header;
    longint             u;
    longint             v;
    longint             zh;
    int                 base;
    int                 width;
    int                 height;
    int                 frame;
    logic [31:0]        voxel;
    frame = depth_frame;
    header = blk_header[id];
    geom = block_geom(cfg, header);
    width = frame_width(cfg);
    height = frame_height(cfg);
    base = id * 512;
    v_lo = longint'(header_v_lo(header));
    v_hi = longint'(header_v_hi(header));
    for (int n = 0; n < 512; n++) begin
      voxel = vox_in[base + n];
      if (project(geom, n % 8, (n / 8) % 8, n / 64, u, v, zh)) begin
        if (u >= 0 && u < longint'(width) && v >= v_lo && v <= v_hi && v < longint'(height))
          voxel = update_voxel(cfg, voxel, pixel(frame, u, v), zh);
      end
      voxels[n] = voxel;
    end
    return voxels;
  endfunction

  function automatic logic [511:0][31:0] integrate(int id, cfg_t cfg);
    return integrate_depth(id, cfg, blk_frame[id]);
  endfunction

  function automatic void compute_block(int id);
    logic [511:0][31:0] voxels;
    voxels = integrate(id, frm_cfg[blk_frame[id]]);
    for (int n = 0; n < 512; n++)
      vox_ok[id * 512 + n] = voxels[n];
    if (frm_has_alt[blk_frame[id]]) begin
      voxels = integrate(id, frm_cfg_alt[blk_frame[id]]);
      for (int n = 0; n < 512; n++)
        vox_alt[id * 512 + n] = voxels[n];
    end
  endfunction

  // Expected voxels are computed at the capture of the header, once the
  // depth frame and the header are final.
  function automatic int add_block(int frame, logic [56:0] header, int lane, int init, int pause);
    int                 id;
    cfg_t               cfg;
    logic [15:0]        w_max;
    logic [511:0][31:0] voxels;
    cfg = frm_cfg[frame];
    w_max = cfg[CFG_WEIGHT][31:16];
    id = blk_header.size();
    blk_header.push_back(header);
    blk_lane.push_back(lane);
    blk_frame.push_back(frame);
    blk_err.push_back(ERR_EITHER);
    blk_seen_err.push_back(-1);
    blk_flag_out.push_back(-1);
    blk_pause.push_back(pause);
    blk_in_done.push_back(-1);
    blk_out_first.push_back(-1);
    blk_out_done.push_back(-1);
    blk_out_depth.push_back(-1);
    blk_sum_ref.push_back(32'd0);
    blk_has_sum.push_back(1'b0);
    blk_bad.push_back(0);
    blk_sum_out.push_back(32'd0);
    blk_sum_own.push_back(32'd0);
    blk_bad_alt.push_back(0);
    blk_set.push_back(-1);
    blk_diff.push_back("");
    voxels = block_voxels(header, init, w_max, {rand32(RNG_VOXEL), rand32(RNG_VOXEL)});
    for (int n = 0; n < 512; n++) begin
      vox_in.push_back(voxels[n]);
      vox_ok.push_back(32'd0);
      vox_alt.push_back(32'd0);
    end
    frm_blocks[frame] = frm_blocks[frame] + 1;
    lane_q[lane].push_back(id);
    hdr_q.push_back(id);
    return id;
  endfunction

  function automatic void set_rows(int id, int v_lo, int v_hi);
    blk_header[id][45:36] = v_lo[9:0];
    blk_header[id][55:46] = v_hi[9:0];
  endfunction


  // CONFIGURATION BUILDER


  function automatic real rand_real(int stream, real low, real high);
    return low + (high - low) * real'(rand_range(stream, 0, 100000)) / 100000.0;
  endfunction

  // Blocks of a grid around the optical axis that project into the frame, in
  // projection order. Heights of a window or more come out error-flagged.
  function automatic int grid_blocks(int frame, int bx_lo, int bx_hi, int by_lo, int by_hi, int bz_lo, int bz_hi,
                                     int max_count, int lane_mode, int init);
    cfg_t cfg;
    int   v_lo;
    int   v_hi;
    int   found_lo [$];
    int   found_hi [$];
    int   found_x [$];
    int   found_y [$];
    int   found_z [$];
    int   order [$];
    int   pick;
    int   lane;
    int   id;
    int   added;
    cfg = frm_cfg[frame];
    for (int bz = bz_lo; bz <= bz_hi; bz++) begin
      for (int by = by_lo; by <= by_hi; by++) begin
        for (int bx = bx_lo; bx <= bx_hi; bx++) begin
          if (block_rows(cfg, bx, by, bz, v_lo, v_hi) > 0) begin
            found_lo.push_back(v_lo);
            found_hi.push_back(v_hi);
            found_x.push_back(bx);
            found_y.push_back(by);
            found_z.push_back(bz);
          end
        end
      end
    end
    for (int n = 0; n < found_lo.size(); n++)
      order.push_back(n);
    while (order.size() > max_count)
      order.delete(rand_range(RNG_SCENE, 0, order.size() - 1));
    // insertion sort on v_lo keeps the projection order
    for (int a = 1; a < order.size(); a++) begin
      pick = order[a];
      for (int b = a; b > 0 && found_lo[order[b - 1]] > found_lo[pick]; b--) begin
        order[b] = order[b - 1];
        order[b - 1] = pick;
      end
    end
    added = 0;
    foreach (order[n]) begin
      pick = order[n];
      lane = (lane_mode < 0) ? rand_range(RNG_SCENE, 0, 3) : (lane_mode + n) % 4;
      id = add_block(frame, make_header(found_x[pick], found_y[pick], found_z[pick], found_lo[pick], found_hi[pick],
                                        n == 0), lane, init, 0);
      added = added + 1;
    end
    return added;
  endfunction

  // ERROR PREDICTION
  // Enumerates the reservation states the design can be in at the capture of a
  // header: per lane, which of its last three blocks still hold a reservation,
  // and whether an earlier block of unknown outcome was flagged.
  function automatic int predict_err(int id);
    cfg_t        cfg;
    logic [56:0] header;
    int          v_lo;
    int          window;
    int          win [$];
    int          win_lane_count [4];
    int          win_lane_pos [$];
    int          amb [$];
    int          lane_states;
    int          combos;
    int          outcome;
    int          suffix [4];
    int          rest;
    bit          flagged_in [$];
    bit          any_reserved;
    int          release_row;
    bit          rule;
    bit          found;
    bit          lane_found;
    int          last_low;
    int          last_high;
    int          pos;
    int          amb_index;
    cfg = frm_cfg[blk_frame[id]];
    header = blk_header[id];
    if (header_rule2(cfg, header))
      return ERR_YES;
    v_lo = header_v_lo(header);
    window = window_rows(cfg);
    for (int l = 0; l < 4; l++)
      win_lane_count[l] = 0;
    for (int n = cap_q.size() - 1; n >= 0 && win.size() < 12; n--) begin
      if (win_lane_count[blk_lane[cap_q[n]]] < 3) begin
        win.push_front(n);
        win_lane_pos.push_front(win_lane_count[blk_lane[cap_q[n]]]);
        win_lane_count[blk_lane[cap_q[n]]] = win_lane_count[blk_lane[cap_q[n]]] + 1;
      end
    end
    foreach (win[n])
      if (blk_err[cap_q[win[n]]] == ERR_EITHER)
        amb.push_back(n);
    if (amb.size() > 6)
      return ERR_EITHER;
    lane_states = 1;
    for (int l = 0; l < 4; l++)
      lane_states = lane_states * (win_lane_count[l] + 1);
    combos = lane_states << amb.size();
    outcome = 0;
    for (int c = 0; c < combos; c++) begin
      rest = c >> amb.size();
      for (int l = 0; l < 4; l++) begin
        suffix[l] = rest % (win_lane_count[l] + 1);
        rest = rest / (win_lane_count[l] + 1);
      end
      flagged_in.delete();
      amb_index = 0;
      foreach (win[n]) begin
        if (blk_err[cap_q[win[n]]] == ERR_EITHER) begin
          flagged_in.push_back(c[amb_index]);
          amb_index = amb_index + 1;
        end else begin
          flagged_in.push_back(blk_err[cap_q[win[n]]] == ERR_YES);
        end
      end
      any_reserved = 1'b0;
      release_row = 1 << 20;
      rule = 1'b0;
      foreach (win[n]) begin
        // win_lane_pos counts from the newest block of its lane
        if (win_lane_pos[n] < suffix[blk_lane[cap_q[win[n]]]] && !flagged_in[n]) begin
          any_reserved = 1'b1;
          if (header_v_lo(blk_header[cap_q[win[n]]]) < release_row)
            release_row = header_v_lo(blk_header[cap_q[win[n]]]);
          if (v_lo + window <= header_v_hi(blk_header[cap_q[win[n]]]))
            rule = 1'b1;
        end
      end
      if (!any_reserved) begin
        // With nothing reserved release_row keeps its last value, the v_lo of
        // the last reservation to end, which is the newest unflagged block of
        // some lane because a lane ends its blocks in order.
        last_low = 1 << 20;
        last_high = 0;
        found = 1'b0;
        for (int l = 0; l < 4; l++) begin
          lane_found = 1'b0;
          for (int n = cap_q.size() - 1; n >= 0 && !lane_found; n--) begin
            if (blk_lane[cap_q[n]] == l) begin
              pos = -1;
              foreach (win[w])
                if (win[w] == n)
                  pos = w;
              if (pos >= 0 ? !flagged_in[pos] : blk_err[cap_q[n]] == ERR_NO) begin
                lane_found = 1'b1;
                found = 1'b1;
                if (header_v_lo(blk_header[cap_q[n]]) < last_low)
                  last_low = header_v_lo(blk_header[cap_q[n]]);
                if (header_v_lo(blk_header[cap_q[n]]) > last_high)
                  last_high = header_v_lo(blk_header[cap_q[n]]);
              end else if (pos < 0 && blk_err[cap_q[n]] == ERR_EITHER) begin
                lane_found = 1'b1;
                outcome = 3;
              end
            end
          end
        end
        if (found && v_lo < last_low)
          rule = 1'b1;
        else if (found && v_lo < last_high)
          outcome = 3;
      end else if (v_lo < release_row) begin
        rule = 1'b1;
      end
      outcome = outcome | (rule ? 2 : 1);
    end
    if (outcome == 1)
      return ERR_NO;
    if (outcome == 2)
      return ERR_YES;
    return ERR_EITHER;
  endfunction

  // Source ordering rules, checked on the bench's own stream.
  function automatic void check_source_header(int id);
    int frame;
    frame = blk_frame[id];
    if (blk_header[id][56]) begin
      for (int f = frame_floor; f < frame; f++)
        if (frm_sent[f] != frm_blocks[f])
          fail(S_FRAME_RULE, $sformatf("source: frame-start header of block %0d passed %0d headers of frame %0d",
                                       id, frm_blocks[f] - frm_sent[f], f));
      if (frm_sent[frame] != 0)
        fail(S_FRAME_RULE, $sformatf("source: frame-start header of block %0d after other headers of its frame", id));
    end else if (!first_after_reset) begin
      if (frm_sent[frame] == 0)
        fail(S_FRAME_RULE, $sformatf("source: block %0d of frame %0d ahead of its frame-start header", id, frame));
    end
    frm_sent[frame] = frm_sent[frame] + 1;
  endfunction

  function automatic void capture_header(int id);
    if (blk_header[id][56] || first_after_reset)
      cap_q.delete();
    check_source_header(id);
    first_after_reset = 1'b0;
    compute_block(id);
    blk_err[id] = predict_err(id);
    cap_q.push_back(id);
    exp_q[blk_lane[id]].push_back(id);
  endfunction

  // STREAM FLUSH AT A CLOCK RESET
  function automatic void flush_streams();
    for (int l = 0; l < 4; l++) begin
      lane_q[l].delete();
      exp_q[l].delete();
      lane_beat[l] = 0;
      out_beat[l] = 0;
    end
    hdr_q.delete();
    cap_q.delete();
    dq_data.delete();
    dq_sof.delete();
    dq_gap.delete();
    dq_frame.delete();
    held_frame = -1;
    frames_released = frm_cfg.size();
    frame_floor = frm_cfg.size();
    scene_epoch = scene_epoch + 1;
    first_after_reset = 1'b1;
    blocks_out_model = 0;
    err_blocks_model = 0;
    error_seen = 1'b0;
    src_pause = 0;
  endfunction

  function automatic int blocks_pending();
    int count;
    count = 0;
    for (int l = 0; l < 4; l++)
      count = count + lane_q[l].size() + exp_q[l].size();
    return count;
  endfunction

  // BLOCK SOURCE
  function automatic bit lane_eligible(int lane);
    int id;
    if (lane_q[lane].size() == 0)
      return 1'b0;
    id = lane_q[lane][0];
    if (lane_beat[lane] != 0)
      return 1'b1;
    if (blk_frame[id] >= frames_released)
      return 1'b0;
    if (src_rule_frame && blk_header[id][56])
      return 1'b1;
    return hdr_q.size() > 0 && hdr_q[0] == id;
  endfunction

  // bi_ready is a permission for the next cycle, so the beat driven here for
  // the coming edge depends only on bi_ready as sampled on the last edge.
  always @(negedge clk) begin
    int     candidates [$];
    int     lane;
    int     id;
    int     beat;
    bit     present;
    logic [255:0] data;
    logic [56:0]  junk;
    candidates.delete();
    present = 1'b0;
    lane = 0;
    if (rst_n === 1'b1) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_eligible(l) && (src_rule_permit ? bi_ready[l] === 1'b1 : bi_permit[l]))
          candidates.push_back(l);
        if (lane_eligible(l) && !bi_permit[l])
          src_stall[l] = src_stall[l] + 1;
      end
      // a pause starts when its block's header is the next one due
      if (src_pause == 0 && hdr_q.size() > 0 && blk_pause[hdr_q[0]] > 0 && blk_frame[hdr_q[0]] < frames_released) begin
        src_pause = blk_pause[hdr_q[0]];
        blk_pause[hdr_q[0]] = 0;
      end
      if (src_pause > 0) begin
        src_pause = src_pause - 1;
      end else if (candidates.size() > 0 && !chance(RNG_SOURCE, src_gap_pct)) begin
        present = 1'b1;
        if (src_round_robin) begin
          lane = candidates[0];
          foreach (candidates[n])
            if (candidates[n] > src_last_lane) begin
              lane = candidates[n];
              break;
            end
        end else begin
          lane = candidates[rand_range(RNG_SOURCE, 0, candidates.size() - 1)];
        end
      end
    end
    if (tp_armed && tp_first >= 0 && !present && rst_n === 1'b1) begin
      if (lane_eligible(0) || lane_eligible(1) || lane_eligible(2) || lane_eligible(3))
        src_idle_ready = src_idle_ready + 1;
      else if (lane_q[0].size() + lane_q[1].size() + lane_q[2].size() + lane_q[3].size() > 0)
        src_idle_order = src_idle_order + 1;
    end
    if (present) begin
      id = lane_q[lane][0];
      beat = lane_beat[lane];
      for (int x = 0; x < 8; x++)
        data[32 * x +: 32] = vox_in[id * 512 + beat * 8 + x];
      bi_valid <= 1'b1;
      bi_lane <= 2'(lane);
      bi_last <= (beat == 63);
      bi_data <= data;
      bi_user <= (beat == 0) ? blk_header[id] : rand57(RNG_SOURCE);
      src_last_lane = lane;
    end else begin
      junk = rand57(RNG_SOURCE);
      bi_valid <= 1'b0;
      bi_lane <= junk[1:0];
      bi_last <= junk[2];
      bi_user <= junk;
    end
  end

  // MONITORS, DEPTH SOURCE AND OUTPUT SINK
  logic         bo_hold;
  logic [295:0] bo_hold_value;

  always @(posedge clk) begin
    int          lane;
    int          id;
    int          beat;
    int          err;
    logic [31:0] got;
    logic [31:0] want;
    logic [31:0] want_alt;
    logic [31:0] sum;
    bit          bad;
    bit          bad_alt;
    bit          alt;
    string       what;
    bit          waiting;
    bit          quiet;
    logic [127:0] junk;
    cycle = cycle + 1;

    // reset tracking
    if (rst_n === 1'b0) begin
      clk_low_cycles = clk_low_cycles + 1;
      clk_high_cycles = 0;
      if (clk_low_cycles >= CLK_GRACE)
        clk_judge = 1'b1;
    end else begin
      clk_high_cycles = clk_high_cycles + 1;
      clk_low_cycles = 0;
    end
    quiet = clk_judge && ((rst_n === 1'b0 && clk_low_cycles >= CLK_GRACE) || (rst_n === 1'b1 && clk_high_cycles <= 8));
    if (quiet && (bi_ready !== 4'd0 || di_ready !== 1'b0 || bo_valid !== 1'b0))
      fail(S_RST_QUIET, $sformatf("bi_ready %b di_ready %b bo_valid %b, %0d cycles after rst_n rose",
                                  bi_ready, di_ready, bo_valid, clk_high_cycles));
    if (clk_judge && (rst_n === 1'b1 || clk_low_cycles >= CLK_GRACE))
      if ($isunknown({bi_ready, di_ready, bo_valid}))
        fail(S_RST_QUIET, $sformatf("unknown value on bi_ready %b di_ready %b bo_valid %b", bi_ready, di_ready,
                                    bo_valid));

    // block input transfer
    // The source never holds a beat: each one presented transfers, so a beat
    // the design could not take shows as a lost or shifted block below.
    if (rst_n === 1'b1 && bi_valid === 1'b1) begin
      lane = int'(bi_lane);
      if (!bi_permit[lane])
        fail(S_BI_PERMIT, $sformatf("source: lane %0d beat without bi_ready in the cycle before", lane));
      if (lane_q[lane].size() == 0) begin
        fail(S_BENCH, $sformatf("source: lane %0d beat with no block queued", lane));
      end else begin
        id = lane_q[lane][0];
        beat = lane_beat[lane];
        if (beat == 0) begin
          if (hdr_q.size() > 0 && hdr_q[0] == id)
            void'(hdr_q.pop_front());
          else
            foreach (hdr_q[n])
              if (hdr_q[n] == id) begin
                hdr_q.delete(n);
                break;
              end
          capture_header(id);
        end
        src_beats = src_beats + 1;
        if (first_beat < 0)
          first_beat = cycle;
        last_progress = cycle;
        if (tp_armed && tp_first < 0)
          tp_first = cycle;
        if (beat == 63) begin
          blk_in_done[id] = cycle;
          void'(lane_q[lane].pop_front());
          lane_beat[lane] = 0;
        end else begin
          lane_beat[lane] = beat + 1;
        end
      end
    end
    for (int l = 0; l < 4; l++)
      bi_permit[l] = (rst_n === 1'b1) && (bi_ready[l] === 1'b1);
    for (int l = 0; l < 4; l++)
      if (bi_permit[l] && first_ready[l] < 0)
        first_ready[l] = cycle;

    // output protocol
    if (clk_judge && rst_n === 1'b1 && clk_high_cycles > 1) begin
      if (bo_hold && (bo_valid !== 1'b1 || {bo_lane, bo_last, bo_user, bo_data} !== bo_hold_value))
        fail(S_HANDSHAKE, "bo_valid or its data changed before the transfer");
      if ($isunknown(bo_valid) || bo_valid === 1'b1 && $isunknown({bo_lane, bo_last, bo_user}))
        fail(S_HANDSHAKE, "unknown value on the output stream");
    end
    bo_hold = (rst_n === 1'b1) && (bo_valid === 1'b1) && (bo_ready !== 1'b1);
    bo_hold_value = {bo_lane, bo_last, bo_user, bo_data};

    // output scoreboard
    if (clk_judge && rst_n === 1'b1 && clk_high_cycles > 1 && bo_valid === 1'b1 && bo_ready === 1'b1) begin
      lane = int'(bo_lane);
      out_beats = out_beats + 1;
      out_beats_lane[lane] = out_beats_lane[lane] + 1;
      last_progress = cycle;
      if (tp_armed)
        tp_last = cycle;
      if (exp_q[lane].size() == 0) begin
        fail(S_OUT_BLOCK, $sformatf("output beat on lane %0d with no block outstanding (bo_user %h)", lane, bo_user));
      end else begin
        id = exp_q[lane][0];
        beat = out_beat[lane];
        if (beat == 0) begin
          blk_out_first[id] = cycle;
          blk_flag_out[id] = int'(bo_user[36]);
          if (blk_err[id] == ERR_EITHER)
            blk_seen_err[id] = int'(bo_user[36]);
          else
            blk_seen_err[id] = blk_err[id];
          if (blk_seen_err[id] != int'(bo_user[36]))
            fail(S_OUT_ERR, $sformatf("block %0d lane %0d: err %0d, expected %0d (v %0d..%0d)", id, lane,
                                      bo_user[36], blk_err[id], header_v_lo(blk_header[id]),
                                      header_v_hi(blk_header[id])));
        end
        err = blk_seen_err[id];
        if (bo_user !== {err[0], blk_header[id][35:0]})
          fail_detail(S_OUT_USER, $sformatf("block %0d lane %0d beat %0d: bo_user %h, expected %h", id, lane, beat,
                                            bo_user, {err[0], blk_header[id][35:0]}));
        if (bo_last !== (beat == 63))
          fail_detail(S_OUT_BLOCK, $sformatf("block %0d lane %0d beat %0d: bo_last %b", id, lane, beat, bo_last));
        bad = 1'b0;
        bad_alt = 1'b0;
        alt = frm_has_alt[blk_frame[id]];
        sum = blk_sum_out[id];
        for (int x = 0; x < 8; x++) begin
          got = bo_data[32 * x +: 32];
          want = err[0] ? vox_in[id * 512 + beat * 8 + x] : vox_ok[id * 512 + beat * 8 + x];
          want_alt = err[0] ? vox_in[id * 512 + beat * 8 + x] : vox_alt[id * 512 + beat * 8 + x];
          sum = sum + got * 32'(beat * 8 + x + 1);
          blk_sum_own[id] = blk_sum_own[id] + want * 32'(beat * 8 + x + 1);
          if (got !== want && !bad) begin
            bad = 1'b1;
            blk_bad[id] = blk_bad[id] + 1;
            what = $sformatf("block %0d (%0d,%0d,%0d) lane %0d voxel x%0d y%0d z%0d: got %h, expected %h, was %h",
                             id, $signed(blk_header[id][11:0]), $signed(blk_header[id][23:12]),
                             $signed(blk_header[id][35:24]), lane, x, beat % 8, beat / 8, got, want,
                             vox_in[id * 512 + beat * 8 + x]);
            if (!alt)
              fail_detail(err[0] ? S_ERR_VOXEL : S_ARITH, what);
            else if (blk_diff[id] == "")
              blk_diff[id] = what;
          end
          if (alt && got !== want_alt && !bad_alt) begin
            bad_alt = 1'b1;
            blk_bad_alt[id] = blk_bad_alt[id] + 1;
          end
        end
        blk_sum_out[id] = sum;
        if (beat == 63) begin
          blk_out_done[id] = cycle;
          blk_out_depth[id] = frm_depth_beats[blk_frame[id]];
          // a block of a frame with a second set matches one set or the other, as a whole
          if (blk_bad[id] == 0) begin
            blk_set[id] = 0;
          end else if (alt && blk_bad_alt[id] == 0) begin
            blk_set[id] = 1;
            blk_bad[id] = 0;
          end else if (alt) begin
            fail_detail(S_ONE_SET, $sformatf("%0d beats off the frame's set, %0d off the second set; first: %s",
                                             blk_bad[id], blk_bad_alt[id], blk_diff[id]));
          end
          if (blk_bad[id] != 0) begin
            bad_blocks = bad_blocks + 1;
            if (bad_blocks <= 40)
              note($sformatf("block %0d lane %0d err %0d: %0d of 64 beats differ", id, lane, err, blk_bad[id]));
          end
          void'(exp_q[lane].pop_front());
          out_beat[lane] = 0;
          blocks_out_model = blocks_out_model + 1;
          if (err != 0) begin
            err_blocks_model = err_blocks_model + 1;
            error_seen = 1'b1;
          end
          if (blk_has_sum[id]) begin
            if (blk_sum_out[id] != blk_sum_ref[id])
              fail_detail(S_ARITH, $sformatf("block %0d: checksum %h of the design, expected.hex has %h", id,
                                             blk_sum_out[id], blk_sum_ref[id]));
            if (blk_sum_own[id] != blk_sum_ref[id])
              fail_detail(S_BENCH, $sformatf("block %0d: checksum %h of the bench arithmetic, expected.hex has %h",
                                             id, blk_sum_own[id], blk_sum_ref[id]));
          end
        end else begin
          out_beat[lane] = beat + 1;
        end
      end
    end
    if (tp_armed && tp_first >= 0)
      for (int l = 0; l < 4; l++)
        if (!(bo_valid === 1'b1 && bo_ready === 1'b1 && int'(bo_lane) == l))
          out_idle[l] = out_idle[l] + 1;

    // depth source
    if (rst_n !== 1'b1) begin
      di_valid <= 1'b0;
    end else begin
      waiting = (di_valid === 1'b1 && di_ready !== 1'b1);
      if (di_valid === 1'b1 && di_ready === 1'b1) begin
        if (dq_data.size() > 0) begin
          if (dq_sof[0]) begin
            frm_depth_start[dq_frame[0]] = cycle;
            held_frame = dq_frame[0];
            held_beats = 0;
          end
          if (held_frame >= 0 && frm_sent[held_frame] == 0) begin
            held_beats = held_beats + 1;
            if (held_beats == held_limit + 1)
              fail(S_DEPTH_HOLD, $sformatf("%0d beats from di_sof of frame %0d taken before its first header",
                                           held_beats, held_frame));
          end
          if (dq_frame[0] >= 0)
            frm_depth_beats[dq_frame[0]] = frm_depth_beats[dq_frame[0]] + 1;
          void'(dq_data.pop_front());
          void'(dq_sof.pop_front());
          void'(dq_gap.pop_front());
          void'(dq_frame.pop_front());
        end
        di_beats = di_beats + 1;
        last_progress = cycle;
        if (tp_armed && tp_first < 0)
          tp_first = cycle;
      end
      if (!waiting) begin
        if (dq_data.size() > 0 && dq_gap[0] == 0 && !chance(RNG_DEPTH, di_gap_pct)) begin
          if (dq_sof[0] && dq_frame[0] >= 0 && frm_depth_offer[dq_frame[0]] < 0)
            frm_depth_offer[dq_frame[0]] = cycle + 1;
          di_valid <= 1'b1;
          di_data <= dq_data[0];
          di_sof <= dq_sof[0];
        end else begin
          if (dq_data.size() > 0 && dq_gap[0] > 0)
            dq_gap[0] = dq_gap[0] - 1;
          junk = rand128(RNG_DEPTH);
          di_valid <= 1'b0;
          di_sof <= junk[0];
          di_data <= junk;
        end
      end
    end

    // output back-pressure
    bo_ready <= chance(RNG_SINK, bo_ready_pct);

    // hang detection
    if (blocks_pending() == 0 || hold_watch || src_pause > 0 || dq_data.size() > 0 && dq_gap[0] > 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT && !hung) begin
      hung = 1'b1;
      fail(S_PROGRESS, $sformatf("no transfer on any stream for %0d cycles with %0d blocks outstanding", STALL_LIMIT,
                                 blocks_pending()));
      stall_report();
      finish_run();
    end
    if (cycle > max_cycles && !finished) begin
      fail(S_BENCH, $sformatf("run longer than %0d cycles", max_cycles));
      stall_report();
      finish_run();
    end
  end

  // AXI MONITOR
  logic        b_hold;
  logic [1:0]  b_hold_value;
  logic        r_hold;
  logic [33:0] r_hold_value;

  always @(posedge aclk) begin
    bit quiet;
    acycle = acycle + 1;
    if (aresetn === 1'b0) begin
      aclk_low_cycles = aclk_low_cycles + 1;
      aclk_high_cycles = 0;
      if (aclk_low_cycles >= ACLK_GRACE)
        aclk_judge = 1'b1;
    end else begin
      aclk_high_cycles = aclk_high_cycles + 1;
      aclk_low_cycles = 0;
    end
    quiet = aclk_judge && ((aresetn === 1'b0 && aclk_low_cycles >= ACLK_GRACE) ||
                           (aresetn === 1'b1 && aclk_high_cycles <= 4));
    if (quiet && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'd0)
      fail(S_ARST_QUIET, $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    if (aclk_judge && aclk_low_cycles == 0 && aclk_high_cycles > 1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail(S_ARST_QUIET, "unknown value on an AXI handshake or irq");
      if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_value))
        fail(S_HANDSHAKE, "bvalid or bresp changed before the response was taken");
      if (r_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold_value))
        fail(S_HANDSHAKE, "rvalid or read data changed before the read was taken");
    end
    b_hold = (aresetn === 1'b1) && (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1);
    b_hold_value = s_axi_bresp;
    r_hold = (aresetn === 1'b1) && (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1);
    r_hold_value = {s_axi_rresp, s_axi_rdata};
  end

  // AXI MASTER
  function automatic int axi_delay();
    if (axi_fast)
      return 0;
    return chance(RNG_AXI, 50) ? 0 : rand_range(RNG_AXI, 1, 4);
  endfunction

  // RESET WINDOW OF THE SLAVE
  bit          rst_low = 1'b1;
  time         rst_fall_at = 0;
  time         rst_rise_at = 0;
  int          rst_falls = 0;

  always @(negedge rst_n) begin
    rst_low = 1'b1;
    rst_fall_at = $time;
    rst_falls = rst_falls + 1;
  end

  always @(posedge rst_n) begin
    rst_low = 1'b0;
    rst_rise_at = $time;
  end

  localparam int PHASE_NORMAL = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_EITHER = 2;

  // Where an access accepted now stands for the clk-reset rule of the slave.
  function automatic int reset_phase();
    time period;
    period = 2 * half_ps;
    if (rst_low)
      return ($time >= rst_fall_at + 8 * period) ? PHASE_RESET : PHASE_EITHER;
    return ($time >= rst_rise_at + 16 * period) ? PHASE_NORMAL : PHASE_EITHER;
  endfunction

  function automatic bit clk_side_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    if (write)
      return addr[11:2] == REG_ERROR[11:2] || (addr[11:2] == REG_CTRL[11:2] && strb[0] && data[0]);
    return addr[11:2] == REG_STATUS[11:2] || addr[11:2] == REG_ERROR[11:2] || addr[11:2] == REG_BLOCKS_OUT[11:2] ||
           addr[11:2] == REG_ERROR_BLOCKS[11:2];
  endfunction

  function automatic void check_reset_rule(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                           int phase, int resp);
    string what;
    if (resp == RESP_ABORTED || !clk_side_access(write, addr, data, strb))
      return;
    what = write ? $sformatf("write %h to %h", data, addr) : $sformatf("read of %h", addr);
    if (phase == PHASE_RESET && resp != SLVERR)
      fail(S_RESET_WIN, $sformatf("%s accepted 8 or more cycles into a clk reset: response %0d", what, resp));
    if (phase == PHASE_NORMAL && resp != OKAY)
      fail(S_RESET_WIN, $sformatf("%s accepted 16 or more cycles after a clk reset: response %0d", what, resp));
  endfunction

  // Requests queue up for two engines, one for writes and one for reads, so
  // the slave sees one of each at a time. Inputs change on the falling aclk
  // edge, away from the slave's sampling edge.
  logic [11:0] wq_addr [$];
  logic [31:0] wq_data [$];
  logic [3:0]  wq_strb [$];
  int          wr_issued;
  int          wr_done;
  int          wr_resp [int];
  logic [11:0] rq_addr [$];
  int          rd_issued;
  int          rd_done;
  int          rd_resp [int];
  logic [31:0] rd_data [int];

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
    int ticket;
    ticket = wr_issued;
    wr_issued = wr_issued + 1;
    wq_addr.push_back(addr);
    wq_data.push_back(data);
    wq_strb.push_back(strb);
    wait (wr_done > ticket);
    resp = wr_resp[ticket];
    wr_resp.delete(ticket);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int ticket;
    ticket = rd_issued;
    rd_issued = rd_issued + 1;
    rq_addr.push_back(addr);
    wait (rd_done > ticket);
    resp = rd_resp[ticket];
    data = rd_data[ticket];
    rd_resp.delete(ticket);
    rd_data.delete(ticket);
  endtask

  initial begin
    int epoch;
    int delay_aw;
    int delay_w;
    int delay_b;
    int phase_aw;
    int phase_w;
    int falls;
    int phase;
    forever begin
      while (wq_addr.size() == 0)
        @(negedge aclk);
      while (aresetn !== 1'b1)
        @(posedge aclk);
      epoch = axi_epoch;
      delay_aw = (force_delay_aw >= 0) ? force_delay_aw : axi_delay();
      delay_w = (force_delay_w >= 0) ? force_delay_w : axi_delay();
      delay_b = axi_delay();
      falls = rst_falls;
      fork
        begin
          repeat (delay_aw) @(negedge aclk);
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = wq_addr[0];
          s_axi_awprot = 3'(rand_range(RNG_AXI, 0, 7));
          do
            @(posedge aclk);
          while (s_axi_awready !== 1'b1 && epoch == axi_epoch);
          aw_edge = $time;
          phase_aw = reset_phase();
          @(negedge aclk);
          s_axi_awvalid = 1'b0;
        end
        begin
          repeat (delay_w) @(negedge aclk);
          s_axi_wvalid = 1'b1;
          s_axi_wdata = wq_data[0];
          s_axi_wstrb = wq_strb[0];
          do
            @(posedge aclk);
          while (s_axi_wready !== 1'b1 && epoch == axi_epoch);
          w_edge = $time;
          phase_w = reset_phase();
          @(negedge aclk);
          s_axi_wvalid = 1'b0;
        end
        begin
          repeat (delay_b) @(negedge aclk);
          s_axi_bready = 1'b1;
        end
      join
      do
        @(posedge aclk);
      while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) && epoch == axi_epoch);
      wr_resp[wr_done] = (epoch == axi_epoch) ? int'(s_axi_bresp) : RESP_ABORTED;
      phase = (phase_aw == phase_w && falls == rst_falls) ? phase_aw : PHASE_EITHER;
      check_reset_rule(1'b1, wq_addr[0], wq_data[0], wq_strb[0], phase, wr_resp[wr_done]);
      @(negedge aclk);
      s_axi_bready = 1'b0;
      void'(wq_addr.pop_front());
      void'(wq_data.pop_front());
      void'(wq_strb.pop_front());
      wr_done = wr_done + 1;
    end
  end

  initial begin
    int epoch;
    int delay_ar;
    int delay_r;
    int phase;
    int falls;
    forever begin
      while (rq_addr.size() == 0)
        @(negedge aclk);
      while (aresetn !== 1'b1)
        @(posedge aclk);
      epoch = axi_epoch;
      delay_ar = axi_delay();
      delay_r = axi_delay();
      falls = rst_falls;
      fork
        begin
          repeat (delay_ar) @(negedge aclk);
          s_axi_arvalid = 1'b1;
          s_axi_araddr = rq_addr[0];
          s_axi_arprot = 3'(rand_range(RNG_AXI, 0, 7));
          do
            @(posedge aclk);
          while (s_axi_arready !== 1'b1 && epoch == axi_epoch);
          ar_edge = $time;
          phase = reset_phase();
          @(negedge aclk);
          s_axi_arvalid = 1'b0;
        end
        begin
          repeat (delay_r) @(negedge aclk);
          s_axi_rready = 1'b1;
        end
      join
      do
        @(posedge aclk);
      while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) && epoch == axi_epoch);
      rd_data[rd_done] = s_axi_rdata;
      rd_resp[rd_done] = (epoch == axi_epoch) ? int'(s_axi_rresp) : RESP_ABORTED;
      check_reset_rule(1'b0, rq_addr[0], 32'd0, 4'd0, (falls == rst_falls) ? phase : PHASE_EITHER, rd_resp[rd_done]);
      @(negedge aclk);
      s_axi_rready = 1'b0;
      void'(rq_addr.pop_front());
      rd_done = rd_done + 1;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != OKAY)
      fail(S_REG_OKAY, $sformatf("write %h to %h: response %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != OKAY)
      fail(S_REG_OKAY, $sformatf("read of %h: response %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string rule,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail(rule, $sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // SOFTWARE
  task automatic wait_commit_applied(input int limit);
    logic [31:0] data;
    int          resp;
    int          tries;
    tries = 0;
    if (!commit_outstanding)
      return;
    forever begin
      axi_read(REG_CTRL, data, resp);
      if (resp == OKAY && data[0] == 1'b0)
        break;
      tries = tries + 1;
      if (tries > limit) begin
        fail(S_COMMIT_FS, "CTRL.COMMIT still set long after its frame start");
        break;
      end
      repeat (8) @(posedge aclk);
    end
    commit_outstanding = 1'b0;
  endtask

  task automatic write_shadow(input cfg_t cfg);
    for (int n = 0; n < 20; n++) begin
      if (!shadow_known || shadow_img[n] !== cfg[n]) begin
        reg_write(REG_SHADOW + 12'(4 * n), cfg[n]);
        shadow_img[n] = cfg[n];
      end
    end
    shadow_known = 1'b1;
  endtask

  task automatic commit();
    reg_write(REG_CTRL, {30'd0, irq_en_img, 1'b1});
    commit_outstanding = 1'b1;
  endtask

  // A commit that became pending before the previous frame's snapshot would
  // go in at that frame start, so the next commit waits until the frame-start
  // header of the previous frame has transferred and is no longer held.
  task automatic wait_frame_captured(input int frame, input int epoch);
    logic [31:0] data;
    int          resp;
    wait (frm_sent[frame] > 0 || epoch != scene_epoch);
    wait_clk(16);
    for (int n = 0; n < 4000 && epoch == scene_epoch; n++) begin
      axi_read(REG_STATUS, data, resp);
      if (resp == OKAY && data[2] == 1'b0)
        return;
      repeat (8) @(posedge aclk);
    end
    if (epoch == scene_epoch)
      fail(S_STATUS, $sformatf("frame-start block of frame %0d still held long after its header", frame));
  endtask

  // Commits each queued frame once the previous commit is applied, then lets
  // the source start the frame.
  task automatic release_frames();
    int epoch;
    int frame;
    epoch = scene_epoch;
    while (frames_released < frm_cfg.size() && epoch == scene_epoch) begin
      frame = frames_released;
      if (frm_commit[frame]) begin
        wait_commit_applied(4000);
        if (commit_after_capture && frame > frame_floor)
          wait_frame_captured(frame - 1, epoch);
        if (epoch != scene_epoch)
          break;
        write_shadow(frm_cfg[frame]);
        commit();
      end
      if (epoch == scene_epoch && frames_released == frame)
        frames_released = frame + 1;
    end
  endtask

  function automatic void stall_report();
    for (int l = 0; l < 4; l++)
      note($sformatf("lane %0d: %0d blocks to send (beat %0d), %0d to receive (beat %0d), bi_ready %b", l,
                     lane_q[l].size(), lane_beat[l], exp_q[l].size(), out_beat[l], bi_ready[l]));
    note($sformatf("depth beats waiting %0d, di_ready %b; frames released %0d of %0d", dq_data.size(), di_ready,
                   frames_released, frm_cfg.size()));
  endfunction

  task automatic wait_drain(input int limit, input string what);
    int start;
    start = cycle;
    while (blocks_pending() != 0 && cycle - start < limit && !hung)
      @(negedge clk);
    if (blocks_pending() != 0) begin
      fail(S_OUT_BLOCK, $sformatf("%s: %0d blocks still outstanding after %0d cycles", what, blocks_pending(),
                                  cycle - start));
      stall_report();
      finish_run();
    end
  endtask

  task automatic run_scene(input int limit, input string what);
    fork
      release_frames();
    join_none
    wait_drain(limit, what);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Reads the mirrored counters once the streams are quiet.
  // Reads the mirrored counters right after the streams went quiet, which
  // also bounds the mirror delay.
  task automatic check_counters(input string what);
    wait_clk(12);
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'(blocks_out_model), S_COUNTERS, {what, ": BLOCKS_OUT"});
    reg_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'(err_blocks_model), S_COUNTERS, {what, ": ERROR_BLOCKS"});
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, {31'd0, error_seen}, S_ERROR_BIT, {what, ": ERROR"});
    reg_expect(REG_STATUS, 32'hFFFF_FFFC, 32'h0, S_STATUS, {what, ": STATUS with no block in the engine"});
    if (irq !== (irq_en_img & error_seen))
      fail(S_IRQ, $sformatf("%s: irq %b, IRQ_EN %b, ERROR.WINDOW %b", what, irq, irq_en_img, error_seen));
  endtask

  task automatic clear_error();
    int resp;
    axi_write(REG_ERROR, 32'h1, 4'hF, resp);
    if (resp != OKAY)
      fail(S_REG_OKAY, $sformatf("ERROR clear: response %0d", resp));
    error_seen = 1'b0;
  endtask

  // RESETS
  task automatic clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    flush_streams();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic aclk_reset(input int aclk_cycles);
    @(negedge clk);
    aresetn = 1'b0;
    axi_epoch = axi_epoch + 1;
    for (int n = 0; n < 20; n++)
      shadow_img[n] = 32'd0;
    irq_en_img = 1'b0;
    commit_outstanding = 1'b0;
    repeat (2 * aclk_cycles) @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic both_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    axi_epoch = axi_epoch + 1;
    flush_streams();
    for (int n = 0; n < 20; n++)
      shadow_img[n] = 32'd0;
    irq_en_img = 1'b0;
    commit_outstanding = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
  endtask

  // Waits until the first commit after a clk reset is applied.
  task automatic wait_active(input string what);
    logic [31:0] data;
    int          resp;
    for (int n = 0; n < 200; n++) begin
      axi_read(REG_STATUS, data, resp);
      if (resp == OKAY && data[0] == 1'b1)
        return;
      repeat (4) @(posedge aclk);
    end
    fail(S_COMMIT_NOW, {what, ": ACTIVE_VALID never set"});
  endtask

  function automatic void full_rate();
    src_gap_pct = 0;
    di_gap_pct = 0;
    bo_ready_pct = 100;
    src_round_robin = 1'b1;
  endfunction

  function automatic void random_rate(int source_gap, int depth_gap, int sink_ready);
    src_gap_pct = source_gap;
    di_gap_pct = depth_gap;
    bo_ready_pct = sink_ready;
    src_round_robin = 1'b0;
  endfunction

  function automatic void reset_figures();
    tp_first = -1;
    tp_last = -1;
    for (int l = 0; l < 4; l++) begin
      src_stall[l] = 0;
      out_idle[l] = 0;
      out_beats_lane[l] = 0;
    end
  endfunction

  function automatic int throughput(int blocks);
    int cycles;
    cycles = tp_last - tp_first + 1;
    if (tp_first < 0 || tp_last < tp_first)
      return 0;
    return int'((longint'(1000) * longint'(blocks) * 64) / longint'(cycles));
  endfunction

  // TEST: WORKLOAD
  logic [31:0]  wl_config [0:19];
  logic [56:0]  wl_header [0:399];
  logic [31:0]  wl_expected [0:399];
  logic [127:0] wl_depth [0:32767];

  task automatic test_workload();
    string dir;
    cfg_t  cfg;
    int    frame;
    int    beats;
    int    id;
    int    figure;
    int    first;
    int    agree_design;
    int    agree_own;
    both_reset(32);
    dir = "tests/cases/workload";
    void'($value$plusargs("workload=%s", dir));
    $readmemh({dir, "/config.hex"}, wl_config, 0, 19);
    for (int n = 0; n < 20; n++)
      cfg[n] = wl_config[n];
    beats = frame_width(cfg) / 8 * frame_height(cfg);
    if (beats <= 0 || beats > 32768 || $isunknown(cfg)) begin
      fail(S_BENCH, $sformatf("workload: config.hex unusable (FRAME %h)", cfg[CFG_FRAME]));
      return;
    end
    $readmemh({dir, "/depth.hex"}, wl_depth, 0, beats - 1);
    $readmemh({dir, "/headers.hex"}, wl_header, 0, 399);
    $readmemh({dir, "/expected.hex"}, wl_expected, 0, 399);
    if (!wl_header[0][56])
      fail(S_FRAME_RULE, "workload: block 0 lacks frame_start");
    note($sformatf("workload: %0d x %0d, window %0d, 400 blocks", frame_width(cfg), frame_height(cfg),
                   window_rows(cfg)));

    frame = new_frame(cfg, 1'b1);
    for (int n = 0; n < beats; n++)
      for (int k = 0; k < 8; k++)
        depth_pixel[frm_pixels[frame] + n * 8 + k] = wl_depth[n][16 * k +: 16];
    first = blk_header.size();
    for (int n = 0; n < 400; n++) begin
      id = add_block(frame, wl_header[n], n % 4, INIT_HASH, 0);
      blk_sum_ref[id] = wl_expected[n];
      blk_has_sum[id] = 1'b1;
    end
    queue_depth(frame, 0, 0, 0);

    full_rate();
    reset_figures();
    tp_armed = 1'b1;
    run_scene(100000, "workload");
    tp_armed = 1'b0;
    figure = (blocks_pending() == 0) ? throughput(400) : 0;
    note($sformatf("R2 workload crossbar figure: %0d beats in %0d cycles", 400 * 64, tp_last - tp_first + 1));
    for (int l = 0; l < 4; l++)
      note($sformatf("R10 lane %0d: %0d cycles with a beat waiting on bi_ready, %0d cycles without an output beat",
                     l, src_stall[l], out_idle[l]));
    note($sformatf("block input idle %0d cycles waiting on bi_ready, %0d on the header order; first output beat %0d cycles after the first input",
                   src_idle_ready, src_idle_order, blk_out_first[first] - tp_first));
    agree_design = 0;
    agree_own = 0;
    for (int n = first; n < first + 400; n++) begin
      if (blk_out_done[n] >= 0 && blk_sum_out[n] == blk_sum_ref[n])
        agree_design = agree_design + 1;
      if (blk_out_done[n] >= 0 && blk_sum_own[n] == blk_sum_ref[n])
        agree_own = agree_own + 1;
    end
    note($sformatf("expected.hex checksums matched by the design on %0d of 400 blocks, by the bench arithmetic on %0d",
                   agree_design, agree_own));
    $display("FIGURE throughput_permille %0d", figure);
    figure_printed = 1'b1;
    if (figure < 875)
      fail(S_GOAL, $sformatf("throughput %0d per mille is below 875", figure));
    check_counters("workload");
  endtask

  // TEST: RANDOM SCENES
  function automatic cfg_t random_cfg(bit mode, output real voxel_mm, output real dist_mm, output real focal_px);
    int  width;
    int  height;
    cfg_t cfg;
    width = mode ? 8 * rand_range(RNG_SCENE, 1, 20) : 8 * rand_range(RNG_SCENE, 1, 28);
    height = mode ? rand_range(RNG_SCENE, 20, 150) : rand_range(RNG_SCENE, 20, 110);
    voxel_mm = rand_real(RNG_SCENE, 2.0, 6.0);
    dist_mm = rand_real(RNG_SCENE, 250.0, 900.0);
    focal_px = real'(height) * rand_real(RNG_SCENE, 0.8, 2.5);
    cfg = make_cfg(width, height, mode, voxel_mm, dist_mm, focal_px, rand_real(RNG_SCENE, 4.0, 60.0),
                   chance(RNG_SCENE, 10) ? 0 : rand_range(RNG_SCENE, 1, 24),
                   chance(RNG_SCENE, 10) ? 65535 : rand_range(RNG_SCENE, 1, 300),
                   rand_real(RNG_SCENE, -0.3, 0.3), rand_real(RNG_SCENE, -0.3, 0.3), rand_real(RNG_SCENE, -0.3, 0.3),
                   rand_real(RNG_SCENE, -40.0, 40.0), rand_real(RNG_SCENE, -40.0, 40.0));
    if (chance(RNG_SCENE, 10))
      cfg[CFG_TRCP] = rand32(RNG_SCENE);
    return cfg;
  endfunction

  // A frame of a random scene: blocks near the surface, in projection order,
  // and now and then two headers that must be error-flagged by their rows.
  task automatic random_frame(bit mode);
    cfg_t cfg;
    int   frame;
    int   span_x;
    int   span_y;
    int   count;
    int   id;
    real  voxel_mm;
    real  dist_mm;
    real  focal_px;
    cfg = random_cfg(mode, voxel_mm, dist_mm, focal_px);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, int'(dist_mm) + rand_range(RNG_SCENE, -20, 20), rand_range(RNG_SCENE, -8, 8),
               rand_range(RNG_SCENE, 0, 6), rand_range(RNG_SCENE, 0, 15));
    span_x = 1 + int'(real'(frame_width(cfg)) / 2.0 / focal_px * dist_mm / (8.0 * voxel_mm));
    span_y = 1 + int'(real'(frame_height(cfg)) / 2.0 / focal_px * dist_mm / (8.0 * voxel_mm));
    if (span_x > 12)
      span_x = 12;
    if (span_y > 12)
      span_y = 12;
    count = grid_blocks(frame, -span_x, span_x, -span_y, span_y, -1, 1, rand_range(RNG_SCENE, 3, 12), -1, INIT_RANDOM);
    if (count > 2 && chance(RNG_SCENE, 50)) begin
      id = add_block(frame, make_header(0, 0, 0, frame_height(cfg) - 2, frame_height(cfg) + 3, 1'b0),
                     rand_range(RNG_SCENE, 0, 3), INIT_RANDOM, 0);
      id = add_block(frame, make_header(1, 0, 0, frame_height(cfg) - 1, frame_height(cfg) - 3, 1'b0),
                     rand_range(RNG_SCENE, 0, 3), INIT_RANDOM, 0);
    end
    queue_depth(frame, chance(RNG_SCENE, 30) ? rand_range(RNG_SCENE, 0, 400) : 0, 0, 0);
    if (chance(RNG_SCENE, 30))
      queue_depth_rows(frame, rand_range(RNG_SCENE, 1, 3));
    note($sformatf("random frame %0d: %0d x %0d, window %0d, %0d blocks", frame, frame_width(cfg), frame_height(cfg),
                   window_rows(cfg), frm_blocks[frame]));
  endtask

  task automatic test_random();
    int frames;
    random_rate(rand_range(RNG_SCENE, 5, 40), rand_range(RNG_SCENE, 5, 40), rand_range(RNG_SCENE, 40, 90));
    both_reset(32);
    frames = 3;
    for (int n = 0; n < frames; n++)
      random_frame((n + seed) % 2 == 1);
    run_scene(40000, "random");
    check_counters("random");
    clear_error();
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_ERROR_BIT, "random: ERROR after clear");
    random_rate(rand_range(RNG_SCENE, 0, 60), rand_range(RNG_SCENE, 0, 60), rand_range(RNG_SCENE, 20, 100));
    for (int n = 0; n < frames; n++)
      random_frame((n + seed) % 2 == 0);
    run_scene(40000, "random second half");
    check_counters("random second half");
  endtask

  // DIRECTED SCENES
  function automatic cfg_t plain_cfg(int width, int height, bit mode);
    return make_cfg(width, height, mode, 4.0, 500.0, real'(height), 20.0, 8, 200, 0.05, -0.04, 0.03, 3.0, -2.0);
  endfunction

  // Blocks of a column of grid rows, lane n mod 4, projection order.
  function automatic int column_frame(cfg_t cfg, int depth_mm, int count, int init);
    int frame;
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, depth_mm, 2, 2, 3);
    void'(grid_blocks(frame, -3, 3, -12, 12, 0, 0, count, 0, init));
    return frame;
  endfunction

  task automatic test_frames();
    cfg_t cfg;
    cfg_t cfg_b;
    int   frame;
    int   first;
    int   id;
    int   figure;
    random_rate(10, 10, 80);
    both_reset(32);

    // R1 adjacent voxels in one tile, then in distinct words of free banks
    note("R1 voxels of one pipe into one tile");
    cfg = make_cfg(64, 64, 1'b0, 1.0, 800.0, 40.0, 30.0, 4, 100, 0.0, 0.0, 0.0, 0.0, 0.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 800, 0, 1, 0);
    void'(grid_blocks(frame, -4, 4, -4, 4, -3, 3, 8, 0, INIT_RANDOM));
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R1 one tile");
    note("R1 voxels of one pipe into tiles of two free banks");
    cfg = make_cfg(256, 48, 1'b0, 4.0, 300.0, 700.0, 30.0, 4, 100, 0.0, 0.0, 0.0, 0.0, 0.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 300, 0, 1, 0);
    void'(grid_blocks(frame, -2, 1, -1, 0, -1, 1, 8, 0, INIT_RANDOM));
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R1 two banks");

    // R2 every lane reading the same words
    note("R2 four lanes on one region of the depth window");
    full_rate();
    cfg = plain_cfg(128, 64, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 0, 2, 0);
    for (int n = 0; n < 16; n++)
      id = add_block(frame, make_header(n / 4 - 1, 0, 0, 16, 48, n == 0), n % 4, INIT_RANDOM, 0);
    queue_depth(frame, 0, 0, 0);
    reset_figures();
    tp_armed = 1'b1;
    run_scene(20000, "R2");
    tp_armed = 1'b0;
    figure = throughput(16);
    note($sformatf("R2 crossbar figure, shared words: %0d per mille over %0d cycles", figure, tp_last - tp_first + 1));
    check_counters("R1 R2");

    // R3 early di_sof: the first frame fits the window, so the next di_sof waits
    note("R3 back-to-back frames, di_sof early");
    random_rate(5, 0, 90);
    frame = column_frame(plain_cfg(64, 48, 1'b0), 500, 8, INIT_RANDOM);
    queue_depth(frame, 0, 0, 0);
    cfg = make_cfg(64, 48, 1'b0, 4.0, 450.0, 60.0, 25.0, 6, 250, -0.1, 0.08, 0.0, -5.0, 4.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 470, -3, 2, 2);
    first = blk_header.size();
    void'(grid_blocks(frame, -3, 3, -6, 6, 0, 0, 8, 1, INIT_RANDOM));
    blk_pause[first] = 600;
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R3 early");
    note($sformatf("R3 early: %0d beats of the second depth frame taken before its first header",
                   frm_depth_beats[frame] > 0 && frm_depth_start[frame] < blk_in_done[first] ? held_beats : 0));
    note("R3 back-to-back frames, di_sof late");
    frame = column_frame(plain_cfg(64, 100, 1'b0), 500, 8, INIT_RANDOM);
    queue_depth(frame, 0, 0, 0);
    cfg = make_cfg(64, 100, 1'b0, 3.0, 520.0, 90.0, 25.0, 6, 250, 0.1, -0.1, 0.05, 5.0, -4.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 530, 3, 2, 2);
    void'(grid_blocks(frame, -3, 3, -10, 10, 0, 0, 8, 2, INIT_RANDOM));
    queue_depth(frame, 800, 0, 0);
    run_scene(20000, "R3 late");

    // F2 new truncation and weights with the same pose
    note("F2 commit of TRUNC, TRUNC_RCP and WEIGHT between frames");
    cfg = plain_cfg(64, 96, 1'b0);
    frame = column_frame(cfg, 500, 8, INIT_RANDOM);
    queue_depth(frame, 0, 0, 0);
    first = frame;
    cfg_b = cfg;
    cfg_b[CFG_TRUNC] = q16(7.5);
    cfg_b[CFG_TRCP] = 32'((64'sh8000_0000_0000) / unsigned32(cfg_b[CFG_TRUNC]));
    cfg_b[CFG_WEIGHT] = {16'd7, 16'd3};
    frame = new_frame(cfg_b, 1'b1);
    for (int n = 0; n < frame_width(cfg) * frame_height(cfg); n++)
      depth_pixel[frm_pixels[frame] + n] = depth_pixel[frm_pixels[first] + n];
    void'(grid_blocks(frame, -3, 3, -12, 12, 0, 0, 8, 3, INIT_RANDOM));
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "F2");
    check_counters("R3 F2");
  endtask

  task automatic test_window();
    cfg_t cfg;
    int   frame;
    int   id;
    int   a_id;
    int   b_id;
    int   c_id;
    int   lanes_rate;
    int   hold;
    int   first;
    int   v_lo;
    int   v_hi;
    int   span_end;
    random_rate(5, 5, 90);
    both_reset(32);

    // R4 block stream paused for 1,000 cycles in mid-frame
    note("R4 block stream paused 1000 cycles while depth runs");
    cfg = plain_cfg(64, 160, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 4, 2, 2);
    void'(grid_blocks(frame, -3, 3, -20, 20, 0, 0, 12, 0, INIT_RANDOM));
    blk_pause[blk_header.size() - 6] = 1000;
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R4");

    // R6 tall blocks stretched to one row short of the window, some one row over
    note("R6 in-order blocks at the window edge, depth stream leading");
    full_rate();
    bo_ready_pct = 90;
    cfg = make_cfg(64, 200, 1'b0, 4.0, 500.0, 600.0, 20.0, 8, 200, 0.02, 0.0, 0.0, 0.0, 0.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 3, 2, 2);
    first = blk_header.size();
    void'(grid_blocks(frame, -1, 0, -4, 3, -1, 1, 12, 0, INIT_RANDOM));
    for (int n = first; n < blk_header.size(); n++) begin
      v_lo = header_v_lo(blk_header[n]);
      v_hi = (n % 7 == 3) ? v_lo + 64 : v_lo + 63;
      if (v_hi > 199)
        v_hi = 199;
      set_rows(n, v_lo, v_hi);
    end
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R6");

    // R5 a block behind every possible reservation, on rows the ring reloads
    note("R5 out-of-order block on a reloaded row");
    random_rate(5, 0, 90);
    cfg = plain_cfg(64, 180, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 3, 2, 2);
    for (int n = 0; n < 16; n++)
      id = add_block(frame, make_header(n % 3 - 1, n / 2 - 5, 0, 8 * n, 8 * n + 30, n == 0), n % 4, INIT_RANDOM, 0);
    a_id = add_block(frame, make_header(0, -2, 0, 20, 50, 1'b0), 0, INIT_RANDOM, 0);
    for (int n = 16; n < 18; n++)
      id = add_block(frame, make_header(n % 3 - 1, n / 2 - 5, 0, 8 * n, 8 * n + 30, 1'b0), n % 4, INIT_RANDOM, 0);
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "R5");
    if (blk_err[a_id] != ERR_YES || blk_seen_err[a_id] != 1)
      fail(S_OUT_ERR, $sformatf("R5: block on reloaded rows predicted %0d, design err %0d", blk_err[a_id],
                                blk_seen_err[a_id]));

    // F3 rows 10-20, 100-120, 12-30 on lane 0
    note("F3 lane 0 blocks A, B, C with C behind the window");
    cfg = plain_cfg(64, 160, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 3, 2, 2);
    a_id = add_block(frame, make_header(0, -4, 0, 10, 20, 1'b1), 0, INIT_RANDOM, 0);
    b_id = add_block(frame, make_header(0, 2, 0, 100, 120, 1'b0), 0, INIT_RANDOM, 0);
    c_id = add_block(frame, make_header(0, -3, 0, 12, 30, 1'b0), 0, INIT_RANDOM, 0);
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "F3");
    if (blk_err[c_id] != ERR_YES || blk_seen_err[c_id] != 1)
      fail(S_OUT_ERR, $sformatf("F3: block C predicted %0d, design err %0d", blk_err[c_id], blk_seen_err[c_id]));
    if (blk_seen_err[a_id] != 0 || blk_seen_err[b_id] != 0)
      fail(S_OUT_ERR, "F3: block A or B error-flagged");

    // error-flagged blocks leave while the depth frame has not started
    note("error-flagged blocks admitted before any depth of their frame");
    cfg = plain_cfg(64, 64, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 3, 2, 2);
    a_id = add_block(frame, make_header(0, 0, 0, 40, 20, 1'b1), 1, INIT_RANDOM, 0);
    id = add_block(frame, make_header(0, -1, 0, 8, 30, 1'b0), 0, INIT_RANDOM, 0);
    b_id = add_block(frame, make_header(1, 0, 0, 10, 90, 1'b0), 2, INIT_RANDOM, 0);
    queue_depth(frame, 1500, 0, 0);
    run_scene(20000, "error-flagged admission");
    if (blk_seen_err[a_id] != 1 || blk_seen_err[b_id] != 1)
      fail(S_OUT_ERR, "flagged admission: a block with v_hi < v_lo or v_hi >= FRAME_H not error-flagged");
    if (blk_out_done[a_id] < 0 || blk_out_done[a_id] > frm_depth_start[frame])
      fail(S_ERR_ADMIT, $sformatf("first error-flagged block out at cycle %0d, depth frame taken from cycle %0d",
                                  blk_out_done[a_id], frm_depth_start[frame]));
    if (blk_out_done[b_id] < 0 || blk_out_done[b_id] > frm_depth_start[frame])
      fail(S_ERR_ADMIT, $sformatf("error-flagged block behind a waiting one out at cycle %0d, depth from cycle %0d",
                                  blk_out_done[b_id], frm_depth_start[frame]));

    // R9 lane 0 waits for rows behind a depth pause, the others run
    note("R9 lane 0 held for rows not yet loaded");
    full_rate();
    cfg = plain_cfg(64, 64, 1'b0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 3, 2, 2);
    a_id = add_block(frame, make_header(0, 0, 0, 0, 60, 1'b1), 0, INIT_RANDOM, 0);
    for (int n = 0; n < 24; n++)
      id = add_block(frame, make_header(n % 7 - 3, n % 3 - 1, 0, 0, 10, 1'b0), 1 + n % 3, INIT_RANDOM, 0);
    queue_depth(frame, 0, 21, 1800);
    run_scene(20000, "R9");
    hold = blk_out_first[a_id] - blk_in_done[a_id];
    span_end = blk_out_first[a_id];
    lanes_rate = 0;
    for (int n = a_id + 1; n <= id; n++)
      if (blk_out_done[n] <= blk_out_first[a_id])
        lanes_rate = lanes_rate + 64;
    if (blk_out_done[id] < span_end)
      span_end = blk_out_done[id];
    note($sformatf("R9 lane 0 held %0d cycles; the other lanes sent %0d beats in the %0d cycles they had work",
                   hold, lanes_rate, span_end - blk_in_done[a_id]));
    if (hold < 1500)
      fail(S_BENCH, $sformatf("R9: lane 0 held only %0d cycles; the depth pause did not hold it", hold));
    if (lanes_rate * 2 < span_end - blk_in_done[a_id])
      fail(S_HOLD_LANE, $sformatf("R9: other lanes sent %0d beats in %0d cycles while lane 0 waited", lanes_rate,
                                  span_end - blk_in_done[a_id]));
    check_counters("window");
  endtask

  // F1 needs a 512 x 480 frame, which streams for about 30,000 cycles.
  task automatic test_discard();
    cfg_t        cfg;
    int          frame;
    int          old_frame;
    int          id;
    logic [31:0] data;
    random_rate(5, 0, 95);
    both_reset(32);
    note("F1 512 x 480 frame left with unread rows, then a new frame");
    cfg = make_cfg(512, 480, 1'b0, 4.0, 500.0, 500.0, 20.0, 8, 200, 0.0, 0.0, 0.0, 0.0, 0.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 500, 0, 2, 2);
    id = add_block(frame, make_header(0, -7, 0, 8, 40, 1'b1), 0, INIT_RANDOM, 0);
    id = add_block(frame, make_header(1, -4, 0, 100, 130, 1'b0), 1, INIT_RANDOM, 0);
    id = add_block(frame, make_header(-1, -1, 0, 200, 230, 1'b0), 2, INIT_RANDOM, 0);
    id = add_block(frame, make_header(2, 2, 0, 300, 340, 1'b0), 3, INIT_RANDOM, 0);
    queue_depth(frame, 0, 0, 0);
    old_frame = frame;
    frame = column_frame(plain_cfg(512, 32, 1'b0), 500, 8, INIT_RANDOM);
    queue_depth(frame, 0, 0, 0);

    // The next frame-start block waits for the block on rows 300 to 340,
    // which cannot be written back before row 300 is loaded. STATUS is read
    // once row 100 is in, long after the block ahead of it on lane 0.
    fork
      run_scene(60000, "F1");
      begin
        wait (frm_sent[frame] > 0 && frm_depth_beats[old_frame] >= 100 * 64);
        if (frm_depth_beats[old_frame] < 280 * 64) begin
          reg_read(REG_STATUS, data);
          if (frm_depth_beats[old_frame] < 300 * 64 && data[3:2] !== 2'b11)
            fail(S_STATUS, $sformatf("F1: STATUS %h while a frame-start block waits for row 340 of the last frame",
                                     data));
        end else begin
          fail(S_BENCH, "F1: the next frame-start header came too late to see FRAME_HOLD");
        end
      end
    join
    check_counters("F1");
  endtask

  // F4 every window restart comes while the old frame still streams at full
  // rate, so the loader holds placed beats of that frame at the restart.
  // The frame-start block of each frame covers rows 0 to 63 and holds the
  // loader at row 64 until it is done, with the loader's slots and the
  // top's buffer full. The blocks behind it read rows 60 to 84 or more,
  // across the hold. A credit returned twice for one beat lets the link
  // deliver a beat with no free slot, and the rows behind it come out
  // shifted.
  task automatic test_restart();
    cfg_t cfg;
    int   frame;
    int   id;
    int   height;
    int   last;
    int   row;
    int   row_min;
    int   row_max;
    full_rate();
    both_reset(32);
    for (int n = 0; n < 10; n++) begin
      height = 144 + 8 * (n % 3);
      cfg = plain_cfg(256, height, 1'b0);
      frame = new_frame(cfg, 1'b1);
      fill_depth(frame, 500, 3, 2, 2);
      id = add_block(frame, make_header(n % 3 - 1, -7, 0, 0, 63, 1'b1), 0, INIT_RANDOM, 0);
      for (int k = 0; k <= n % 4; k++)
        id = add_block(frame, make_header(k % 2 - 1, k / 2 - 1, 0, 60, 84 + 2 * (n % 5), 1'b0), (k + 1) % 4,
                       INIT_RANDOM, 0);
      queue_depth(frame, 0, 0, 0);
    end
    note($sformatf("F4 %0d frames of 256 x 144 to 160, blocks on rows 0 to 63 and 60 to 84 or more",
                   frm_cfg.size() - frame_floor));
    run_scene(200000, "F4");
    // the row of its depth that each frame had reached when its last block
    // went out, just after the restart that ends it
    row_min = 1 << 20;
    row_max = 0;
    for (int f = frame_floor; f < frm_cfg.size() - 1; f++) begin
      last = -1;
      foreach (blk_frame[b])
        if (blk_frame[b] == f && (last < 0 || blk_out_done[b] > blk_out_done[last]))
          last = b;
      row = blk_out_depth[last] / (frame_width(frm_cfg[f]) / 8);
      if (row >= frame_height(frm_cfg[f]))
        fail(S_BENCH, $sformatf("F4: frame %0d streamed to its end before its last block went out", f));
      if (row < row_min)
        row_min = row;
      if (row > row_max)
        row_max = row;
    end
    note($sformatf("F4 depth row taken when a frame's last block went out: %0d to %0d", row_min, row_max));
    check_counters("F4");
  endtask

  // Two small frames used by the reset and crossing tests.
  task automatic small_scene(input int blocks, input int extra_gap);
    int frame;
    frame = column_frame(plain_cfg(64, 64, 1'b0), 500, blocks, INIT_RANDOM);
    queue_depth(frame, extra_gap, 0, 0);
  endtask

  // Reads every register and checks it against the reset table.
  task automatic check_after_clk_reset(input string what, input logic [31:0] ctrl);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, {30'd0, ctrl[0], 1'b0}, S_RST_TABLE, {what, ": STATUS"});
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, {what, ": ERROR"});
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, {what, ": BLOCKS_OUT"});
    reg_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, {what, ": ERROR_BLOCKS"});
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl, S_RST_TABLE, {what, ": CTRL kept"});
    for (int n = 0; n < 20; n++)
      reg_expect(REG_SHADOW + 12'(4 * n), 32'hFFFF_FFFF, shadow_img[n], S_RST_TABLE, {what, ": shadow kept"});
  endtask

  task automatic test_resets();
    int          frame;
    int          id;
    int          start;
    int          resp;
    int          lane;
    bit          ready_seen;
    logic [31:0] data;
    random_rate(10, 10, 85);

    // together at the minimum length, from power-up
    note("resets together at minimum length");
    both_reset(32);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, S_REG_RESET, "ID after reset");
    irq_en_img = 1'b1;
    small_scene(6, 0);
    run_scene(20000, "first scene");
    check_counters("first scene");

    // R7 clk reset alone mid-frame; bi_ready stays low until a commit, and a
    // beat goes in the first cycle the permission allows
    note("R7 clk reset alone mid-frame");
    small_scene(10, 0);
    fork
      release_frames();
    join_none
    wait (blocks_out_model >= 2);
    @(negedge clk);
    rst_n = 1'b0;
    flush_streams();
    frame = new_frame(plain_cfg(64, 64, 1'b0), 1'b1);
    fill_depth(frame, 500, 2, 2, 3);
    void'(grid_blocks(frame, -3, 3, -12, 12, 0, 0, 6, 0, INIT_RANDOM));
    lane = blk_lane[hdr_q[0]];
    queue_depth_junk(30);
    queue_depth(frame, 0, 0, 0);
    frames_released = frm_cfg.size();
    full_rate();
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    start = src_beats;
    ready_seen = 1'b0;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          @(negedge clk);
          if (bi_ready !== 4'd0 || di_ready !== 1'b0)
            ready_seen = 1'b1;
        end
      end
      begin
        wait_clk(20);
        check_after_clk_reset("R7", 32'h2);
      end
    join
    if (ready_seen)
      fail(S_NOT_ACTIVE, "R7: bi_ready or di_ready high after a clk reset before any commit");
    if (src_beats != start)
      fail(S_NOT_ACTIVE, "R7: a beat went in before the commit");
    for (int l = 0; l < 4; l++)
      first_ready[l] = -1;
    first_beat = -1;
    commit();
    wait_drain(20000, "R7");
    if (first_beat != first_ready[lane] + 1)
      fail(S_FIRST_RDY, $sformatf("R7: lane %0d ready from cycle %0d, first beat accepted at %0d", lane,
                                  first_ready[lane], first_beat));
    check_counters("R7");
    random_rate(10, 10, 85);

    // aclk reset alone mid-frame: traffic is unaffected
    note("aclk reset alone mid-frame");
    small_scene(8, 0);
    small_scene(6, 0);
    fork
      release_frames();
    join_none
    wait (frames_released == frm_cfg.size());
    wait (blocks_out_model >= 10);
    fork
      aclk_reset(16);
      begin
        wait (aresetn === 1'b0);
        axi_fast = 1'b1;
        axi_read(REG_ID, data, resp);   // offered during the reset
        axi_fast = 1'b0;
        if (resp != OKAY || data !== ID_VALUE)
          fail(S_FIRST_RDY, $sformatf("read of ID offered in aclk reset: %h response %0d", data, resp));
      end
    join
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_ARST_TABLE, "CTRL after aclk reset");
    for (int n = 0; n < 20; n++)
      reg_expect(REG_SHADOW + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, S_ARST_TABLE, "shadow after aclk reset");
    reg_expect(REG_STATUS, 32'h1, 32'h1, S_ARST_TABLE, "ACTIVE_VALID kept over aclk reset");
    if (irq !== 1'b0)
      fail(S_ARST_TABLE, "irq set after aclk reset");
    wait_drain(20000, "aclk reset");
    check_counters("aclk reset");

    // both resets together in mid-frame
    note("resets together mid-frame");
    small_scene(10, 0);
    fork
      release_frames();
    join_none
    wait (blocks_out_model >= 3);
    both_reset(32);
    wait_clk(20);
    check_after_clk_reset("both", 32'h0);
    irq_en_img = 1'b1;
    small_scene(6, 0);
    run_scene(20000, "after both resets");
    check_counters("after both resets");

    // clk reset longer than the minimum with traffic waiting, first block without frame_start
    note("clk reset with the first block lacking frame_start");
    small_scene(10, 0);
    fork
      release_frames();
    join_none
    wait (blocks_out_model >= 2);
    clk_reset(90);
    frame = new_frame(plain_cfg(64, 64, 1'b0), 1'b1);
    fill_depth(frame, 480, 2, 2, 3);
    void'(grid_blocks(frame, -3, 3, -12, 12, 0, 0, 6, 1, INIT_RANDOM));
    blk_header[hdr_q[0]][56] = 1'b0;
    queue_depth(frame, 0, 0, 0);
    run_scene(20000, "no frame_start after reset");
    check_counters("no frame_start after reset");
  endtask

  // TEST: CLOCK CROSSINGS
  // A frame of error-flagged blocks under the active configuration.
  function automatic int error_frame(int lane, int extra, int pause);
    int frame;
    int id;
    frame = new_frame(frm_cfg[frm_cfg.size() - 1], 1'b0);
    for (int n = 0; n < frame_width(frm_cfg[frame]) * frame_height(frm_cfg[frame]); n++)
      depth_pixel[frm_pixels[frame] + n] = 16'd500;
    id = add_block(frame, make_header(0, 0, 0, 30, 20, 1'b1), lane, INIT_RANDOM, pause);
    for (int n = 0; n < extra; n++)
      id = add_block(frame, make_header(n, 0, 0, 40, 30, 1'b0), (lane + n + 1) % 4, INIT_RANDOM, 0);
    queue_depth(frame, 0, 0, 0);
    return id;
  endfunction

  task automatic test_crossing();
    int          resp;
    int          resp_commit;
    int          id;
    int          frame;
    int          ones;
    logic [31:0] data;
    logic [31:0] status;
    string       pattern;
    random_rate(0, 0, 100);
    both_reset(32);
    irq_en_img = 1'b1;
    small_scene(4, 0);
    run_scene(20000, "crossing setup");

    // clk reset at each offset from a commit write
    note("clk reset at each cycle of a commit crossing");
    for (int offset = 0; offset < 10; offset++) begin
      commit_outstanding = 1'b0;
      fork
        begin
          axi_write(REG_CTRL, 32'h3, 4'hF, resp_commit);
        end
        begin
          wait_clk(offset);
          clk_reset(32);
        end
      join
      // the reset itself gives ACTIVE_VALID no deadline, so an answered
      // commit is waited for
      wait_clk(60);
      if (resp_commit == OKAY)
        wait_active($sformatf("commit answered OKAY at offset %0d, then a clk reset", offset));
      reg_read(REG_STATUS, status);
      reg_read(REG_CTRL, data);
      if (resp_commit == OKAY && (status[0] !== 1'b1 || data !== 32'h2))
        fail(S_COMMIT_NOW, $sformatf("commit answered OKAY at offset %0d: STATUS %h CTRL %h after clk reset", offset,
                                     status, data));
      if (resp_commit == SLVERR && (status[0] !== 1'b0 || data !== 32'h2))
        fail(S_IN_RESET, $sformatf("commit answered SLVERR at offset %0d: STATUS %h CTRL %h after clk reset", offset,
                                   status, data));
      if (resp_commit != OKAY && resp_commit != SLVERR)
        fail(S_IN_RESET, $sformatf("commit at offset %0d: response %0d", offset, resp_commit));
      if (status[0] !== 1'b1) begin
        commit();
        wait_active("crossing");
        commit_outstanding = 1'b0;
      end
    end

    // aclk reset at each offset from a commit write, after a clk reset; the
    // shadow set is left as the aclk reset makes it, since no frame runs
    note("aclk reset at each cycle of a commit crossing");
    for (int offset = 0; offset < 8; offset++) begin
      clk_reset(32);
      wait_clk(16);
      fork
        begin
          axi_write(REG_CTRL, 32'h1, 4'hF, resp_commit);
        end
        begin
          @(posedge aclk);
          wait_clk(offset);
          aclk_reset(16);
        end
      join
      // a commit taken just before the reset is still being applied here
      wait_clk(60);
      reg_read(REG_STATUS, status);
      wait_clk(60);
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, {31'd0, status[0]}, S_ARST_TABLE,
                 $sformatf("STATUS settled after aclk reset at offset %0d", offset));
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_ARST_TABLE, "CTRL after aclk reset");
      if (status[0] !== 1'b1) begin
        commit();
        wait_active("crossing aclk");
      end
      commit_outstanding = 1'b0;
    end
    irq_en_img = 1'b1;
    reg_write(REG_CTRL, 32'h2);
    shadow_known = 1'b0;
    write_shadow(plain_cfg(64, 64, 1'b0));
    commit();

    // errors on both clk phases, one frame at a time
    note("R8 errors on each clk phase relative to aclk");
    small_scene(2, 0);
    frm_commit[frm_cfg.size() - 1] = 1'b0;
    run_scene(20000, "R8 setup");
    for (int phase = 0; phase < 4; phase++) begin
      id = error_frame(phase % 4, phase % 3, phase);
      run_scene(20000, "R8 error block");
      check_counters($sformatf("R8 phase %0d", phase));
      clear_error();
      reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_W1C, "ERROR after clear");
    end

    // aclk reset during an error-flagged block
    note("R8 aclk reset during an error-flagged block");
    id = error_frame(1, 0, 0);
    frame = blk_frame[id];
    fork
      release_frames();
    join_none
    wait (blk_in_done[id] >= 0 || lane_beat[1] > 20);
    aclk_reset(16);
    wait_drain(20000, "R8 aclk reset");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_ARST_TABLE, "CTRL after aclk reset");
    check_counters("R8 aclk reset");
    clear_error();
    shadow_known = 1'b0;
    write_shadow(frm_cfg[frame]);

    // ERROR clear written at each offset from a new error: once a clear has
    // come too late to leave the bit set, every later clear must too
    note("ERROR clear against a new error");
    axi_fast = 1'b1;
    pattern = "";
    ones = 0;
    for (int offset = 0; offset < 11; offset++) begin
      id = error_frame(0, 0, 0);
      fork
        release_frames();
        begin
          wait (lane_beat[0] > 0 || blk_in_done[id] >= 0);
          wait_clk(offset);
          axi_write(REG_ERROR, 32'h1, 4'hF, resp);
          if (resp != OKAY)
            fail(S_REG_OKAY, $sformatf("ERROR clear at offset %0d: response %0d", offset, resp));
        end
      join
      wait_drain(20000, "ERROR clear");
      wait_clk(12);
      reg_read(REG_ERROR, data);
      pattern = {pattern, data[0] ? "1" : "0"};
      if (data[0])
        ones = ones + 1;
      if (data[0] && pattern.len() > 1 && pattern.substr(pattern.len() - 2, pattern.len() - 2) == "0")
        fail(S_W1C, $sformatf("ERROR clear at offset %0d left the bit set, one cycle earlier it did not", offset));
      error_seen = data[0];
      check_counters($sformatf("ERROR clear offset %0d", offset));
      clear_error();
    end
    axi_fast = 1'b0;
    note($sformatf("ERROR.WINDOW after a clear at offsets 0 to 10 from the first beat: %s", pattern));
    if (pattern.substr(10, 10) != "0")
      fail(S_W1C, "ERROR clear long after the error left ERROR.WINDOW set");
    if (ones == 0)
      note("every clear came after the error; the race of the clear and a new error was not reached");

    // clk reset and aclk reset at each offset from an ERROR clear
    note("resets at each cycle of an ERROR clear crossing");
    for (int offset = 0; offset < 4; offset++) begin
      id = error_frame(0, 0, 0);
      frame = blk_frame[id];
      run_scene(20000, "error for the clear");
      fork
        axi_write(REG_ERROR, 32'h1, 4'hF, resp);
        begin
          wait_clk(offset);
          if (offset % 2 == 0)
            aclk_reset(16);
          else
            clk_reset(32);
        end
      join
      wait_clk(20);
      if (offset % 2 == 1) begin
        reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, "ERROR after clk reset");
        commit();
        wait_active("error clear crossing");
        commit_outstanding = 1'b0;
      end else begin
        reg_read(REG_ERROR, data);
        wait_clk(20);
        reg_expect(REG_ERROR, 32'hFFFF_FFFF, data, S_ARST_TABLE, "ERROR settled after aclk reset");
        error_seen = data[0];
        if (error_seen)
          clear_error();
        shadow_known = 1'b0;
        write_shadow(frm_cfg[frame]);
      end
    end
    small_scene(4, 0);
    run_scene(20000, "after crossings");
    check_counters("after crossings");
  endtask

  // TEST: REGISTER ACCESS
  task automatic expect_response(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input logic [3:0] strb, input int want, input string rule);
    logic [31:0] read_data;
    int          resp;
    if (write)
      axi_write(addr, data, strb, resp);
    else
      axi_read(addr, read_data, resp);
    if (resp != want)
      fail(rule, $sformatf("%s %h: response %0d, expected %0d", write ? "write to" : "read of", addr, resp, want));
  endtask

  // A CTRL write and a STATUS read offered on one aclk edge, with a commit
  // that goes from 0 to 1.
  task automatic status_against_commit(output int same_edge);
    logic [31:0] data;
    int          resp;
    int          resp_read;
    same_edge = 0;
    axi_fast = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      aclk_reset(16);
      wait_clk(10);
      fork
        begin
          repeat (trial % 2) @(posedge aclk);
          axi_write(REG_CTRL, 32'h1, 4'hF, resp);
        end
        begin
          repeat (trial / 2) @(posedge aclk);
          axi_read(REG_STATUS, data, resp_read);
        end
      join
      if ((aw_edge > w_edge ? aw_edge : w_edge) == ar_edge) begin
        same_edge = same_edge + 1;
        if (data[1] !== 1'b0)
          fail(S_STATUS_CTL, $sformatf("STATUS read on the commit write's edge: %h", data));
      end
      reg_expect(REG_STATUS, 32'h2, 32'h2, S_CTRL, "COMMIT_PENDING after the commit write");
    end
    aclk_reset(16);
    axi_fast = 1'b0;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [3:0]  strb;
    int          resp;
    int          resp_read;
    int          same_edge;
    int          index;
    logic [11:0] unmapped [8];
    both_reset(32);

    note("register reset values");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, S_REG_RESET, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "CTRL");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "STATUS");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "ERROR");
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "BLOCKS_OUT");
    reg_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "ERROR_BLOCKS");
    for (int n = 0; n < 20; n++)
      reg_expect(REG_SHADOW + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, S_REG_RESET, "shadow");

    note("read-write registers, unnamed bits and address bits 1:0");
    for (int n = 0; n < 20; n++) begin
      value = (n == 0) ? 32'hFFFF_FFFF : rand32(RNG_AXI);
      reg_write(REG_SHADOW + 12'(4 * n) + 12'(rand_range(RNG_AXI, 0, 3)), value);
      shadow_img[n] = (n == 0) ? value & FRAME_MASK : value;
    end
    for (int n = 0; n < 20; n++)
      reg_expect(REG_SHADOW + 12'(4 * n), 32'hFFFF_FFFF, shadow_img[n], n == 0 ? S_REG_RES : S_REG_ADDR,
                 "shadow readback");
    reg_expect(REG_SHADOW + 12'd3, 32'hFFFF_FFFF, shadow_img[0], S_REG_ADDR, "FRAME read at offset 0x023");
    reg_expect(REG_ID + 12'd2, 32'hFFFF_FFFF, ID_VALUE, S_REG_ADDR, "ID read at offset 0x002");
    reg_write(REG_CTRL + 12'd1, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, S_REG_RES, "CTRL written with 0xFFFFFFFE");
    reg_write(REG_CTRL + 12'd3, 32'h0);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_REG_ADDR, "CTRL written with 0 at offset 0x007");

    note("write strobes");
    for (int n = 0; n < 24; n++) begin
      index = rand_range(RNG_AXI, 0, 19);
      value = rand32(RNG_AXI);
      strb = 4'(rand_range(RNG_AXI, 0, 15));
      axi_write(REG_SHADOW + 12'(4 * index), value, strb, resp);
      if (resp != OKAY)
        fail(S_REG_OKAY, $sformatf("strobed write: response %0d", resp));
      for (int b = 0; b < 4; b++)
        if (strb[b])
          shadow_img[index][8 * b +: 8] = value[8 * b +: 8];
      if (index == 0)
        shadow_img[0] = shadow_img[0] & FRAME_MASK;
      reg_expect(REG_SHADOW + 12'(4 * index), 32'hFFFF_FFFF, shadow_img[index], S_REG_WSTRB,
                 $sformatf("wstrb %b", strb));
    end

    note("read-only registers and unmapped addresses");
    expect_response(1'b1, REG_ID, 32'h0, 4'hF, SLVERR, S_REG_SLVERR);
    expect_response(1'b1, REG_STATUS + 12'd1, 32'hF, 4'hF, SLVERR, S_REG_SLVERR);
    expect_response(1'b1, REG_BLOCKS_OUT, 32'h55, 4'hF, SLVERR, S_REG_SLVERR);
    expect_response(1'b1, REG_ERROR_BLOCKS, 32'h55, 4'hF, SLVERR, S_REG_SLVERR);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, S_REG_SLVERR, "ID after a write");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, S_REG_SLVERR, "STATUS after a write");
    reg_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, S_REG_SLVERR, "BLOCKS_OUT after a write");
    reg_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'h0, S_REG_SLVERR, "ERROR_BLOCKS after a write");
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01F;
    unmapped[2] = 12'h070;
    unmapped[3] = 12'h075;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h420;
    unmapped[6] = 12'h804;
    unmapped[7] = 12'hFFC;
    foreach (unmapped[n]) begin
      expect_response(1'b1, unmapped[n], 32'hFFFF_FFFF, 4'hF, SLVERR, S_REG_SLVERR);
      expect_response(1'b0, unmapped[n], 32'h0, 4'h0, SLVERR, S_REG_SLVERR);
    end
    for (int n = 0; n < 20; n++)
      reg_expect(REG_SHADOW + 12'(4 * n), 32'hFFFF_FFFF, shadow_img[n], S_REG_SLVERR, "shadow after SLVERR writes");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_REG_SLVERR, "CTRL after SLVERR writes");

    note("CTRL and commit");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, S_REG_RW, "IRQ_EN set");
    axi_write(REG_CTRL, 32'h1, 4'h0, resp);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, S_REG_WSTRB, "CTRL after an empty strobe");
    shadow_known = 1'b0;
    irq_en_img = 1'b0;
    write_shadow(plain_cfg(64, 64, 1'b0));

    // the commit is pending only once the data handshake has completed too
    force_delay_w = 24;
    fork
      axi_write(REG_CTRL, 32'h1, 4'hF, resp);
      begin
        wait (s_axi_awvalid === 1'b1);
        repeat (10) @(posedge aclk);
        axi_read(REG_CTRL, data, resp_read);
        if (data !== 32'h2 || s_axi_wvalid === 1'b1)
          fail(S_COMMIT_HS, $sformatf("CTRL %h with the address of a commit write taken and its data not yet offered",
                                      data));
        axi_read(REG_STATUS, data, resp_read);
        if (data !== 32'h0 || s_axi_wvalid === 1'b1)
          fail(S_COMMIT_HS, $sformatf("STATUS %h with the address of a commit write taken and its data not yet offered",
                                      data));
      end
    join
    force_delay_w = -1;
    commit_outstanding = 1'b1;
    wait_active("first commit");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_COMMIT_NOW, "commit applied at once");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, S_CTRL, "commit pending while active");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h3, S_CTRL, "COMMIT_PENDING");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, S_CTRL, "writing 0 keeps the pending commit");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, S_CTRL, "IRQ_EN with the commit pending");
    irq_en_img = 1'b1;

    // the pending commit goes in at the first frame start
    note("ERROR W1C and irq");
    random_rate(0, 0, 100);
    begin
      int frame;
      int id;
      frame = new_frame(plain_cfg(64, 64, 1'b0), 1'b0);
      fill_depth(frame, 500, 2, 2, 3);
      id = add_block(frame, make_header(0, 0, 0, 30, 10, 1'b1), 2, INIT_RANDOM, 0);
      id = add_block(frame, make_header(0, 0, 0, 10, 30, 1'b0), 3, INIT_RANDOM, 0);
      queue_depth(frame, 0, 0, 0);
      run_scene(20000, "W1C scene");
    end
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, S_COMMIT_FS, "commit applied at frame start");
    check_counters("W1C");
    if (irq !== 1'b1)
      fail(S_IRQ, "irq low with IRQ_EN and ERROR.WINDOW set");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h1, S_W1C, "ERROR after writing 0");
    axi_write(REG_ERROR, 32'h1, 4'h0, resp);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h1, S_REG_WSTRB, "ERROR after an empty strobe");
    reg_write(REG_ERROR + 12'd2, 32'hFFFF_FFFF);
    wait_clk(12);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, S_W1C, "ERROR after W1C");
    wait_clk(10);
    if (irq !== 1'b0)
      fail(S_IRQ, "irq still set after ERROR clear");

    note("read and write of one register on the same edge");
    axi_fast = 1'b1;
    same_edge = 0;
    for (int trial = 0; trial < 8; trial++) begin
      old_value = shadow_img[5];
      value = rand32(RNG_AXI);
      fork
        begin
          repeat (trial % 3) @(posedge aclk);
          axi_write(REG_SHADOW + 12'd20, value, 4'hF, resp);
        end
        begin
          repeat (trial / 3 % 2) @(posedge aclk);
          axi_read(REG_SHADOW + 12'd20, data, resp_read);
        end
      join
      shadow_img[5] = value;
      if (resp != OKAY || resp_read != OKAY)
        fail(S_REG_OKAY, $sformatf("write and read of one register: responses %0d and %0d", resp, resp_read));
      if ((aw_edge > w_edge ? aw_edge : w_edge) == ar_edge) begin
        same_edge = same_edge + 1;
        if (data !== old_value)
          fail(S_SAME_EDGE, $sformatf("read on the write's edge returned %h, old value %h, new %h", data, old_value,
                                      value));
      end else if (ar_edge < (aw_edge > w_edge ? aw_edge : w_edge) && data !== old_value) begin
        fail(S_SAME_EDGE, $sformatf("read before the write returned %h, old value %h", data, old_value));
      end
    end
    note($sformatf("read and write on the same edge in %0d of 8 trials", same_edge));
    if (same_edge == 0)
      fail(S_BENCH, "no trial put the read and the write on the same edge");
    axi_fast = 1'b0;

    note("CTRL write and STATUS read on the same edge");
    status_against_commit(same_edge);
    note($sformatf("commit write and STATUS read on the same edge in %0d of 4 trials", same_edge));
    if (same_edge == 0)
      fail(S_BENCH, "no trial put the STATUS read and the commit write on the same edge");
    irq_en_img = 1'b0;
    shadow_known = 1'b0;
    for (int n = 0; n < 20; n++)
      shadow_img[n] = 32'd0;
    commit_outstanding = 1'b0;
    reg_write(REG_CTRL, 32'h2);
    irq_en_img = 1'b1;

    // The slave must answer SLVERR from 8 cycles after rst_n falls; accesses
    // are offered from the fall on, and the response rule is checked for
    // every access by the master against the handshake times.
    note("accesses while the clk domain is in reset");
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        flush_streams();
        repeat (400) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (rst_n === 1'b0);
        for (int n = 0; n < 6; n++)
          axi_read(REG_STATUS, data, resp);
        expect_response(1'b0, REG_ERROR, 32'h0, 4'h0, SLVERR, S_IN_RESET);
        expect_response(1'b0, REG_BLOCKS_OUT, 32'h0, 4'h0, SLVERR, S_IN_RESET);
        expect_response(1'b0, REG_ERROR_BLOCKS, 32'h0, 4'h0, SLVERR, S_IN_RESET);
        axi_read(REG_ID, data, resp);
        if (resp != OKAY || data !== ID_VALUE)
          fail(S_IN_RESET, $sformatf("ID read in clk reset: %h response %0d", data, resp));
        reg_expect(REG_SHADOW + 12'd4, 32'hFFFF_FFFF, shadow_img[1], S_IN_RESET, "shadow read in clk reset");
        expect_response(1'b1, REG_CTRL, 32'h1, 4'hF, SLVERR, S_IN_RESET);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, S_IN_RESET, "CTRL after a refused commit, IRQ_EN kept");
        expect_response(1'b1, REG_ERROR, 32'h1, 4'hF, SLVERR, S_IN_RESET);
        expect_response(1'b1, REG_CTRL, 32'h0, 4'hF, OKAY, S_IN_RESET);
        irq_en_img = 1'b0;
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_IN_RESET, "CTRL written without commit in clk reset");
        reg_write(REG_SHADOW + 12'd4, 32'h1234_5678);
        shadow_img[1] = 32'h1234_5678;
        reg_expect(REG_SHADOW + 12'd4, 32'hFFFF_FFFF, shadow_img[1], S_IN_RESET, "shadow written in clk reset");
        wait (rst_n === 1'b1);
        for (int n = 0; n < 12; n++)
          axi_read(REG_STATUS, data, resp);
      end
    join
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, "STATUS after clk reset without commit");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, S_RST_TABLE, "CTRL after clk reset");
  endtask

  // TEST: FULL-RANGE ARITHMETIC AND BANK CONFLICTS
  // Depth over the whole 16-bit range: holes, values at and above 2048 mm,
  // values next to 65535 and values near the surface.
  function automatic void fill_depth_wide(int frame, int near_mm);
    int width;
    int height;
    int pick;
    int value;
    width = frame_width(frm_cfg[frame]);
    height = frame_height(frm_cfg[frame]);
    for (int n = 0; n < width * height; n++) begin
      pick = rand_range(RNG_SCENE, 0, 99);
      if (pick < 6)
        value = 0;
      else if (pick < 14)
        value = 65535 - rand_range(RNG_SCENE, 0, 3);
      else if (pick < 26)
        value = 2048 + rand_range(RNG_SCENE, 0, 2047);
      else if (pick < 42)
        value = near_mm + rand_range(RNG_SCENE, -40, 40);
      else
        value = rand_range(RNG_SCENE, 1, 65535);
      depth_pixel[frm_pixels[frame] + n] = value[15:0];
    end
  endfunction

  // Blocks of the rows by_lo to by_hi, in projection order. Within a row of
  // equal v_lo the columns go in pairs 256 pixels apart, so the lanes running
  // side by side read different words of the same depth banks.
  function automatic int paired_blocks(int frame, int pairs, int half, int by_lo, int by_hi, int init);
    cfg_t cfg;
    int   v_lo;
    int   v_hi;
    int   found_lo [$];
    int   found_hi [$];
    int   found_x [$];
    int   found_y [$];
    int   order [$];
    int   columns [$];
    int   pick;
    int   id;
    cfg = frm_cfg[frame];
    for (int by = by_lo; by <= by_hi; by++) begin
      columns.delete();
      for (int n = 0; n < half; n++)
        columns.push_back(n);
      while (columns.size() > pairs)
        columns.delete(rand_range(RNG_SCENE, 0, columns.size() - 1));
      foreach (columns[n]) begin
        for (int side = 0; side < 2; side++) begin
          if (block_rows(cfg, columns[n] - half + side * half, by, 0, v_lo, v_hi) > 0) begin
            found_lo.push_back(v_lo);
            found_hi.push_back(v_hi);
            found_x.push_back(columns[n] - half + side * half);
            found_y.push_back(by);
          end
        end
      end
    end
    for (int n = 0; n < found_lo.size(); n++)
      order.push_back(n);
    for (int a = 1; a < order.size(); a++) begin
      pick = order[a];
      for (int b = a; b > 0 && found_lo[order[b - 1]] > found_lo[pick]; b--) begin
        order[b] = order[b - 1];
        order[b - 1] = pick;
      end
    end
    foreach (order[n]) begin
      pick = order[n];
      id = add_block(frame, make_header(found_x[pick], found_y[pick], 0, found_lo[pick], found_hi[pick], n == 0),
                     n % 4, init, 0);
    end
    return order.size();
  endfunction

  // Camera with voxel columns 64 pixels apart, so that the voxels of a block
  // row share one tile column modulo eight and all ports read two banks.
  // Blocks of one block row go out in order of bz, two image rows apart, so
  // the lanes running side by side read different words of those banks.
  function automatic int bank_frame(int column);
    cfg_t cfg;
    int   frame;
    int   v_lo;
    int   v_hi;
    int   n;
    cfg = make_cfg(512, 64, 1'b0, 80.0, 8000.0, 200.0, 65535.0, rand_range(RNG_SCENE, 1, 65535), 65535, 0.0, 0.0,
                   0.0, 0.0, 0.0);
    cfg[CFG_FX] = q16(6400.0);
    cfg[CFG_CX] = q16(real'(8 * column + 3));
    cfg[CFG_CY] = q16(32.0);
    cfg[CFG_R00 + 5] = q16(10.0);
    cfg[CFG_R00 + 8] = q16(2.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth_wide(frame, 8000);
    n = 0;
    for (int by = -2; by <= 1; by++) begin
      for (int bz = 0; bz < 4; bz++) begin
        if (block_rows(cfg, 0, by, bz, v_lo, v_hi) > 0) begin
          void'(add_block(frame, make_header(0, by, bz, v_lo, v_hi, n == 0), n % 4, INIT_WIDE, 0));
          n = n + 1;
        end
      end
    end
    queue_depth(frame, 0, 0, 0);
    return n;
  endfunction

  // Row of the voxel (x, 7, 7) of the block, or -1 when an earlier voxel of
  // the block lies in the frame on that row or below it.
  function automatic int tail_row(cfg_t cfg, int bx, int by, int x);
    geom_t  geom;
    longint u;
    longint v;
    longint zh;
    longint top_v;
    longint top_u;
    geom = block_geom(cfg, make_header(bx, by, 0, 0, 0, 1'b0));
    if (!project(geom, x, 7, 7, top_u, top_v, zh) || top_u < 0 || top_u >= 64 || top_v < 0 || top_v >= 64)
      return -1;
    for (int n = 0; n < x + 504; n++)
      if (project(geom, n % 8, (n / 8) % 8, n / 64, u, v, zh) && u >= 0 && u < 64 && v >= top_v)
        return -1;
    return int'(top_v);
  endfunction

  // The voxel (6, 7, 7) needs a steeper tilt about x to rise above (7, 7, 6).
  function automatic cfg_t tail_cfg(int x);
    return make_cfg(64, 64, 1'b0, 4.0, 500.0, 64.0, 20.0, 8, 200, (x == 7) ? -0.2 : -0.6, 0.0, 0.2, 0.0, 0.0);
  endfunction

  // Blocks whose header rows hold only the voxel (7, 7, 7), the last voxel
  // of its pipe, so that voxel reads depth and goes through the update
  // alone after the rest of the block has left. One lane takes up to four
  // of them in a frame of its own, with the output path to itself.
  function automatic int tail_frame(int lane);
    cfg_t   cfg;
    int     frame;
    int     top_v;
    int     found_v [$];
    int     found_x [$];
    int     found_y [$];
    int     order [$];
    int     pick;
    cfg = tail_cfg(7);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 490, 0, 2, 0);
    for (int by = -8; by <= 7 && found_v.size() < 4 * lane + 4; by++) begin
      for (int bx = -8; bx <= 7 && found_v.size() < 4 * lane + 4; bx++) begin
        top_v = tail_row(cfg, bx, by, 7);
        if (top_v >= 0) begin
          found_v.push_back(top_v);
          found_x.push_back(bx);
          found_y.push_back(by);
        end
      end
    end
    for (int n = 4 * lane; n < found_v.size(); n++)
      order.push_back(n);
    for (int a = 1; a < order.size(); a++) begin
      pick = order[a];
      for (int b = a; b > 0 && found_v[order[b - 1]] > found_v[pick]; b--) begin
        order[b] = order[b - 1];
        order[b - 1] = pick;
      end
    end
    foreach (order[n]) begin
      pick = order[n];
      void'(add_block(frame, make_header(found_x[pick], found_y[pick], 0, found_v[pick], found_v[pick], n == 0), lane,
                      INIT_WIDE, 0));
    end
    queue_depth(frame, 0, 0, 0);
    return order.size();
  endfunction

  // One such block on each lane in a frame of their own. Each is the last
  // block of its lane in the frame, and the next frame start waits for its
  // write-back, so no later voxel enters its pipe while the last one is
  // updated.
  function automatic int tail_round(int round, int x);
    cfg_t cfg;
    int   frame;
    int   top_v;
    int   found_v [$];
    int   found_x [$];
    int   found_y [$];
    int   order [$];
    int   pick;
    cfg = tail_cfg(x);
    frame = new_frame(cfg, round == 0);
    fill_depth(frame, 490, 0, 2, 0);
    for (int by = -8; by <= 7 && found_v.size() < round + 4; by++) begin
      for (int bx = -8; bx <= 7 && found_v.size() < round + 4; bx++) begin
        top_v = tail_row(cfg, bx, by, x);
        if (top_v >= 0) begin
          found_v.push_back(top_v);
          found_x.push_back(bx);
          found_y.push_back(by);
        end
      end
    end
    for (int n = round; n < found_v.size(); n++)
      order.push_back(n);
    for (int a = 1; a < order.size(); a++) begin
      pick = order[a];
      for (int b = a; b > 0 && found_v[order[b - 1]] > found_v[pick]; b--) begin
        order[b] = order[b - 1];
        order[b - 1] = pick;
      end
    end
    foreach (order[n]) begin
      pick = order[n];
      void'(add_block(frame, make_header(found_x[pick], found_y[pick], 0, found_v[pick], found_v[pick], n == 0), n,
                      INIT_WIDE, 0));
    end
    queue_depth(frame, 0, 0, 0);
    return order.size();
  endfunction

  // Blocks whose header row holds only the voxels (0, 0, 7) and (1, 0, 7),
  // one depth read on each pipe. Retirement trails issue by the wait of the
  // first read after the pipe last ran empty, so only such a read reaches
  // retirement before its response. The stream pauses before every round,
  // which lets each lane run empty between its blocks, and 32 rounds put
  // that read on every reorder slot of every pipe.
  function automatic int drained_read_frame();
    cfg_t   cfg;
    int     frame;
    int     count;
    geom_t  geom;
    longint u;
    longint v;
    longint row;
    longint zh;
    cfg = make_cfg(64, 64, 1'b0, 4.0, 500.0, 5000.0, 300.0, 1000, 65535, 0.0, 0.0, 0.0, -2.0, 1.0);
    cfg[CFG_FY] = q16(12000.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth(frame, 560, 0, 8, 0);
    geom = block_geom(cfg, make_header(0, 0, 0, 0, 0, 1'b0));
    void'(project(geom, 0, 0, 7, u, row, zh));
    count = 0;
    for (int n = 0; n < 512; n++)
      if (project(geom, n % 8, (n / 8) % 8, n / 64, u, v, zh) && u >= 0 && u < 64 && v == row)
        count = count + 1;
    if (count != 2)
      fail(S_BENCH, $sformatf("drained read block has %0d voxels on row %0d", count, row));
    for (int round = 0; round < 32; round++) begin
      for (int l = 0; l < 4; l++) begin
        void'(add_block(frame, make_header(0, 0, 0, int'(row), int'(row), round == 0 && l == 0), l, INIT_WIDE,
                        (l == 0) ? 100 : 0));
      end
    end
    queue_depth(frame, 0, 0, 0);
    return 128;
  endfunction

  task automatic test_range();
    cfg_t cfg;
    int   frame;
    int   count;
    real  trunc_mm [4];
    int   w_obs [4];
    int   w_max [4];
    both_reset(32);
    full_rate();
    commit_after_capture = 1'b1;

    // truncation and weights at both ends of their ranges
    trunc_mm[0] = 65535.0;
    w_obs[0] = 65535;
    w_max[0] = 65535;
    trunc_mm[1] = 65535.0;
    w_obs[1] = rand_range(RNG_SCENE, 1, 300);
    w_max[1] = rand_range(RNG_SCENE, 30000, 65534);
    trunc_mm[2] = 3.0;
    w_obs[2] = rand_range(RNG_SCENE, 20000, 65535);
    w_max[2] = rand_range(RNG_SCENE, 1, 40);
    trunc_mm[3] = rand_real(RNG_SCENE, 500.0, 4000.0);
    w_obs[3] = 1;
    w_max[3] = 65535;

    // drained depth reads first, while every reorder slot still holds its reset value
    count = drained_read_frame();
    note($sformatf("drained depth reads: %0d blocks", count));
    run_scene(30000, "drained depth reads");
    check_counters("drained depth reads");

    // A frame of 512 x 64 pixels, 16 pixels a block, bank conflicts on every port
    for (int f = 0; f < 4; f++) begin
      note($sformatf("full-range depth and weights, frame %0d: TRUNC %0d mm, W_OBS %0d, W_MAX %0d", f,
                     int'(trunc_mm[f]), w_obs[f], w_max[f]));
      cfg = make_cfg(512, 64, 1'b0, 2.5, 500.0, 400.0, trunc_mm[f], w_obs[f], w_max[f], 0.0, 0.0, 0.0, 0.0, 0.0);
      frame = new_frame(cfg, 1'b1);
      fill_depth_wide(frame, 505);
      count = paired_blocks(frame, 6, 16, -2, 1, INIT_WIDE);
      queue_depth(frame, 0, 0, 0);
    end
    run_scene(60000, "full range");
    check_counters("full range");

    // every port on two banks
    for (int f = 0; f < 3; f++) begin
      count = bank_frame(4 + f);
      note($sformatf("bank conflicts on tile column %0d modulo 8: %0d blocks", 4 + f, count));
    end
    run_scene(40000, "bank conflicts");
    check_counters("bank conflicts");

    // the last voxel of each pipe updated alone
    for (int l = 0; l < 4; l++) begin
      count = tail_frame(l);
      note($sformatf("last voxel alone in its rows: %0d blocks on lane %0d", count, l));
      if (count < 3)
        fail(S_BENCH, $sformatf("tail scene of lane %0d has %0d blocks", l, count));
    end
    run_scene(20000, "last voxel alone");
    check_counters("last voxel alone");

    // The pipe clock gate tracks its blocks with counters that wrap at eight,
    // so eight frames in a row put a lone last voxel at every count.
    for (int r = 0; r < 8; r++) begin
      count = tail_round(r, 7);
      if (count != 4)
        fail(S_BENCH, $sformatf("tail round %0d has %0d blocks", r, count));
    end
    run_scene(30000, "last voxel alone at every block count");
    check_counters("last voxel alone at every block count");

    // the same for the last voxel of pipe 0, (6, 7, 7)
    for (int r = 0; r < 8; r++) begin
      count = tail_round(r, 6);
      if (count != 4)
        fail(S_BENCH, $sformatf("pipe 0 tail round %0d has %0d blocks", r, count));
    end
    run_scene(30000, "last voxel of pipe 0 alone at every block count");
    check_counters("last voxel of pipe 0 alone at every block count");

    // rows above 255 in a tall frame of window mode 1
    note("rows 256 and above, window mode 1");
    random_rate(5, 5, 80);
    cfg = make_cfg(64, 640, 1'b1, 2.5, 500.0, 400.0, 65535.0, 300, 65535, 0.0, 0.0, 0.0, 0.0, 0.0);
    frame = new_frame(cfg, 1'b1);
    fill_depth_wide(frame, 505);
    count = grid_blocks(frame, -2, 1, -4, 19, 0, 0, 40, 0, INIT_WIDE);
    queue_depth(frame, 0, 0, 0);
    run_scene(40000, "tall frame");
    check_counters("tall frame");
  endtask

  // TEST: COMMITS AT THE FRAME START
  function automatic cfg_t with_pose(cfg_t cfg, cfg_t pose);
    for (int n = CFG_R00; n < 20; n++)
      cfg[n] = pose[n];
    return cfg;
  endfunction

  // Voxels of a block that come out otherwise under cfg than under the
  // configuration of its own frame.
  function automatic int voxels_moved(int id, cfg_t cfg);
    logic [511:0][31:0] own;
    logic [511:0][31:0] other;
    int                 count;
    own = integrate(id, frm_cfg[blk_frame[id]]);
    other = integrate(id, cfg);
    count = 0;
    for (int n = 0; n < 512; n++)
      if (own[n] != other[n])
        count = count + 1;
    return count;
  endfunction

  function automatic bit depth_paused(int frame);
    return dq_data.size() > 0 && dq_frame[0] == frame && dq_gap[0] > 0;
  endfunction

  function automatic int clk_cycles(time from, time to);
    return int'((longint'(to) - longint'(from)) / longint'(2 * half_ps));
  endfunction

  task automatic write_word(input int index, input logic [31:0] value, output time accepted);
    reg_write(REG_SHADOW + 12'(4 * index), value);
    shadow_img[index] = value;
    accepted = (aw_edge > w_edge) ? aw_edge : w_edge;
  endtask

  // Polls CTRL until the held frame-start block has consumed the pending
  // commit, then writes the next pose and its commit at once, while STATUS
  // is polled until the block is captured. The pose goes from T2 down to
  // R00, so that the words broadcast last are written first.
  task automatic commit_after_snapshot(input cfg_t cfg, input bit commit_first, input string what);
    logic [31:0] data;
    bit          consumed;
    bit          gave_up;
    bit          held;
    time         pending_at;
    time         cleared_at;
    time         held_at;
    time         first_at;
    time         commit_at;
    time         accepted;
    int          order [$];
    bit          early;

    // write order
    if (commit_first)
      order.push_back(-1);
    for (int n = 19; n >= CFG_R00; n--) begin
      if (shadow_img[n] !== cfg[n])
        order.push_back(n);
      if (n == CFG_T0 && !commit_first)
        order.push_back(-1);
    end

    consumed = 1'b0;
    gave_up = 1'b0;
    held = 1'b1;
    pending_at = 0;
    held_at = 0;
    fork
      begin
        for (int n = 0; n < 3000 && !consumed; n++) begin
          reg_read(REG_CTRL, data);
          if (data[0] == 1'b0) begin
            consumed = 1'b1;
            cleared_at = ar_edge;
          end else begin
            pending_at = ar_edge;
          end
        end
        if (!consumed) begin
          gave_up = 1'b1;
          fail(S_COMMIT_FS, $sformatf("%s: CTRL.COMMIT never cleared", what));
        end
        for (int n = 0; n < 3000 && held && consumed; n++) begin
          reg_read(REG_STATUS, data);
          if (data[2] == 1'b1)
            held_at = ar_edge;
          else
            held = 1'b0;
        end
      end
      begin
        wait (consumed || gave_up || sw_rule_snapshot);
        foreach (order[n]) begin
          if (order[n] < 0) begin
            commit();
            commit_at = (aw_edge > w_edge) ? aw_edge : w_edge;
            accepted = commit_at;
          end else begin
            write_word(order[n], cfg[order[n]], accepted);
          end
          if (n == 0)
            first_at = accepted;
        end
      end
    join
    if (gave_up)
      return;

    // FRAME_HOLD is mirrored within 4 aclk cycles, so a write accepted that
    // long before a read that still shows it came before the capture.
    early = 1'b0;
    if (first_at + 8 * 2 * half_ps <= held_at)
      early = 1'b1;
    note($sformatf("%s: CTRL.COMMIT read set at %0d and clear at %0d", what, clk_cycles(0, pending_at),
                   clk_cycles(0, cleared_at)));
    note($sformatf("%s: first write, commit and last read of FRAME_HOLD set %0d, %0d and %0d cycles after the first",
                   what, clk_cycles(pending_at, first_at), clk_cycles(pending_at, commit_at),
                   clk_cycles(pending_at, held_at)));
    if (held || !early)
      fail(S_BENCH, $sformatf("%s: the first write after the snapshot was not accepted while the block was held", what));
    reg_expect(REG_CTRL, 32'h1, 32'h1, S_COMMIT_LATE, {what, ": the commit written after the snapshot"});
  endtask

  task automatic test_commits();
    cfg_t        cfg [4];
    int          frame [4];
    int          first [5];
    int          held;
    int          pause_row;
    int          low_row;
    int          moved;
    int          mixed;
    int          bad;
    cfg_t        other;
    full_rate();
    both_reset(32);
    axi_fast = 1'b1;

    // four frames: a new frame size, intrinsics and pose at the first frame
    // start, then only new poses
    cfg[0] = plain_cfg(64, 64, 1'b0);
    cfg[1] = make_cfg(96, 72, 1'b0, 4.0, 450.0, 70.0, 20.0, 8, 200, -0.08, 0.06, 0.02, -4.0, 3.0);
    cfg[2] = with_pose(cfg[1], make_cfg(96, 72, 1'b0, 4.0, 475.0, 70.0, 20.0, 8, 200, 0.05, -0.03, -0.04, 6.0, -5.0));
    cfg[3] = with_pose(cfg[1], make_cfg(96, 72, 1'b0, 4.0, 440.0, 70.0, 20.0, 8, 200, 0.02, 0.09, 0.05, -2.0, -6.0));
    for (int f = 0; f < 4; f++) begin
      frame[f] = new_frame(cfg[f], 1'b0);
      fill_depth(frame[f], (f == 0) ? 500 : 460, 2, 2, 2);
      first[f] = blk_header.size();
      if (f == 0)
        void'(grid_blocks(frame[f], -3, 3, 1, 8, 0, 0, 5, 0, INIT_RANDOM));
      else if (f == 1)
        void'(grid_blocks(frame[f], -3, 3, -7, 0, 0, 0, 6, 1, INIT_RANDOM));
      else
        void'(grid_blocks(frame[f], -3, 3, -8, 8, 0, 0, 5, f, INIT_RANDOM));
    end
    first[4] = blk_header.size();
    held = first[1];

    // Frame 0 keeps its last rows back until the commit of frame 1 is written.
    pause_row = 0;
    low_row = 1 << 20;
    for (int id = first[0]; id < first[1]; id++) begin
      if (header_v_hi(blk_header[id]) > pause_row)
        pause_row = header_v_hi(blk_header[id]);
      if (header_v_lo(blk_header[id]) < low_row)
        low_row = header_v_lo(blk_header[id]);
    end
    queue_depth(frame[0], 0, pause_row, 1000000);
    for (int f = 1; f < 4; f++)
      queue_depth(frame[f], 0, 0, 0);

    // scene checks
    if (header_v_lo(blk_header[held]) >= low_row)
      fail(S_BENCH, "commits: the held block's rows do not lie above every row of frame 0");
    if (frame_width(cfg[1]) == frame_width(cfg[0]))
      fail(S_BENCH, "commits: frames 0 and 1 have one width");
    for (int f = 1; f < 4; f++) begin
      moved = 0;
      mixed = 0;
      for (int id = first[f]; id < first[f + 1]; id++) begin
        bad = voxels_moved(id, with_pose(cfg[f], cfg[f - 1]));
        if (bad == 0)
          fail(S_BENCH, $sformatf("commits: block %0d of frame %0d comes out alike under the previous pose", id, f));
        moved = moved + bad;
        other = cfg[f];
        for (int n = CFG_T0; n < 20; n++)
          other[n] = cfg[(f == 3) ? 2 : f + 1][n];
        mixed = mixed + voxels_moved(id, other);
      end
      note($sformatf("commits: frame %0d, %0d blocks, voxels moved by the previous pose %0d, by other T words %0d", f,
                     first[f + 1] - first[f], moved, mixed));
      if (mixed == 0)
        fail(S_BENCH, $sformatf("commits: frame %0d comes out alike with the T words of another pose", f));
    end

    // frame 0 after the reset
    write_shadow(cfg[0]);
    commit();
    wait_commit_applied(400);
    frames_released = frame[1] + 1;

    // commit written while the frame-start block of frame 1 is held
    note($sformatf("commits: frame 1 start held while frame 0 waits for row %0d", pause_row));
    wait (frm_sent[frame[1]] > 0 || hung);
    while (!depth_paused(frame[0]) && !hung)
      @(negedge clk);
    wait_clk(24);
    reg_expect(REG_STATUS, 32'hF, 32'hD, S_STATUS, "commits: frame 1 start held, nothing pending");
    write_shadow(cfg[1]);
    commit();
    reg_expect(REG_STATUS, 32'hF, 32'hF, S_COMMIT_HS, "commits: commit written while frame 1 start is held");
    if (!depth_paused(frame[0]))
      fail(S_BENCH, "commits: frame 0 got its last rows before the commit of frame 1 was read back");
    foreach (dq_gap[n])
      if (dq_gap[n] > 1000)
        dq_gap[n] = 0;

    // commit first, during the broadcast of frame 1
    commit_after_snapshot(cfg[2], 1'b1, "commits: frame 1 start");
    frames_released = frame[2] + 1;

    // T words first, during the broadcast of frame 2
    commit_after_snapshot(cfg[3], 1'b0, "commits: frame 2 start");
    frames_released = frame[3] + 1;
    wait_commit_applied(400);
    wait_drain(20000, "commits");

    // results per frame
    for (int f = 1; f < 4; f++) begin
      bad = 0;
      for (int id = first[f]; id < first[f + 1]; id++)
        if (blk_bad[id] != 0 || blk_seen_err[id] != 0)
          bad = bad + 1;
      if (bad != 0)
        fail(S_SNAPSHOT, $sformatf("commits: %0d of %0d blocks of frame %0d not integrated with exactly its own pose",
                                   bad, first[f + 1] - first[f], f));
    end
    if (blk_seen_err[held] != 0 || blk_bad[held] != 0)
      fail(S_FRAME_ORDER, $sformatf("commits: held block %0d err %0d with %0d beats off frame 1's configuration", held,
                                    blk_seen_err[held], blk_bad[held]));
    note($sformatf("commits: di_sof of frame 1 taken at %0d, held block out from %0d", frm_depth_start[frame[1]],
                   blk_out_first[held]));
    axi_fast = 1'b0;
    check_counters("commits");
  endtask

  // TEST: ONE DEPTH FRAME FOR EVERY BLOCK FRAME
  // A frame of blocks from one band of grid rows, on random lanes, with a
  // depth plane of its own. Flagged frames stretch every header to
  // v_hi = v_lo + 100, which no window holds.
  function automatic int plane_frame(cfg_t cfg, bit commit, int depth_mm, int noise_mm, int by_lo, int by_hi,
                                     int count, bit flagged);
    int frame;
    int first;
    frame = new_frame(cfg, commit);
    fill_depth(frame, depth_mm, 0, noise_mm, 0);
    first = blk_header.size();
    if (grid_blocks(frame, -3, 3, by_lo, by_hi, 0, 0, count, -1, INIT_RANDOM) != count)
      fail(S_BENCH, $sformatf("pairing: frame %0d has fewer than %0d blocks", frame, count));
    if (flagged)
      for (int id = first; id < blk_header.size(); id++)
        set_rows(id, header_v_lo(blk_header[id]), header_v_lo(blk_header[id]) + 100);
    return frame;
  endfunction

  // Depth frame, from four frames back to one ahead, whose integration gives
  // the checksum of the block's output, or -1.
  function automatic int depth_used(int id);
    logic [511:0][31:0] voxels;
    logic [31:0]        sum;
    int                 frame;
    frame = blk_frame[id];
    for (int f = frame + 1; f >= frame - 4; f--) begin
      if (f >= 0 && f < frm_cfg.size() && frm_cfg[f][CFG_FRAME] == frm_cfg[frame][CFG_FRAME]) begin
        voxels = integrate_depth(id, frm_cfg[frame], f);
        sum = 32'd0;
        for (int n = 0; n < 512; n++)
          sum = sum + voxels[n] * 32'(n + 1);
        if (sum == blk_sum_out[id])
          return f;
      end
    end
    return -1;
  endfunction

  // Blocks of a frame that must tell its depth frame from the one before.
  function automatic void check_scene_depth(int frame);
    logic [511:0][31:0] own;
    logic [511:0][31:0] other;
    foreach (blk_frame[id]) begin
      if (blk_frame[id] == frame) begin
        own = integrate_depth(id, frm_cfg[frame], frame);
        other = integrate_depth(id, frm_cfg[frame], frame - 1);
        if (own == other)
          fail(S_BENCH, $sformatf("pairing: block %0d of frame %0d comes out alike under depth frame %0d", id, frame,
                                  frame - 1));
      end
    end
  endfunction

  // One summary line for a frame integrated against another depth frame.
  // Blocks flagged by their own rows read no depth and are left out.
  function automatic void check_pairing(int frame);
    int count;
    int off;
    int used;
    int other;
    count = 0;
    off = 0;
    other = -1;
    foreach (blk_frame[id]) begin
      if (blk_frame[id] == frame && !header_rule2(frm_cfg[frame], blk_header[id])) begin
        count = count + 1;
        if (blk_out_done[id] < 0 || blk_bad[id] != 0 || blk_flag_out[id] != 0) begin
          off = off + 1;
          used = depth_used(id);
          if (used != frame)
            other = used;
        end
      end
    end
    if (off != 0)
      fail(S_PAIRING, $sformatf("frame %0d: %0d of %0d blocks not integrated against depth frame %0d%s", frame, off,
                                count, frame, (other >= 0) ? $sformatf(", but against depth frame %0d", other) : ""));
  endfunction

  task automatic test_pairing();
    cfg_t cfg;
    int   first;
    int   lead;
    int   f0;
    int   f1;
    int   f2;
    int   a;
    int   b1;
    int   b2;
    int   c;
    int   e1;
    int   e2;
    int   e3;
    int   g;
    int   h;
    int   e1_header;

    // A normal frame with its depth on time, a flagged frame, then two
    // normal frames. The depth of the last three comes 200 cycles after the
    // frame start that follows the flagged frame.
    note("pairing: flagged 512 x 200 frame, its depth frame after the next frame start");
    full_rate();
    both_reset(32);
    cfg = make_cfg(512, 200, 1'b0, 4.0, 900.0, 500.0, 30.0, 8, 200, 0.0, 0.0, 0.0, 0.0, 0.0);
    lead = plane_frame(cfg, 1'b1, 910, 0, -1, -1, 6, 1'b0);
    queue_depth(lead, 0, 0, 0);
    f0 = plane_frame(cfg, 1'b0, 928, 0, -1, -1, 6, 1'b1);
    f1 = plane_frame(cfg, 1'b0, 1200, 0, -1, -1, 6, 1'b0);
    f2 = plane_frame(cfg, 1'b0, 915, 0, -1, 0, 6, 1'b0);
    check_scene_depth(f1);
    check_scene_depth(f2);
    fork
      run_scene(60000, "pairing, late depth");
      begin
        wait (frm_sent[f1] > 0);
        wait_clk(200);
        queue_depth(f0, 0, 0, 0);
        queue_depth(f1, 0, 0, 0);
        queue_depth(f2, 0, 0, 0);
      end
    join
    check_pairing(lead);
    check_pairing(f1);
    check_pairing(f2);
    check_counters("pairing, late depth");

    // Runs of two and three flagged frames. The first run's depth comes
    // after the next frame start; in the second, the first flagged frame's
    // depth comes before its blocks and the others' after the next frame start.
    note("pairing: two and three flagged frames in a row, depth late and early");
    random_rate(5, 0, 90);
    both_reset(32);
    cfg = plain_cfg(64, 48, 1'b0);
    a = plane_frame(cfg, 1'b1, 512, 2, -12, 12, 4, 1'b0);
    b1 = plane_frame(cfg, 1'b0, 524, 2, -12, 12, 3, 1'b1);
    b2 = plane_frame(cfg, 1'b0, 506, 2, -12, 12, 3, 1'b1);
    c = plane_frame(cfg, 1'b0, 518, 2, -12, 12, 4, 1'b0);
    first = blk_header.size();
    e1 = plane_frame(cfg, 1'b0, 530, 2, -12, 12, 3, 1'b1);
    blk_pause[first] = 2000;
    e2 = plane_frame(cfg, 1'b0, 500, 2, -12, 12, 2, 1'b1);
    e3 = plane_frame(cfg, 1'b0, 526, 2, -12, 12, 3, 1'b1);
    g = plane_frame(cfg, 1'b0, 509, 2, -12, 12, 4, 1'b0);
    h = plane_frame(cfg, 1'b0, 521, 2, -12, 12, 4, 1'b0);
    check_scene_depth(c);
    check_scene_depth(g);
    check_scene_depth(h);
    queue_depth(a, 0, 0, 0);
    e1_header = -1;
    fork
      run_scene(40000, "pairing, flagged runs");
      begin
        wait (frm_sent[c] > 0);
        wait_clk(200);
        queue_depth(b1, 0, 0, 0);
        queue_depth(b2, 0, 0, 0);
        queue_depth(c, 0, 0, 0);
        queue_depth(e1, 0, 0, 0);
        wait (frm_sent[e1] > 0);
        e1_header = cycle;
        wait (frm_sent[g] > 0);
        wait_clk(200);
        queue_depth(e2, 0, 0, 0);
        queue_depth(e3, 0, 0, 0);
        queue_depth(g, 0, 0, 0);
        queue_depth(h, 0, 0, 0);
      end
    join
    note($sformatf("pairing: depth frame %0d offered at %0d, its first header at %0d", e1, frm_depth_offer[e1],
                   e1_header));
    // The early offer relies on the depth frames ahead of it going in at
    // stream rate, which a design that pairs them wrongly may not do.
    if (frm_depth_offer[e1] < 0 || frm_depth_offer[e1] >= e1_header) begin
      if (failures == 0)
        fail(S_BENCH, "pairing: the early depth frame was not offered before its frame's first header");
      else
        note("pairing: the early depth frame was not offered before its frame's first header");
    end
    check_pairing(a);
    check_pairing(c);
    check_pairing(g);
    check_pairing(h);
    check_counters("pairing, flagged runs");
  endtask

  // TEST: ACLK RESET ACROSS A COMMIT DECISION
  // One frame-start block on lane 0, rows 27 to 36, with its own depth
  // frame, expected on cfg or on other.
  function automatic int single_frame(cfg_t cfg, cfg_t other, bit either);
    int frame;
    int id;
    int v_lo;
    int v_hi;
    frame = new_frame(cfg, 1'b0);
    frm_cfg_alt[frame] = other;
    frm_has_alt[frame] = either;
    fill_depth(frame, 500, 2, 2, 3);
    if (block_rows(cfg, 0, 0, 0, v_lo, v_hi) == 0)
      fail(S_BENCH, "commit reset: the block lies outside the frame");
    id = add_block(frame, make_header(0, 0, 0, v_lo, v_hi, 1'b1), 0, INIT_RANDOM, 0);
    if (either && voxels_moved(id, other) == 0)
      fail(S_BENCH, $sformatf("commit reset: block %0d comes out alike under both sets", id));
    queue_depth(frame, 0, 0, 0);
    return id;
  endfunction

  function automatic int set_index(cfg_t cfg, cfg_t sets [3]);
    for (int n = 0; n < 3; n++)
      if (cfg == sets[n])
        return n;
    return -1;
  endfunction

  // Set a sweep block ran on; its frame's own set while it is not out.
  function automatic int set_used(int id, cfg_t sets [3]);
    if (blk_set[id] == 1)
      return set_index(frm_cfg_alt[blk_frame[id]], sets);
    return set_index(frm_cfg[blk_frame[id]], sets);
  endfunction

  // The second set of a frame is the one its predecessor ran on, known
  // only once that block is out; the expected voxels follow it.
  function automatic void set_old(int id, cfg_t cfg);
    frm_cfg_alt[blk_frame[id]] = cfg;
    compute_block(id);
    if (voxels_moved(id, cfg) == 0)
      fail(S_BENCH, $sformatf("commit reset: block %0d comes out alike under both sets", id));
  endfunction

  task automatic test_commit_reset();
    localparam int SWEEP_STEPS = 95;
    localparam int SWEEP_AFTER = 14;     // steps after FRAME_HOLD is read clear in the unreset frame
    localparam int AT_ONCE_STEPS = 24;
    cfg_t        sets [3];
    cfg_t        next;
    int          first;
    int          prev;
    int          id;
    int          old;
    int          start;
    int          hold_clear;
    bit          held;
    int          sweep_first;
    int          resp;
    int          on_old;
    int          on_new;
    int          inactive;
    bit          ready_seen;
    string       pattern;
    logic [31:0] status;
    full_rate();
    both_reset(32);
    axi_fast = 1'b1;

    // three sets that differ in TRUNC, TRUNC_RCP and WEIGHT only
    sets[0] = make_cfg(64, 64, 1'b0, 4.0, 500.0, 160.0, 20.0, 8, 200, 0.05, -0.04, 0.03, 3.0, -14.0);
    sets[1] = sets[0];
    sets[1][CFG_TRUNC] = q16(7.5);
    sets[1][CFG_TRCP] = 32'((64'sh8000_0000_0000) / unsigned32(sets[1][CFG_TRUNC]));
    sets[1][CFG_WEIGHT] = {16'd7, 16'd3};
    sets[2] = sets[0];
    sets[2][CFG_TRUNC] = q16(45.0);
    sets[2][CFG_TRCP] = 32'((64'sh8000_0000_0000) / unsigned32(sets[2][CFG_TRUNC]));
    sets[2][CFG_WEIGHT] = {16'd1000, 16'd20};

    // set A applied at once, and a first frame on it
    write_shadow(sets[0]);
    commit();
    wait_commit_applied(400);
    first = single_frame(sets[0], sets[0], 1'b0);
    frames_released = frm_cfg.size();

    // Each frame, a new set and a commit are written once the block ahead
    // has gone in, and its own block is held until that one has written
    // back. A frame on set B without a reset gives the cycle at which
    // FRAME_HOLD reads clear, counted from the last input beat of the
    // block ahead.
    wait (blk_in_done[first] >= 0);
    start = blk_in_done[first];
    prev = single_frame(sets[1], sets[0], 1'b0);
    write_shadow(sets[1]);
    commit();
    commit_outstanding = 1'b0;
    frames_released = frm_cfg.size();
    wait (frm_sent[blk_frame[prev]] > 0);
    held = 1'b0;
    hold_clear = -1;
    for (int n = 0; n < 400 && hold_clear < 0; n++) begin
      reg_read(REG_STATUS, status);
      if (status[2])
        held = 1'b1;
      else if (held)
        hold_clear = clk_cycles(0, ar_edge) - start;
    end
    if (hold_clear < 0)
      fail(S_BENCH, "commit reset: FRAME_HOLD never read set and then clear for the frame on set B");

    // FRAME_HOLD clears after the snapshot, the broadcast, the restart and
    // the mirror delay, and aresetn takes a few aclk cycles to clear CTRL,
    // so the sweep runs from 80 cycles before that read to 14 after it,
    // one clk cycle a frame.
    sweep_first = hold_clear + SWEEP_AFTER - SWEEP_STEPS + 1;
    note($sformatf("commit reset: FRAME_HOLD clear %0d cycles after the block ahead went in, aresetn from %0d to %0d",
                   hold_clear, sweep_first, sweep_first + SWEEP_STEPS - 1));
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      wait (blk_in_done[prev] >= 0);
      start = blk_in_done[prev];

      // The block ahead runs on its own set or on the one before it, and
      // the new set is the third, so every frame has a decision to show.
      wait (blk_out_done[prev - 1] >= 0);
      old = set_used(prev - 1, sets);
      if (frm_has_alt[blk_frame[prev]])
        set_old(prev, sets[old]);
      next = sets[3 - old - set_index(frm_cfg[blk_frame[prev]], sets)];
      id = single_frame(next, frm_cfg[blk_frame[prev]], 1'b1);
      write_shadow(next);
      commit();
      commit_outstanding = 1'b0;
      frames_released = frm_cfg.size();
      if (cycle >= start + sweep_first + step)
        fail(S_BENCH, $sformatf("commit reset: step %0d, the writes ended %0d cycles after the block ahead went in",
                                step, cycle - start));
      while (cycle < start + sweep_first + step)
        @(negedge clk);
      aclk_reset(16);
      prev = id;
    end
    wait (blk_out_done[prev - 1] >= 0 || hung);
    set_old(prev, sets[set_used(prev - 1, sets)]);
    wait_drain(20000, "commit reset");

    // results per frame
    on_old = 0;
    on_new = 0;
    pattern = "";
    for (int n = 0; n < SWEEP_STEPS; n++) begin
      id = prev - SWEEP_STEPS + 1 + n;
      if (blk_flag_out[id] != 0 || blk_set[id] < 0) begin
        pattern = {pattern, "x"};
        fail(S_ARST_COMMIT, $sformatf("commit reset: aresetn %0d cycles after the block ahead went in, block %0d err %0d, on neither set",
                                      sweep_first + n, id, blk_flag_out[id]));
      end else if (blk_set[id] == 0) begin
        pattern = {pattern, "n"};
        on_new = on_new + 1;
      end else begin
        pattern = {pattern, "o"};
        on_old = on_old + 1;
      end
    end
    note($sformatf("commit reset: %0d frames on the committed set (n), %0d on the old one (o): %s", on_new, on_old,
                   pattern));
    check_counters("commit reset");

    // A commit applied at once after a clk reset, against aresetn at each
    // cycle from the rise of awvalid of the commit write on. The write
    // handshakes within two cycles, the pin reset reaches the slave within
    // 4 aclk cycles, and the commit crosses and is applied soon after, so
    // 24 offsets cover every order of the three.
    note("commit reset: aresetn across a commit applied at once");
    inactive = 0;
    for (int offset = 0; offset < AT_ONCE_STEPS; offset++) begin
      clk_reset(32);
      wait_clk(24);
      next = sets[offset % 3];
      write_shadow(next);
      fork
        axi_write(REG_CTRL, 32'h1, 4'hF, resp);
        begin
          wait (s_axi_awvalid === 1'b1);
          wait_clk(offset);
          aclk_reset(16);
        end
      join
      commit_outstanding = 1'b0;
      wait_clk(60);
      reg_read(REG_STATUS, status);
      id = single_frame(next, next, 1'b0);
      frames_released = frm_cfg.size();
      if (status[0] !== 1'b1) begin
        inactive = inactive + 1;
        start = src_beats;
        ready_seen = 1'b0;
        for (int n = 0; n < 200; n++) begin
          @(negedge clk);
          if (bi_ready !== 4'd0 || di_ready !== 1'b0)
            ready_seen = 1'b1;
        end
        if (ready_seen || src_beats != start)
          fail(S_NOT_ACTIVE, $sformatf("commit reset: offset %0d, ACTIVE_VALID 0 after aresetn but bi_ready or di_ready high",
                                       offset));
        write_shadow(next);
        commit();
        commit_outstanding = 1'b0;
      end
      wait_drain(4000, "commit reset, at once");
      if (blk_flag_out[id] != 0 || blk_bad[id] != 0)
        fail(S_ARST_COMMIT, $sformatf("commit reset: aresetn %0d cycles into a commit applied at once, ACTIVE_VALID %0d, block %0d err %0d with %0d beats off the committed set",
                                      offset, status[0], id, blk_flag_out[id], blk_bad[id]));
    end
    note($sformatf("commit reset: %0d of %0d commits applied at once were cleared by aresetn", inactive,
                   AT_ONCE_STEPS));
    axi_fast = 1'b0;
    check_counters("commit reset, at once");
  endtask

  // TEST: BLOCK FRAMES AHEAD OF THEIR DEPTH FRAMES
  localparam int DEPTH_LAG = 7;       // block frames that may start ahead of their depth frames
  localparam int HOLD_WATCH = 4000;   // cycles the held frame start is watched

  function automatic int frame_blocks_out(int frame);
    int count;
    count = 0;
    foreach (blk_frame[id])
      if (blk_frame[id] == frame && blk_out_done[id] >= 0)
        count = count + 1;
    return count;
  endfunction

  task automatic test_lag();
    cfg_t        cfg;
    int          lead;
    int          ahead [$];
    int          last;
    int          first;
    int          held;
    int          after;
    int          start;
    int          beats;
    int          errors;
    int          reads;
    int          hold_reads;
    logic [31:0] data;

    // A normal frame with its depth, DEPTH_LAG flagged frames with no depth
    // offered, then the held frame and a normal one.
    note($sformatf("lag: %0d flagged 64 x 48 frames with no depth frame offered", DEPTH_LAG));
    random_rate(5, 0, 90);
    both_reset(32);
    cfg = plain_cfg(64, 48, 1'b0);
    lead = plane_frame(cfg, 1'b1, 512, 2, -12, 12, 4, 1'b0);
    queue_depth(lead, 0, 0, 0);
    for (int n = 0; n < DEPTH_LAG; n++)
      ahead.push_back(plane_frame(cfg, 1'b0, 536 + 6 * n, 2, -12, 12, 3, 1'b1));
    last = ahead[DEPTH_LAG - 1];

    // The held frame opens with a flagged block, which is admitted at once
    // and comes out without depth if its header is captured.
    first = blk_header.size();
    held = plane_frame(cfg, 1'b0, 509, 2, -12, 12, 4, 1'b0);
    set_rows(first, header_v_lo(blk_header[first]), header_v_lo(blk_header[first]) + 100);
    after = plane_frame(cfg, 1'b0, 523, 2, -12, 12, 4, 1'b0);
    check_scene_depth(held);
    check_scene_depth(after);

    fork
      run_scene(60000, "lag");
      begin
        hold_watch = 1'b1;

        // last flagged frame, DEPTH_LAG - 1 frames ahead
        start = cycle;
        while (frame_blocks_out(last) < frm_blocks[last] && cycle - start < 20000)
          @(negedge clk);
        if (frame_blocks_out(last) < frm_blocks[last])
          fail(S_LAG_FREE, $sformatf("lag: frame %0d, %0d frames ahead of their depth, has %0d of %0d blocks out",
                                     last, DEPTH_LAG - 1, frame_blocks_out(last), frm_blocks[last]));

        // held frame start
        start = cycle;
        while (frm_sent[held] == 0 && cycle - start < 3000)
          @(negedge clk);
        if (frm_sent[held] == 0)
          fail(S_LAG_HOLD, $sformatf("lag: frame-start header of frame %0d not taken in %0d cycles", held,
                                     cycle - start));
        wait_clk(32);
        beats = out_beats;
        errors = err_blocks_model;
        reads = 0;
        hold_reads = 0;
        start = cycle;
        while (cycle - start < HOLD_WATCH) begin
          reg_read(REG_STATUS, data);
          reads = reads + 1;
          if (data[2])
            hold_reads = hold_reads + 1;
          repeat (32) @(posedge aclk);
        end
        if (hold_reads != reads)
          fail(S_LAG_HOLD, $sformatf("lag: STATUS.FRAME_HOLD read 1 in %0d of %0d reads over %0d cycles, %0d ahead",
                                     hold_reads, reads, cycle - start, DEPTH_LAG));
        if (out_beats != beats)
          fail(S_LAG_HOLD, $sformatf("lag: %0d output beats while frame %0d should be held", out_beats - beats, held));
        reg_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'(errors), S_LAG_HOLD,
                   $sformatf("lag: ERROR_BLOCKS with the flagged header of frame %0d held", held));
        note($sformatf("lag: frame %0d watched for %0d cycles, FRAME_HOLD 1 in %0d of %0d reads", held, cycle - start,
                       hold_reads, reads));

        // every depth frame in order
        hold_watch = 1'b0;
        foreach (ahead[n])
          queue_depth(ahead[n], 0, 0, 0);
        queue_depth(held, 0, 0, 0);
        queue_depth(after, 0, 0, 0);
      end
    join
    check_pairing(lead);
    check_pairing(held);
    check_pairing(after);
    check_counters("lag");
  endtask

  // TEST: FLAGGED FIRST FRAME AFTER A RESET
  // A flagged frame first, its depth offered 200 cycles after the next frame
  // start, then two normal frames.
  task automatic flagged_first_scene(input cfg_t cfg, input int depth_mm, input string what);
    int flagged;
    int next;
    int last;
    int next_header;
    flagged = plane_frame(cfg, 1'b1, depth_mm, 2, -12, 12, 3, 1'b1);
    next = plane_frame(cfg, 1'b0, depth_mm + 14, 2, -12, 12, 4, 1'b0);
    last = plane_frame(cfg, 1'b0, depth_mm - 9, 2, -12, 12, 4, 1'b0);
    check_scene_depth(next);
    check_scene_depth(last);
    fork
      run_scene(40000, what);
      begin
        wait (frm_sent[next] > 0);
        next_header = cycle;
        wait_clk(200);
        queue_depth(flagged, 0, 0, 0);
        queue_depth(next, 0, 0, 0);
        queue_depth(last, 0, 0, 0);
      end
    join
    note($sformatf("%s: depth frame %0d offered at %0d, the next frame's first header at %0d", what, flagged,
                   frm_depth_offer[flagged], next_header));
    check_pairing(next);
    check_pairing(last);
    check_counters(what);
  endtask

  task automatic test_flagged_first();
    cfg_t cfg;

    // both domains
    note("flagged first: flagged frame first after both resets, its depth late");
    random_rate(5, 0, 90);
    both_reset(32);
    flagged_first_scene(plain_cfg(64, 48, 1'b0), 512, "flagged first, both resets");

    // rst_n alone, then a commit of another set
    note("flagged first: flagged frame first after rst_n alone and a new commit, its depth late");
    clk_reset(32);
    wait_clk(24);
    cfg = plain_cfg(64, 56, 1'b0);
    cfg[CFG_WEIGHT] = {16'd150, 16'd5};
    flagged_first_scene(cfg, 530, "flagged first, rst_n alone");
  endtask

  // RUN
  task automatic finish_run();
    int ambiguous;
    finished = 1'b1;
    if (test_name == "workload" && !figure_printed)
      $display("FIGURE throughput_permille 0");
    ambiguous = 0;
    foreach (blk_err[n])
      if (blk_err[n] == ERR_EITHER && blk_seen_err[n] >= 0)
        ambiguous = ambiguous + 1;
    $display("[%0d] %s: %0d blocks out, %0d error-flagged, %0d with err taken from the design, %0d failures", cycle,
             run_name, blocks_out_model, err_blocks_model, ambiguous, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "random":   test_random();
      "frames":   test_frames();
      "window":   test_window();
      "discard":  test_discard();
      "restart":  test_restart();
      "resets":   test_resets();
      "crossing": test_crossing();
      "axi":      test_axi();
      "range":    test_range();
      "commits":  test_commits();
      "pairing":  test_pairing();
      "commit_reset": test_commit_reset();
      "lag":      test_lag();
      "flagged_first": test_flagged_first();
      default:    fail(S_BENCH, {"unknown test ", name});
    endcase
  endtask

  initial begin
    int first_char;
    test_name = "workload";
    seed = 1;
    max_cycles = 150000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run_name = $test$plusargs("seed=") ? $sformatf("%s seed %0d", test_name, seed) : test_name;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("depth_hold_limit=%d", held_limit));
    for (int n = 0; n < 8; n++)
      rng[n] = new(64'h9E37_79B9_7F4A_7C15 * 64'(longint'(seed) * 8 + longint'(n) + 1) ^ 64'hD1B5_4A32_D192_ED03);
    src_rule_frame = $test$plusargs("break_frame_rule");
    src_rule_permit = $test$plusargs("break_permit_rule");
    sw_rule_snapshot = $test$plusargs("break_snapshot_rule");
    for (int l = 0; l < 4; l++)
      first_ready[l] = -1;
    first_beat = -1;
    held_frame = -1;
    bo_ready_pct = 100;
    src_last_lane = 3;
    first_after_reset = 1'b1;
    tp_first = -1;
    tp_last = -1;
    $display("test %s seed %0d period %0d units a half cycle", test_name, seed, half_ps);
    // A run can name several tests, separated by commas, which go in turn.
    first_char = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == ",") begin
        run_test(test_name.substr(first_char, n - 1));
        first_char = n + 1;
      end
    end
    wait_clk(20);
    if (blocks_pending() != 0)
      fail(S_OUT_BLOCK, $sformatf("%0d blocks outstanding at the end", blocks_pending()));
    finish_run();
  end

endmodule
