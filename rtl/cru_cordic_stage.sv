// CORDIC stage of two iterations

module cru_cordic_stage #(
  parameter int FIRST = 0,
  parameter int SIGNS = 8
) (
  input  logic               clk,
  input  logic signed [17:0] vx_in,
  input  logic signed [17:0] vy_in,
  input  logic [7:0]         sign_in,
  input  logic signed [15:0] ux_in,
  input  logic signed [15:0] uy_in,
  output logic signed [17:0] vx_out,
  output logic signed [17:0] vy_out,
  output logic signed [15:0] ux_out,
  output logic signed [15:0] uy_out,
  output logic [SIGNS-1:0]   sign_out
);

  logic signed [17:0] vx_mid;
  logic signed [17:0] vy_mid;
  logic signed [15:0] ux_mid;
  logic signed [15:0] uy_mid;
  logic signed [17:0] vx_end;
  logic signed [17:0] vy_end;
  logic signed [15:0] ux_end;
  logic signed [15:0] uy_end;
  logic [7:0]         dir_first;
  logic [7:0]         dir_second;

  // Round bit of value >>> shift, ties away from zero
  function automatic logic round_bit(input logic signed [17:0] value, input int shift);
    logic [17:0] half;
    logic [17:0] below;
    if (shift == 0) begin
      return 1'b0;
    end
    half = 18'd1 << (shift - 1);
    below = half - 18'd1;
    return ((value & half) != 18'd0) && (!value[17] || (value & below) != 18'd0);
  endfunction

  // Add or subtract RND(other, shift), with the round bit as the carry in
  // The direction comes as two equal copies, one for the low and one for the
  // high half of the term, so that no register drives a whole adder.
  function automatic logic signed [17:0] step(input logic signed [17:0] base, input logic signed [17:0] other, input int shift, input logic [1:0] add);
    logic [17:0] term;
    logic [17:0] flip;
    logic        carry;
    term = 18'(other >>> shift);
    carry = round_bit(other, shift);
    flip = {{9{!add[1]}}, {9{!add[0]}}};
    return base + $signed(term ^ flip) + $signed({17'd0, carry ^ !add[0]});
  endfunction

  // Turn towards the real axis while Vy is positive
  // U never exceeds 16 bits (K times 8192 times the square root of 2), so its upper bits are dropped.
  // sign_in holds eight copies of the sign of Vy, two for each of the four sums.
  always_comb begin
    dir_first = ~sign_in;
    vx_mid = step(vx_in, vy_in, FIRST, dir_first[1:0]);
    vy_mid = step(vy_in, vx_in, FIRST, ~dir_first[3:2]);
    ux_mid = 16'(step(18'(ux_in), 18'(uy_in), FIRST, dir_first[5:4]));
    uy_mid = 16'(step(18'(uy_in), 18'(ux_in), FIRST, ~dir_first[7:6]));
    dir_second = {8{!vy_mid[17]}};
    vx_end = step(vx_mid, vy_mid, FIRST + 1, dir_second[1:0]);
    vy_end = step(vy_mid, vx_mid, FIRST + 1, ~dir_second[3:2]);
    ux_end = 16'(step(18'(ux_mid), 18'(uy_mid), FIRST + 1, dir_second[5:4]));
    uy_end = 16'(step(18'(uy_mid), 18'(ux_mid), FIRST + 1, ~dir_second[7:6]));
  end

  always_ff @(posedge clk) begin
    vx_out <= vx_end;
    vy_out <= vy_end;
    ux_out <= ux_end;
    uy_out <= uy_end;
  end

  // Register copies of the new sign for the next stage's directions
  logic [SIGNS-1:0] sign_copy;

  always_ff @(posedge clk) begin
    sign_copy <= {SIGNS{vy_end[17]}};
  end

  assign sign_out = sign_copy;

endmodule
