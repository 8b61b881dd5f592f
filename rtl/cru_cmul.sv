// Two-stage complex multiplier

module cru_cmul #(
  parameter int AW = 12,
  parameter int BW = 16,
  parameter bit CONJ = 1'b0,
  parameter int SHIFT = 14,
  parameter int OW = 12,
  parameter bit VAR_SHIFT = 1'b0,
  parameter int PRE = 0,
  parameter int SHIFT2 = 14,
  parameter int OW2 = 12,
  parameter int PARTS = 1,
  parameter int HALVES = 1,
  parameter bit QUARTERS = 1'b0,
  parameter int SHIFTS = 1,
  localparam int BCOPIES = QUARTERS ? 2 : 1
) (
  input  logic                              clk,
  input  logic [SHIFTS-1:0][4:0]            shift,
  input  logic [PARTS*HALVES-1:0][AW-1:0]   a_re,
  input  logic [PARTS*HALVES-1:0][AW-1:0]   a_im,
  input  logic [PARTS*BCOPIES-1:0][BW-1:0]  b_re,
  input  logic [PARTS*BCOPIES-1:0][BW-1:0]  b_im,
  output logic signed [OW-1:0] p_re,
  output logic signed [OW-1:0] p_im,
  output logic signed [OW2-1:0] q_re,
  output logic signed [OW2-1:0] q_im,
  output logic signed [OW-1:0] p_re_next,
  output logic signed [OW-1:0] p_im_next,
  output logic [1:0]           p_re_sign,
  output logic [1:0]           p_im_sign
);

  localparam int PW = AW + BW;
  localparam int SW = PW + 1;
  localparam int XW = SW + PRE;
  localparam int BL = BW / 2;
  localparam int BH = BW - BL;
  localparam int AL = AW / 2;
  localparam int PART_SHIFTS = SHIFTS > 1 ? SHIFTS / 2 : 1;
  localparam int GROUPS = PART_SHIFTS > 1 ? PART_SHIFTS - 1 : 1;

  logic signed [PW-1:0] prod_rr;
  logic signed [PW-1:0] prod_ii;
  logic signed [PW-1:0] prod_ri;
  logic signed [PW-1:0] prod_ir;
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;
  logic signed [XW-1:0] ext_re;
  logic signed [XW-1:0] ext_im;
  logic signed [XW:0]   biased_re;
  logic signed [XW:0]   biased_im;
  logic [GROUPS-1:0][4:0] amounts_re;
  logic [GROUPS-1:0][4:0] amounts_im;

  // Round to nearest, ties away from zero, then saturate
  function automatic logic signed [XW-1:0] round_shift(input logic signed [XW-1:0] x, input int s);
    logic signed [XW:0] biased;
    if (s == 0) begin
      return x;
    end
    biased = $signed({x[XW-1], x}) + ($signed({{XW{1'b0}}, 1'b1}) <<< (s - 1)) - (x < 0 ? 1 : 0);
    return XW'(biased >>> s);
  endfunction

  function automatic logic signed [OW-1:0] saturate(input logic signed [XW-1:0] x);
    logic signed [XW-1:0] max_value;
    logic signed [XW-1:0] min_value;
    max_value = XW'((64'sd1 <<< (OW - 1)) - 1);
    min_value = -max_value - 1;
    if (XW <= OW) begin
      return OW'(x);
    end
    if (x > max_value) begin
      return OW'(max_value);
    end
    if (x < min_value) begin
      return OW'(min_value);
    end
    return OW'(x);
  endfunction

  function automatic logic signed [OW2-1:0] saturate2(input logic signed [XW-1:0] x);
    logic signed [XW-1:0] max_value;
    logic signed [XW-1:0] min_value;
    max_value = XW'((64'sd1 <<< (OW2 - 1)) - 1);
    min_value = -max_value - 1;
    if (XW <= OW2) begin
      return OW2'(x);
    end
    if (x > max_value) begin
      return OW2'(max_value);
    end
    if (x < min_value) begin
      return OW2'(min_value);
    end
    return OW2'(x);
  endfunction

  // Copy of an operand for one part and half of the products
  // Copies of a register that fans out widely are passed in whole, so that
  // each copy drives only the products named here. Part 0 forms the real
  // part (rr, ii), part 1 the imaginary part (ri, ir). With two halves, each
  // product is split at the middle bit of b, and each half takes its own
  // copy of a. In quarters a is split too, and each half of a takes its own
  // copy of b, so that every copy feeds one quarter product per half.
  function automatic int a_copy(input int part, input int half);
    return (part % PARTS) * HALVES + (half % HALVES);
  endfunction

  function automatic int b_copy(input int part, input int half);
    return (part % PARTS) * BCOPIES + (half % BCOPIES);
  endfunction

  // Multiply copies of a by copies of b
  function automatic logic signed [PW-1:0] product(input logic signed [AW-1:0] a_low,
                                                   input logic signed [AW-1:0] a_high,
                                                   input logic signed [BW-1:0] b_low,
                                                   input logic signed [BW-1:0] b_high);
    logic signed [AW+BL:0] low;
    logic signed [AW+BH-1:0] high;
    logic signed [AL+BL+1:0] low_low;
    logic signed [AW-AL+BL:0] high_low;
    logic signed [AL+BH:0] low_high;
    logic signed [AW-AL+BH-1:0] high_high;
    if (HALVES == 1) begin
      return PW'(a_low * b_low);
    end
    if (!QUARTERS) begin
      low = a_low * $signed({1'b0, b_low[BL-1:0]});
      high = a_high * $signed(b_low[BW-1:BL]);
      return (PW'(high) <<< BL) + PW'(low);
    end
    low_low = $signed({1'b0, a_low[AL-1:0]}) * $signed({1'b0, b_low[BL-1:0]});
    high_low = $signed(a_low[AW-1:AL]) * $signed({1'b0, b_high[BL-1:0]});
    low_high = $signed({1'b0, a_high[AL-1:0]}) * $signed(b_low[BW-1:BL]);
    high_high = $signed(a_high[AW-1:AL]) * $signed(b_high[BW-1:BL]);
    return PW'(low_low) + (PW'(high_low) <<< AL) + (PW'(low_high) <<< BL) + (PW'(high_high) <<< (AL + BL));
  endfunction

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    prod_rr <= product(a_re[a_copy(0, 0)], a_re[a_copy(0, 1)], b_re[b_copy(0, 0)], b_re[b_copy(0, 1)]);
    prod_ii <= product(a_im[a_copy(0, 0)], a_im[a_copy(0, 1)], b_im[b_copy(0, 0)], b_im[b_copy(0, 1)]);
    prod_ri <= product(a_re[a_copy(1, 0)], a_re[a_copy(1, 1)], b_im[b_copy(1, 0)], b_im[b_copy(1, 1)]);
    prod_ir <= product(a_im[a_copy(1, 0)], a_im[a_copy(1, 1)], b_re[b_copy(1, 0)], b_re[b_copy(1, 1)]);
  end

  // Combine parts
  always_comb begin
    if (CONJ) begin
      sum_re = SW'(prod_rr) + SW'(prod_ii);
      sum_im = SW'(prod_ir) - SW'(prod_ri);
    end else begin
      sum_re = SW'(prod_rr) - SW'(prod_ii);
      sum_im = SW'(prod_ri) + SW'(prod_ir);
    end
    ext_re = XW'(sum_re) <<< PRE;
    ext_im = XW'(sum_im) <<< PRE;
  end

  // Copy of the shift for the rounding offset (group 0) or one group of
  // shifter bits (from 1) of one part
  function automatic int shift_copy(input int part, input int group);
    if (SHIFTS == 1) begin
      return 0;
    end
    if (PART_SHIFTS == 1) begin
      return part;
    end
    return part * PART_SHIFTS + group;
  endfunction

  // Add the rounding offset of a variable shift, ties away from zero
  function automatic logic signed [XW:0] offset(input logic signed [XW-1:0] x, input int s);
    return $signed({x[XW-1], x}) + ($signed({{XW{1'b0}}, 1'b1}) <<< (s - 1)) - (x < 0 ? 1 : 0);
  endfunction

  // Shift the offset value right, one level for each bit of the shift
  // Each group of bits at every level takes the shift from its own copy, so
  // that no copy selects more than a share of the bits.
  function automatic logic signed [XW-1:0] shifted(input logic signed [XW-1:0] x,
                                                   input logic signed [XW:0] sum,
                                                   input logic [GROUPS-1:0][4:0] amounts,
                                                   input logic zero);
    logic signed [XW:0] level;
    if (zero) begin
      return x;
    end
    level = sum;
    for (int b = 4; b >= 0; b--) begin
      for (int j = 0; j <= XW; j++) begin
        if (amounts[j * GROUPS / (XW + 1)][b]) begin
          level[j] = (j + (1 << b) <= XW) ? level[j + (1 << b)] : level[XW];
        end
      end
    end
    return XW'(level);
  endfunction

  // Round and saturate the main format
  // A variable shift takes its own copies of the shift in each part: one for
  // the rounding offset and one for each group of shifter bits.
  always_comb begin
    biased_re = offset(ext_re, int'(shift[shift_copy(0, 0)]));
    biased_im = offset(ext_im, int'(shift[shift_copy(1, 0)]));
    for (int group = 0; group < GROUPS; group++) begin
      amounts_re[group] = shift[shift_copy(0, group + 1)];
      amounts_im[group] = shift[shift_copy(1, group + 1)];
    end
    if (VAR_SHIFT) begin
      p_re_next = saturate(shifted(ext_re, biased_re, amounts_re, shift[shift_copy(0, 0)] == 5'd0));
      p_im_next = saturate(shifted(ext_im, biased_im, amounts_im, shift[shift_copy(1, 0)] == 5'd0));
    end else begin
      p_re_next = saturate(round_shift(ext_re, SHIFT));
      p_im_next = saturate(round_shift(ext_im, SHIFT));
    end
  end

  // Stage 2: rounding and saturation
  always_ff @(posedge clk) begin
    p_re <= p_re_next;
    p_im <= p_im_next;
    q_re <= saturate2(round_shift(ext_re, SHIFT2));
    q_im <= saturate2(round_shift(ext_im, SHIFT2));
  end

  // Register two more copies of each sign of the main format, for fanout
  always_ff @(posedge clk) begin
    p_re_sign <= {2{p_re_next[OW-1]}};
    p_im_sign <= {2{p_im_next[OW-1]}};
  end

endmodule
