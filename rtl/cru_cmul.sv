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
  parameter int OW2 = 12
) (
  input  logic                 clk,
  input  logic [4:0]           shift,
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [BW-1:0] b_re,
  input  logic signed [BW-1:0] b_im,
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

  logic signed [PW-1:0] prod_rr;
  logic signed [PW-1:0] prod_ii;
  logic signed [PW-1:0] prod_ri;
  logic signed [PW-1:0] prod_ir;
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;
  logic signed [XW-1:0] ext_re;
  logic signed [XW-1:0] ext_im;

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

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    prod_rr <= a_re * b_re;
    prod_ii <= a_im * b_im;
    prod_ri <= a_re * b_im;
    prod_ir <= a_im * b_re;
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

  // Round and saturate the main format
  always_comb begin
    if (VAR_SHIFT) begin
      p_re_next = saturate(round_shift(ext_re, int'(shift)));
      p_im_next = saturate(round_shift(ext_im, int'(shift)));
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
