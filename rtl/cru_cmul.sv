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
  parameter int SHIFTS = 1
) (
  input  logic                              clk,
  input  logic [SHIFTS-1:0][4:0]            shift,
  input  logic [PARTS*HALVES-1:0][AW-1:0]   a_re,
  input  logic [PARTS*HALVES-1:0][AW-1:0]   a_im,
  input  logic [PARTS-1:0][BW-1:0]          b_re,
  input  logic [PARTS-1:0][BW-1:0]          b_im,
  output logic signed [OW-1:0] p_re,
  output logic signed [OW-1:0] p_im,
  output logic signed [OW2-1:0] q_re,
  output logic signed [OW2-1:0] q_im,
  output logic signed [OW-1:0] p_re_next,
  output logic signed [OW-1:0] p_im_next
);

  localparam int PW = AW + BW;
  localparam int SW = PW + 1;
  localparam int XW = SW + PRE;
  localparam int BL = BW / 2;
  localparam int BH = BW - BL;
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
  logic signed [OW-1:0] round_re [GROUPS];
  logic signed [OW-1:0] round_im [GROUPS];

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
  // copy of a.
  function automatic int a_copy(input int part, input int half);
    return (part % PARTS) * HALVES + (half % HALVES);
  endfunction

  // Multiply one copy of a by one copy of b
  function automatic logic signed [PW-1:0] product(input logic signed [AW-1:0] a_low,
                                                   input logic signed [AW-1:0] a_high,
                                                   input logic signed [BW-1:0] b);
    logic signed [AW+BL:0] low;
    logic signed [AW+BH-1:0] high;
    if (HALVES == 1) begin
      return PW'(a_low * b);
    end
    low = a_low * $signed({1'b0, b[BL-1:0]});
    high = a_high * $signed(b[BW-1:BL]);
    return (PW'(high) <<< BL) + PW'(low);
  endfunction

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    prod_rr <= product(a_re[a_copy(0, 0)], a_re[a_copy(0, 1)], b_re[0]);
    prod_ii <= product(a_im[a_copy(0, 0)], a_im[a_copy(0, 1)], b_im[0]);
    prod_ri <= product(a_re[a_copy(1, 0)], a_re[a_copy(1, 1)], b_im[PARTS-1]);
    prod_ir <= product(a_im[a_copy(1, 0)], a_im[a_copy(1, 1)], b_re[PARTS-1]);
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
  // result bits (from 1) of one part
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

  // Shift the offset value, or pass the value through at a shift of zero
  function automatic logic signed [XW-1:0] shifted(input logic signed [XW-1:0] x,
                                                   input logic signed [XW:0] sum, input int s);
    if (s == 0) begin
      return x;
    end
    return XW'(sum >>> s);
  endfunction

  // Round and saturate the main format
  // A variable shift takes its own copies of the shift in each part: one for
  // the rounding offset and one for each group of result bits, whose shifter
  // is built for those bits alone.
  always_comb begin
    biased_re = offset(ext_re, int'(shift[shift_copy(0, 0)]));
    biased_im = offset(ext_im, int'(shift[shift_copy(1, 0)]));
    for (int group = 0; group < GROUPS; group++) begin
      round_re[group] = saturate(shifted(ext_re, biased_re, int'(shift[shift_copy(0, group + 1)])));
      round_im[group] = saturate(shifted(ext_im, biased_im, int'(shift[shift_copy(1, group + 1)])));
    end
    if (VAR_SHIFT) begin
      for (int j = 0; j < OW; j++) begin
        p_re_next[j] = round_re[j * GROUPS / OW][j];
        p_im_next[j] = round_im[j * GROUPS / OW][j];
      end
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

endmodule
