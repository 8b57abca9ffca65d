// Reference voxel arithmetic, workload hash and random numbers of the testbench.
package tsdf_tb_pkg;

  // CONFIGURATION WORDS
  typedef logic [19:0][31:0] cfg_t;

  localparam int CFG_FRAME  = 0;
  localparam int CFG_TRUNC  = 1;
  localparam int CFG_TRCP   = 2;
  localparam int CFG_WEIGHT = 3;
  localparam int CFG_FX     = 4;
  localparam int CFG_FY     = 5;
  localparam int CFG_CX     = 6;
  localparam int CFG_CY     = 7;
  localparam int CFG_R00    = 8;
  localparam int CFG_T0     = 17;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ERROR        = 12'h00C;
  localparam logic [11:0] REG_BLOCKS_OUT   = 12'h010;
  localparam logic [11:0] REG_ERROR_BLOCKS = 12'h014;
  localparam logic [11:0] REG_SHADOW       = 12'h020;
  localparam logic [31:0] ID_VALUE         = 32'h5453_4446;
  localparam logic [31:0] FRAME_MASK       = 32'h83FF_03FF;

  // HEADER FIELDS
  function automatic logic [56:0] make_header(int bx, int by, int bz, int v_lo, int v_hi, bit frame_start);
    logic [56:0] header;
    header[11:0]  = bx[11:0];
    header[23:12] = by[11:0];
    header[35:24] = bz[11:0];
    header[45:36] = v_lo[9:0];
    header[55:46] = v_hi[9:0];
    header[56]    = frame_start;
    return header;
  endfunction

  function automatic int header_v_lo(logic [56:0] header);
    return int'({22'd0, header[45:36]});
  endfunction

  function automatic int header_v_hi(logic [56:0] header);
    return int'({22'd0, header[55:46]});
  endfunction

  function automatic int frame_width(cfg_t cfg);
    return int'({22'd0, cfg[CFG_FRAME][9:0]});
  endfunction

  function automatic int frame_height(cfg_t cfg);
    return int'({22'd0, cfg[CFG_FRAME][25:16]});
  endfunction

  function automatic int window_rows(cfg_t cfg);
    return cfg[CFG_FRAME][31] ? 128 : 64;
  endfunction

  // INTEGER FUNCTIONS
  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint signed32(logic [31:0] word);
    return longint'($signed(word));
  endfunction

  function automatic longint unsigned32(logic [31:0] word);
    return longint'({32'd0, word});
  endfunction

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  // BLOCK GEOMETRY
  typedef struct packed {
    longint oxh;
    longint oyh;
    longint ozh;
    longint dxh0;
    longint dxh1;
    longint dxh2;
    longint dyh0;
    longint dyh1;
    longint dyh2;
    longint dzh0;
    longint dzh1;
    longint dzh2;
  } geom_t;

  // Products such as FX * Cx exceed 64 bits, but only bits 63:16 survive the
  // shift and the 48-bit wrap, so 64-bit wrapping arithmetic is exact here.
  function automatic geom_t block_geom(cfg_t cfg, logic [56:0] header);
    /* verilator no_inline_task */
    geom_t  geom;
    longint i;
    longint j;
    longint k;
    longint rot [9];
    longint cam_x;
    longint cam_y;
    longint cam_z;
    longint fx;
    longint fy;
    longint cx;
    longint cy;
    i = 8 * longint'($signed(header[11:0]));
    j = 8 * longint'($signed(header[23:12]));
    k = 8 * longint'($signed(header[35:24]));
    for (int n = 0; n < 9; n++)
      rot[n] = signed32(cfg[CFG_R00 + n]);
    fx = unsigned32(cfg[CFG_FX]);
    fy = unsigned32(cfg[CFG_FY]);
    cx = unsigned32(cfg[CFG_CX]);
    cy = unsigned32(cfg[CFG_CY]);

    cam_x = wrap48(rot[0] * i + rot[1] * j + rot[2] * k + signed32(cfg[CFG_T0]));
    cam_y = wrap48(rot[3] * i + rot[4] * j + rot[5] * k + signed32(cfg[CFG_T0 + 1]));
    cam_z = wrap48(rot[6] * i + rot[7] * j + rot[8] * k + signed32(cfg[CFG_T0 + 2]));

    geom.oxh  = wrap48((fx * cam_x + cx * cam_z) >>> 16);
    geom.oyh  = wrap48((fy * cam_y + cy * cam_z) >>> 16);
    geom.ozh  = cam_z;
    geom.dxh0 = wrap48((fx * rot[0] + cx * rot[6]) >>> 16);
    geom.dxh1 = wrap48((fx * rot[1] + cx * rot[7]) >>> 16);
    geom.dxh2 = wrap48((fx * rot[2] + cx * rot[8]) >>> 16);
    geom.dyh0 = wrap48((fy * rot[3] + cy * rot[6]) >>> 16);
    geom.dyh1 = wrap48((fy * rot[4] + cy * rot[7]) >>> 16);
    geom.dyh2 = wrap48((fy * rot[5] + cy * rot[8]) >>> 16);
    geom.dzh0 = rot[6];
    geom.dzh1 = rot[7];
    geom.dzh2 = rot[8];
    return geom;
  endfunction

  // PROJECTION
  // Returns 0 when the voxel is skipped for its depth, else its pixel and zh.
  function automatic bit project(geom_t geom, int x, int y, int z, output longint u, output longint v,
                                 output longint zh);
    /* verilator no_inline_task */
    longint               xh;
    longint               yh;
    longint               mantissa;
    longint               recip;
    logic signed [127:0]  wide_x;
    logic signed [127:0]  wide_y;
    logic signed [127:0]  wide_r;
    longint               half_u;
    longint               half_v;
    int                   lead;
    xh = wrap48(geom.oxh + longint'(x) * geom.dxh0 + longint'(y) * geom.dxh1 + longint'(z) * geom.dxh2);
    yh = wrap48(geom.oyh + longint'(x) * geom.dyh0 + longint'(y) * geom.dyh1 + longint'(z) * geom.dyh2);
    zh = wrap48(geom.ozh + longint'(x) * geom.dzh0 + longint'(y) * geom.dzh1 + longint'(z) * geom.dzh2);
    u = 0;
    v = 0;
    if (zh < 64'sd65536 || zh >= 64'sh1_0000_0000)
      return 0;
    lead = 31;
    while (zh[lead] == 1'b0)
      lead = lead - 1;
    mantissa = zh >> (lead - 15);
    recip = 64'sh1_0000_0000 / mantissa;
    wide_x = 128'(xh);
    wide_y = 128'(yh);
    wide_r = 128'(recip);
    wide_x = (wide_x * wide_r) >>> (lead + 16);
    wide_y = (wide_y * wide_r) >>> (lead + 16);
    half_u = longint'(wide_x[63:0]);
    half_v = longint'(wide_y[63:0]);
    u = (half_u + 1) >>> 1;
    v = (half_v + 1) >>> 1;
    return 1;
  endfunction

  // UPDATE
  function automatic logic [31:0] update_voxel(cfg_t cfg, logic [31:0] voxel, logic [15:0] depth, longint zh);
    /* verilator no_inline_task */
    longint              trunc;
    longint              sdf;
    longint              obs;
    longint              tsdf;
    longint              weight;
    longint              w_obs;
    longint              w_max;
    longint              w_sum;
    longint              tsdf_new;
    longint              weight_new;
    logic signed [127:0] product;
    logic signed [127:0] wide_rcp;
    if (depth == 16'd0)
      return voxel;
    trunc = unsigned32(cfg[CFG_TRUNC]);
    sdf = longint'({48'd0, depth}) * 65536 - zh;
    if (sdf < -trunc)
      return voxel;
    product = 128'(sdf);
    wide_rcp = 128'(unsigned32(cfg[CFG_TRCP]));
    product = (product * wide_rcp) >>> 32;
    if (product > 128'sd32767)
      obs = 32767;
    else if (product < -128'sd32767)
      obs = -32767;
    else
      obs = longint'(product[63:0]);
    tsdf   = longint'($signed(voxel[15:0]));
    weight = longint'({48'd0, voxel[31:16]});
    w_obs  = longint'({48'd0, cfg[CFG_WEIGHT][15:0]});
    w_max  = longint'({48'd0, cfg[CFG_WEIGHT][31:16]});
    w_sum  = weight + w_obs;
    if (w_sum == 0)
      return voxel;
    tsdf_new   = floor_div(tsdf * weight + obs * w_obs, w_sum);
    weight_new = (w_sum < w_max) ? w_sum : w_max;
    return {weight_new[15:0], tsdf_new[15:0]};
  endfunction

  // WORKLOAD VOXELS AND CHECKSUM
  function automatic logic [31:0] hash_voxel(logic [56:0] header, int x, int y, int z);
    logic [31:0] i;
    logic [31:0] j;
    logic [31:0] k;
    logic [31:0] h;
    i = {{20{header[11]}}, header[11:0]} * 32'd8 + x[31:0];
    j = {{20{header[23]}}, header[23:12]} * 32'd8 + y[31:0];
    k = {{20{header[35]}}, header[35:24]} * 32'd8 + z[31:0];
    h = i * 32'h9E37_79B1 + j * 32'h85EB_CA77 + k * 32'hC2B2_AE3D;
    return {10'd0, h[21:16], h[15:0]};
  endfunction

  // SCENE FUNCTIONS
  function automatic logic [31:0] q16(real value);
    longint scaled;
    scaled = longint'(value * 65536.0);
    return scaled[31:0];
  endfunction

  // Pinhole camera looking along volume axis z, with small rotations.
  function automatic cfg_t make_cfg(int width, int height, bit mode, real voxel_mm, real dist_mm,
                                    real focal_px, real trunc_mm, int w_obs, int w_max,
                                    real tilt_x, real tilt_y, real tilt_z, real shift_x, real shift_y);
    /* verilator no_inline_task */
    cfg_t        cfg;
    longint      trunc;
    real         rot [9];
    cfg[CFG_FRAME] = {mode, 5'd0, 10'(height), 6'd0, 10'(width)};
    cfg[CFG_TRUNC] = q16(trunc_mm);
    trunc = unsigned32(cfg[CFG_TRUNC]);
    cfg[CFG_TRCP] = (trunc == 0) ? 32'hFFFF_FFFF : 32'((64'sh8000_0000_0000) / trunc);
    cfg[CFG_WEIGHT] = {16'(w_max), 16'(w_obs)};
    cfg[CFG_FX] = q16(focal_px);
    cfg[CFG_FY] = q16(focal_px);
    cfg[CFG_CX] = q16(real'(width) / 2.0 + 0.25);
    cfg[CFG_CY] = q16(real'(height) / 2.0 - 0.25);
    rot[0] = 1.0;
    rot[1] = -tilt_z;
    rot[2] = tilt_y;
    rot[3] = tilt_z;
    rot[4] = 1.0;
    rot[5] = -tilt_x;
    rot[6] = -tilt_y;
    rot[7] = tilt_x;
    rot[8] = 1.0;
    for (int n = 0; n < 9; n++)
      cfg[CFG_R00 + n] = q16(rot[n] * voxel_mm);
    cfg[CFG_T0] = q16(shift_x);
    cfg[CFG_T0 + 1] = q16(shift_y);
    cfg[CFG_T0 + 2] = q16(dist_mm);
    return cfg;
  endfunction

  // Rows covered by the voxels of a block that project into the frame.
  function automatic int block_rows(cfg_t cfg, int bx, int by, int bz, output int v_lo, output int v_hi);
    /* verilator no_inline_task */
    geom_t  geom;
    longint u;
    longint v;
    longint zh;
    int     count;
    geom = block_geom(cfg, make_header(bx, by, bz, 0, 0, 1'b0));
    count = 0;
    v_lo = 1 << 20;
    v_hi = -(1 << 20);
    for (int n = 0; n < 512; n++) begin
      if (project(geom, n % 8, (n / 8) % 8, n / 64, u, v, zh)) begin
        if (u >= 0 && u < longint'(frame_width(cfg)) && v >= 0 && v < longint'(frame_height(cfg))) begin
          count = count + 1;
          if (int'(v) < v_lo)
            v_lo = int'(v);
          if (int'(v) > v_hi)
            v_hi = int'(v);
        end
      end
    end
    return count;
  endfunction

  // Voxels of a new block: the workload hash, random values around the
  // weight limits, or values over the whole range of both fields (wide),
  // drawn from a generator of their own.
  function automatic logic [511:0][31:0] block_voxels(logic [56:0] header, int init, logic [15:0] w_max,
                                                     logic [63:0] seed);
    /* verilator no_inline_task */
    logic [511:0][31:0] voxels;
    logic [63:0]        state;
    logic [15:0]        weight;
    logic [15:0]        tsdf;
    state = seed | 64'd1;
    for (int n = 0; n < 512; n++) begin
      if (init == 0) begin
        voxels[n] = hash_voxel(header, n % 8, (n / 8) % 8, n / 64);
      end else if (init == 1) begin
        state = rng_step(state);
        case (state[35:32] % 4'd10)
          4'd0, 4'd1: weight = 16'd0;
          4'd2:       weight = 16'hFFFF;
          4'd3:       weight = w_max;
          4'd4:       weight = state[63:48];
          default:    weight = {10'd0, state[45:40]};
        endcase
        voxels[n] = {weight, state[15:0]};
      end else begin
        state = rng_step(state);
        case (state[35:32] % 4'd10)
          4'd0:       weight = 16'd0;
          4'd1:       weight = 16'hFFFF - {14'd0, state[41:40]};
          4'd2:       weight = w_max + {{14{state[41]}}, state[41:40]};
          4'd3:       weight = {15'd0, state[40]} + 16'd1;
          default:    weight = state[63:48];
        endcase
        case (state[39:36] % 4'd8)
          4'd0:       tsdf = 16'h7FFF - {15'd0, state[46]};
          4'd1:       tsdf = 16'h8000 + {15'd0, state[46]};
          default:    tsdf = state[15:0];
        endcase
        voxels[n] = {weight, tsdf};
      end
    end
    return voxels;
  endfunction

  // RANDOM NUMBERS
  // A xorshift generator of its own keeps the stimulus identical in every simulator.
  function automatic logic [63:0] rng_step(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  class tb_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed | 64'd1;
    endfunction

    function logic [31:0] bits();
      state = rng_step(state);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(bits() % span);
    endfunction
  endclass

endpackage
