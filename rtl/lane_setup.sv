// Block origin and increments of a lane, computed on one shared multiplier.
module lane_setup
  import tsdf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic                          start_buf,
  input  logic [3*COORD_W-1:0]          coord,      // {bz, by, bx}
  input  logic [31:0]                   fx,
  input  logic [31:0]                   fy,
  input  logic [31:0]                   cx,
  input  logic [31:0]                   cy,
  input  logic [8:0][31:0]              rot,
  input  logic [2:0][31:0]              trans,
  output logic [1:0]                    ready,
  output logic [1:0][2:0][POS_W-1:0]      org,      // buffer, component
  output logic [1:0][2:0][2:0][POS_W-1:0] inc       // buffer, volume axis, component
);

  // The products are taken six bits of the second operand at a time, which
  // keeps the multiplier at two radix-4 rows. Each term is accumulated most
  // significant digit first (Horner), so the accumulator only ever shifts by
  // a fixed six places.
  localparam logic [1:0] PHASE_CAM = 2'd0;  // Cx, Cy, Cz
  localparam logic [1:0] PHASE_INC = 2'd1;  // Dxh_a, Dyh_a
  localparam logic [1:0] PHASE_ORG = 2'd2;  // Oxh, Oyh

  localparam logic [3:0] A_FX  = 4'd9;
  localparam logic [3:0] A_CX  = 4'd11;
  localparam logic [3:0] A_T0  = 4'd13;
  localparam logic [3:0] B_CAM = 4'd3;
  localparam logic [3:0] B_ROT = 4'd6;
  localparam logic [3:0] B_ONE = 4'd15;

  localparam logic [3:0] DEST_INC = 4'd3;
  localparam logic [3:0] DEST_ORG = 4'd9;
  localparam logic [3:0] DEST_END = 4'd10;

  logic setup_clk;
  logic busy;

  // SEQUENCER
  logic       run;
  logic [1:0] phase;
  logic [2:0] term;
  logic [2:0] digit;
  logic [1:0] prod;
  logic       buf_q;
  logic [2:0][15:0] index;   // 8 * (bx, by, bz)
  logic [2:0][POS_W-1:0] cam;

  logic [2:0] top_digit;
  logic [1:0] last_prod;
  logic [2:0] last_term;
  logic       step_last;
  logic [3:0] asel;
  logic [3:0] bsel;
  logic [3:0] dest;
  logic       first;
  logic       shift;
  logic       signed_digit;

  // STAGES
  logic                    valid0;
  logic                    first0;
  logic                    shift0;
  logic                    last0;
  logic                    signed0;
  logic [2:0]              digit0;
  logic [3:0]              asel0;
  logic [3:0]              bsel0;
  logic [3:0]              dest0;
  logic                    valid1;
  logic                    first1;
  logic                    shift1;
  logic                    last1;
  logic [3:0]              dest1;
  logic signed [32:0]      operand_a;
  logic [5:0]              operand_b;
  logic                    operand_b_ext;
  logic                    valid2;
  logic                    first2;
  logic                    shift2;
  logic                    last2;
  logic [3:0]              dest2;
  logic signed [36:0]      product_hi;
  logic signed [36:0]      product_lo;
  logic                    valid3;
  logic                    first3;
  logic                    shift3;
  logic                    last3;
  logic [3:0]              dest3;
  logic signed [39:0]      product;
  logic                    valid4;
  logic                    last4;
  logic [3:0]              dest4;
  logic [63:0]             acc_sum;
  logic [63:0]             acc_carry;
  logic                    valid5;
  logic [3:0]              dest5;
  logic [63:0]             result;   // keeps the destination fan-out off the accumulator
  logic [63:0]             base_sum;
  logic [63:0]             base_carry;
  logic [63:0]             addend;

  logic signed [32:0]      source_a [16];
  logic [POS_W-1:0]        source_b [16];
  logic [POS_W-1:0]        selected_b;
  logic signed [3:0]       digit_hi;
  logic signed [3:0]       digit_lo;

  // CLOCK GATE
  assign busy = run | valid0 | valid1 | valid2 | valid3 | valid4 | valid5;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  // STEP DECODE
  always_comb begin
    top_digit = 3'd1;
    last_prod = 2'd1;
    last_term = 3'd1;
    asel = '0;
    bsel = '0;
    dest = '0;
    case (phase)
      PHASE_CAM: begin
        top_digit = 3'd2;
        last_prod = (digit == 3'd0) ? 2'd3 : 2'd2;
        last_term = 3'd2;
        if (prod == 2'd3) begin
          asel = A_T0 + 4'(term);
          bsel = B_ONE;
        end else begin
          asel = 4'(3 * term) + 4'(prod);
          bsel = 4'(prod);
        end
        dest = 4'(term);
      end
      PHASE_INC: begin
        // term = 2 * axis + component
        top_digit = 3'd5;
        last_prod = 2'd1;
        last_term = 3'd5;
        if (prod == 2'd0) begin
          asel = A_FX + 4'(term[0]);
          bsel = B_ROT + 4'(3 * term[0]) + 4'(term[2:1]);
        end else begin
          asel = A_CX + 4'(term[0]);
          bsel = B_ROT + 4'd6 + 4'(term[2:1]);
        end
        dest = DEST_INC + 4'(term);
      end
      default: begin
        top_digit = 3'd7;
        last_prod = 2'd1;
        last_term = 3'd1;
        if (prod == 2'd0) begin
          asel = A_FX + 4'(term[0]);
          bsel = B_CAM + 4'(term[0]);
        end else begin
          asel = A_CX + 4'(term[0]);
          bsel = B_CAM + 4'd2;
        end
        dest = DEST_ORG + 4'(term[0]);
      end
    endcase
    first = (digit == top_digit) && (prod == 2'd0);
    shift = (digit != top_digit) && (prod == 2'd0);
    signed_digit = (digit == top_digit);
    step_last = (digit == 3'd0) && (prod == last_prod);
  end

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (run && step_last && term == last_term && phase == PHASE_ORG) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (start) begin
      phase <= PHASE_CAM;
      term  <= '0;
      digit <= 3'd2;
      prod  <= '0;
    end else if (run) begin
      if (prod != last_prod) begin
        prod <= prod + 1'b1;
      end else begin
        prod <= '0;
        if (digit != 3'd0) begin
          digit <= digit - 1'b1;
        end else if (term != last_term) begin
          term  <= term + 1'b1;
          digit <= top_digit;
        end else begin
          term  <= '0;
          phase <= phase + 1'b1;
          digit <= (phase == PHASE_CAM) ? 3'd5 : 3'd7;
        end
      end
    end
  end

  always_ff @(posedge setup_clk) begin
    if (start) begin
      buf_q <= start_buf;
      for (int axis = 0; axis < 3; axis++)
        index[axis] <= {coord[COORD_W*axis+COORD_W-1], coord[COORD_W*axis +: COORD_W], 3'b000};
    end
  end

  // DECODE REGISTER
  // The decoded step is registered ahead of the operand selection, which
  // keeps the sequencer state out of the wide multiplexers.
  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid0 <= 1'b0;
    else
      valid0 <= run;
  end

  always_ff @(posedge setup_clk) begin
    first0 <= first;
    shift0 <= shift;
    last0 <= step_last;
    signed0 <= signed_digit;
    digit0 <= digit;
    asel0 <= asel;
    bsel0 <= bsel;
    dest0 <= dest;
  end

  // OPERANDS
  always_comb begin
    for (int source = 0; source < 9; source++)
      source_a[source] = {rot[source][31], rot[source]};
    source_a[9]  = {1'b0, fx};
    source_a[10] = {1'b0, fy};
    source_a[11] = {1'b0, cx};
    source_a[12] = {1'b0, cy};
    for (int axis = 0; axis < 3; axis++)
      source_a[13 + axis] = {trans[axis][31], trans[axis]};

    for (int axis = 0; axis < 3; axis++) begin
      source_b[axis]     = {{(POS_W-16){index[axis][15]}}, index[axis]};
      source_b[3 + axis] = cam[axis];
    end
    for (int source = 0; source < 9; source++)
      source_b[6 + source] = {{(POS_W-32){rot[source][31]}}, rot[source]};
    source_b[15] = POS_W'(1);
    selected_b = source_b[bsel0];
  end

  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= valid0;
  end

  always_ff @(posedge setup_clk) begin
    first1 <= first0;
    shift1 <= shift0;
    last1 <= last0;
    dest1 <= dest0;
    operand_a <= source_a[asel0];
    operand_b <= selected_b[6*digit0 +: 6];
    operand_b_ext <= signed0 & selected_b[6*digit0+5];
  end

  // PRODUCTS
  assign digit_hi = {operand_b_ext, operand_b[5:3]};
  assign digit_lo = {1'b0, operand_b[2:0]};

  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge setup_clk) begin
    first2 <= first1;
    shift2 <= shift1;
    last2 <= last1;
    dest2 <= dest1;
    product_hi <= operand_a * digit_hi;
    product_lo <= operand_a * digit_lo;
  end

  // The two halves are summed in a stage of their own, which leaves the
  // accumulator loop a single compressor row.
  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge setup_clk) begin
    first3 <= first2;
    shift3 <= shift2;
    last3 <= last2;
    dest3 <= dest2;
    product <= {product_hi, 3'h0} + 40'(product_lo);
  end

  // ACCUMULATOR
  // The accumulator is kept as a sum and a carry word, so the loop has no
  // carry chain. The shift applies to both words alike, and the two are added
  // once the last digit of a term is in.
  always_comb begin
    if (first3) begin
      base_sum   = '0;
      base_carry = '0;
    end else if (shift3) begin
      base_sum   = {acc_sum[57:0], 6'h00};
      base_carry = {acc_carry[57:0], 6'h00};
    end else begin
      base_sum   = acc_sum;
      base_carry = acc_carry;
    end
  end

  assign addend = {{24{product[39]}}, product};

  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
  end

  always_ff @(posedge setup_clk) begin
    last4 <= last3;
    dest4 <= dest3;
    if (valid3) begin
      acc_sum   <= base_sum ^ base_carry ^ addend;
      acc_carry <= ((base_sum & base_carry) | (base_sum & addend) | (base_carry & addend)) << 1;
    end
  end

  // RESULTS
  always_ff @(posedge setup_clk) begin
    if (!rst_n)
      valid5 <= 1'b0;
    else
      valid5 <= valid4 && last4;
  end

  always_ff @(posedge setup_clk) begin
    dest5 <= dest4;
    if (valid4 && last4)
      result <= acc_sum + acc_carry;
  end

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (start) begin
      ready[start_buf] <= 1'b0;
    end else if (valid5 && dest5 == DEST_END) begin
      ready[buf_q] <= 1'b1;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (start) begin
      for (int axis = 0; axis < 3; axis++)
        inc[start_buf][axis][2] <= {{(POS_W-32){rot[6+axis][31]}}, rot[6+axis]};
    end
    if (valid5) begin
      if (dest5 < DEST_INC) begin
        cam[dest5[1:0]] <= result[POS_W-1:0];
        if (dest5 == 4'd2)
          org[buf_q][2] <= result[POS_W-1:0];
      end else if (dest5 < DEST_ORG) begin
        inc[buf_q][(dest5 - DEST_INC) >> 1][(dest5 - DEST_INC) & 4'd1] <= result[63:16];
      end else begin
        org[buf_q][dest5 - DEST_ORG] <= result[63:16];
      end
    end
  end

endmodule
