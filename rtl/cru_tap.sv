// Canceller tap with LMS update

module cru_tap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [9:0]         mu_load,
  input  logic [3:0]         mu_next,
  input  logic               step_en,
  input  logic [3:0][11:0]   ec_i,
  input  logic [3:0][11:0]   ec_q,
  input  logic [3:0][12:0]   x_i,
  input  logic [3:0][12:0]   x_q,
  input  logic               update,
  input  logic               write,
  input  logic [31:0]        wdata,
  output logic [3:0][15:0]   coef_re,
  output logic [3:0][15:0]   coef_im
);

  (* keep *) logic [9:0][3:0] mu_c;
  (* keep *) logic signed [15:0] coef_re_c [4];
  (* keep *) logic signed [15:0] coef_im_c [4];
  logic [9:0][4:0]    mu_shift;
  logic               step_clk;
  logic               acc_clk;
  logic signed [26:0] step_re;
  logic signed [26:0] step_im;
  logic signed [23:0] acc_re;
  logic signed [23:0] acc_im;
  logic signed [23:0] next_acc_re;
  logic signed [23:0] next_acc_im;
  logic signed [15:0] next_coef_re;
  logic signed [15:0] next_coef_im;

  function automatic logic signed [23:0] accumulate(input logic signed [23:0] acc, input logic signed [26:0] step);
    logic signed [27:0] sum;
    sum = 28'(acc) - 28'(step);
    if (sum > 28'sd8388607) begin
      return 24'sd8388607;
    end
    if (sum < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(sum);
  endfunction

  function automatic logic signed [15:0] applied(input logic signed [23:0] acc);
    logic signed [16:0] rounded;
    rounded = 17'((25'(acc) + 25'sd128 - (acc < 0 ? 25'sd1 : 25'sd0)) >>> 8);
    if (rounded > 17'sd32767) begin
      return 16'sd32767;
    end
    return 16'(rounded);
  endfunction

  // Step size of the slots in the LMS product
  // Each part of the step takes five copies, one for the rounding offset and
  // one for each quarter of the shifter bits, and each copy loads on its own
  // copy of the slot token, for fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_c <= {10{4'd8}};
    end else begin
      for (int c = 0; c < 10; c++) begin
        if (mu_load[c]) begin
          mu_c[c] <= mu_next;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      mu_shift[c] = {1'b0, mu_c[c]};
    end
  end

  // LMS product e_c * conj(x), rounded by the step size
  // Gates stay open during reset, so that registers behind them see their
  // asynchronous clear at a clock edge even when the reset never toggles.
  cru_clock_gate u_step_gate (
    .clk     (clk),
    .en      (step_en | ~rst_n),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  // The product is built in quarters from four copies of each operand, and
  // the slots come with their sign bit registered twice, for fanout.
  cru_cmul #(
    .AW        (12),
    .BW        (13),
    .CONJ      (1'b1),
    .OW        (27),
    .VAR_SHIFT (1'b1),
    .PRE       (2),
    .PARTS     (2),
    .HALVES    (2),
    .QUARTERS  (1'b1),
    .SHIFTS    (10)
  ) u_step (
    .clk       (step_clk),
    .shift     (mu_shift),
    .a_re      (ec_i),
    .a_im      (ec_q),
    .b_re      (x_i),
    .b_im      (x_q),
    .p_re      (step_re),
    .p_im      (step_im),
    .q_re      (),
    .q_im      (),
    .p_re_next (),
    .p_im_next (),
    .p_re_sign (),
    .p_im_sign ()
  );

  // Step against the error, or load a register write, which wins
  always_comb begin
    if (write) begin
      next_acc_re = {wdata[15:0], 8'd0};
      next_acc_im = {wdata[31:16], 8'd0};
      next_coef_re = wdata[15:0];
      next_coef_im = wdata[31:16];
    end else begin
      next_acc_re = accumulate(acc_re, step_re);
      next_acc_im = accumulate(acc_im, step_im);
      next_coef_re = applied(next_acc_re);
      next_coef_im = applied(next_acc_im);
    end
  end

  cru_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (update | write | ~rst_n),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  // Keep a copy of the coefficient for each half of each part of the tap product, for fanout
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      for (int c = 0; c < 4; c++) begin
        coef_re_c[c] <= '0;
        coef_im_c[c] <= '0;
      end
    end else begin
      acc_re <= next_acc_re;
      acc_im <= next_acc_im;
      for (int c = 0; c < 4; c++) begin
        coef_re_c[c] <= next_coef_re;
        coef_im_c[c] <= next_coef_im;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      coef_re[c] = coef_re_c[c];
      coef_im[c] = coef_im_c[c];
    end
  end

endmodule
