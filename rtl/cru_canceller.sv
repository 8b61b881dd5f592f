// Cross-polar canceller

module cru_canceller #(
  parameter int TAPS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,
  input  logic                  test_en,
  input  logic                  m_vld0,
  input  logic signed [11:0]    m_i0,
  input  logic signed [11:0]    m_q0,
  input  logic                  a_vld6,
  input  logic                  a_frm6,
  input  logic signed [11:0]    a_i6,
  input  logic signed [11:0]    a_q6,
  input  logic                  canc_en,
  input  logic                  adapt_en,
  input  logic                  mark_ok,
  input  logic [3:0]            applied_mu,
  input  logic [TAPS-1:0][3:0][11:0] ec_i15,
  input  logic [TAPS-1:0][3:0][11:0] ec_q15,
  input  logic                  tap_wr,
  input  logic [1:0]            tap_idx,
  input  logic [31:0]           tap_wdata,
  output logic                  z_vld9,
  output logic                  z_tok9,
  output logic signed [11:0]    z_i9,
  output logic signed [11:0]    z_q9,
  output logic                  mark,
  output logic [TAPS-1:0][31:0] tap_rdata
);

  localparam int SW = 17;

  logic [8:1]         main_vld;
  (* keep *) logic [15:0] main_vld6_c;
  logic signed [11:0] main_i [1:8];
  logic signed [11:0] main_q [1:8];
  (* keep *) logic signed [12:0] line_i_c [4][1:TAPS-1];
  (* keep *) logic signed [12:0] line_q_c [4][1:TAPS-1];
  logic signed [12:0] line_i_in [4][1:TAPS-1];
  logic signed [12:0] line_q_in [4][1:TAPS-1];
  logic [3:0][12:0]   x_i [TAPS];
  logic [3:0][12:0]   x_q [TAPS];
  logic [3:0][15:0]   coef_re [TAPS];
  logic [3:0][15:0]   coef_im [TAPS];
  logic signed [13:0] prod_re [TAPS];
  logic signed [13:0] prod_im [TAPS];
  logic               mark_ok6;
  logic               enable7;
  (* keep *) logic [3:0] enable8_c;
  logic [14:7]        token;
  (* keep *) logic [9:0] token15_c;
  logic               prod_clk;
  logic               live8;
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;
  logic signed [11:0] sat_re;
  logic signed [11:0] sat_im;
  logic signed [11:0] carry_i [7:14];
  logic signed [11:0] carry_q [7:14];
  (* keep *) logic signed [12:0] carry_i15_c [4];
  (* keep *) logic signed [12:0] carry_q15_c [4];
  logic [14:7]        shifted;
  (* keep *) logic [15:0] shifted15_c;
  logic [17:7]        candidate;
  (* keep *) logic signed [12:0] past_i_c [4][1:TAPS-1];
  (* keep *) logic signed [12:0] past_q_c [4][1:TAPS-1];
  logic signed [12:0] past_i_in [4][1:TAPS-1];
  logic signed [12:0] past_q_in [4][1:TAPS-1];
  logic [3:0][12:0]   lms_x_i [TAPS];
  logic [3:0][12:0]   lms_x_q [TAPS];
  logic               update;
  logic               step_en;

  function automatic logic signed [11:0] sat12(input logic signed [SW-1:0] x);
    if (x > SW'(2047)) begin
      return 12'sd2047;
    end
    if (x < -SW'(2048)) begin
      return -12'sd2048;
    end
    return 12'(x);
  endfunction

  // Main delay
  // Each copy of the tap delay line shifts on its own copy of the valid at n+6, for fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) begin
        main_vld[s] <= 1'b0;
      end
      main_vld6_c <= '0;
    end else begin
      main_vld[1] <= m_vld0 & ~bist_active;
      for (int s = 2; s <= 8; s++) begin
        main_vld[s] <= main_vld[s-1] & ~bist_active;
      end
      main_vld6_c <= {16{main_vld[5] & ~bist_active}};
    end
  end

  always_ff @(posedge clk) begin
    main_i[1] <= m_i0;
    main_q[1] <= m_q0;
    for (int s = 2; s <= 8; s++) begin
      main_i[s] <= main_i[s-1];
      main_q[s] <= main_q[s-1];
    end
  end

  // Shift the tap delay line on valid main symbols
  // A slot that is valid at the canceller input has joined the line, so a
  // BIST start at the next edge does not hold the shift back. Each copy of
  // the line feeds one half of one part of the tap products, holds its sign
  // bit twice and shifts each half on its own copy of the valid, for fanout.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      line_i_in[c][1] = 13'(a_i6);
      line_q_in[c][1] = 13'(a_q6);
      for (int k = 2; k < TAPS; k++) begin
        line_i_in[c][k] = line_i_c[c][k-1];
        line_q_in[c][k] = line_q_c[c][k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 1; k < TAPS; k++) begin
          line_i_c[c][k] <= '0;
          line_q_c[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 1; k < TAPS; k++) begin
          if (main_vld6_c[4 * c]) begin
            line_i_c[c][k][5:0] <= line_i_in[c][k][5:0];
          end
          if (main_vld6_c[4 * c + 1]) begin
            line_i_c[c][k][12:6] <= line_i_in[c][k][12:6];
          end
          if (main_vld6_c[4 * c + 2]) begin
            line_q_c[c][k][5:0] <= line_q_in[c][k][5:0];
          end
          if (main_vld6_c[4 * c + 3]) begin
            line_q_c[c][k][12:6] <= line_q_in[c][k][12:6];
          end
        end
      end
    end
  end

  always_comb begin
    x_i[0] = {4{13'(a_i6)}};
    x_q[0] = {4{13'(a_q6)}};
    for (int k = 1; k < TAPS; k++) begin
      x_i[k] = {line_i_c[3][k], line_i_c[2][k], line_i_c[1][k], line_i_c[0][k]};
      x_q[k] = {line_q_c[3][k], line_q_c[2][k], line_q_c[1][k], line_q_c[0][k]};
    end
  end

  // Mark the slot that takes the armed settings
  // The set attaches with the arming state and CTRL as they stood before n+6,
  // but the frame bit is only in a register from n+6, so the decision comes a
  // cycle later (enable7 still holds that CTRL.canc_en). A mark of the slot
  // before blocks this one, because the register file clears its arming state
  // only at the edge that registers the mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_ok6 <= 1'b0;
    end else begin
      mark_ok6 <= mark_ok;
    end
  end

  assign mark = mark_ok6 & ~token[7] & (enable7 ? a_frm6 : 1'b1);

  // Register the enable four times for the output select and the token ten times for the step sizes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable7 <= 1'b0;
      enable8_c <= '0;
      for (int s = 7; s <= 14; s++) begin
        token[s] <= 1'b0;
      end
      token15_c <= '0;
    end else begin
      enable7 <= canc_en;
      enable8_c <= {4{enable7}};
      token[7] <= mark;
      for (int s = 8; s <= 14; s++) begin
        token[s] <= token[s-1];
      end
      token15_c <= {10{token[14]}};
    end
  end

  // Products, clocked only for slots with the canceller enabled
  // Gates stay open during reset, so that registers behind them see their
  // asynchronous clear at a clock edge even when the reset never toggles.
  cru_clock_gate u_prod_gate (
    .clk     (clk),
    .en      (canc_en | enable7 | ~rst_n),
    .test_en (test_en),
    .gclk    (prod_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_prod
    cru_cmul #(
      .AW    (13),
      .BW    (16),
      .SHIFT (14),
      .OW    (14),
      .PARTS (2),
      .HALVES(2),
      .QUARTERS(1'b1)
    ) u_cmul (
      .clk       (prod_clk),
      .shift     (5'd0),
      .a_re      (x_i[k]),
      .a_im      (x_q[k]),
      .b_re      (coef_re[k]),
      .b_im      (coef_im[k]),
      .p_re      (prod_re[k]),
      .p_im      (prod_im[k]),
      .q_re      (),
      .q_im      (),
      .p_re_next (),
      .p_im_next (),
      .p_re_sign (),
      .p_im_sign ()
    );
  end

  // Sum into the main symbol
  always_comb begin
    sum_re = SW'(main_i[8]);
    sum_im = SW'(main_q[8]);
    for (int k = 0; k < TAPS; k++) begin
      sum_re = sum_re + SW'(prod_re[k]);
      sum_im = sum_im + SW'(prod_im[k]);
    end
    sat_re = sat12(sum_re);
    sat_im = sat12(sum_im);
    for (int j = 0; j < 12; j++) begin
      out_re[j] = enable8_c[j / 6] ? sat_re[j] : main_i[8][j];
      out_im[j] = enable8_c[2 + j / 6] ? sat_im[j] : main_q[8][j];
    end
  end

  assign live8 = main_vld[8] & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_vld9 <= 1'b0;
      z_i9 <= '0;
      z_q9 <= '0;
    end else begin
      z_vld9 <= live8;
      z_i9 <= live8 ? out_re : 12'sd0;
      z_q9 <= live8 ? out_im : 12'sd0;
    end
  end

  assign z_tok9 = token[9];

  // Carry the slot to the update stage
  // The last stage has a copy for two quarter products of each part of the
  // LMS product of tap 0, with the sign bit held twice, for fanout.
  always_ff @(posedge clk) begin
    carry_i[7] <= a_i6;
    carry_q[7] <= a_q6;
    for (int s = 8; s <= 14; s++) begin
      carry_i[s] <= carry_i[s-1];
      carry_q[s] <= carry_q[s-1];
    end
    for (int c = 0; c < 4; c++) begin
      carry_i15_c[c] <= 13'(carry_i[14]);
      carry_q15_c[c] <= 13'(carry_q[14]);
    end
  end

  // Carry the shift pattern ungated by BIST, so that the second line stays equal to the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 7; s <= 14; s++) begin
        shifted[s] <= 1'b0;
      end
      shifted15_c <= '0;
    end else begin
      shifted[7] <= main_vld[6];
      for (int s = 8; s <= 14; s++) begin
        shifted[s] <= shifted[s-1];
      end
      shifted15_c <= {16{shifted[14]}};
    end
  end

  // Carry the update condition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 7; s <= 17; s++) begin
        candidate[s] <= 1'b0;
      end
    end else begin
      candidate[7] <= a_vld6 & canc_en & ~bist_active;
      for (int s = 8; s <= 17; s++) begin
        candidate[s] <= candidate[s-1] & ~bist_active;
      end
    end
  end

  // Second delay line, nine cycles behind the first
  // Each copy of the line feeds one quarter product of each part of the LMS products, holds its sign
  // bit twice and shifts each half on its own copy of the shift pattern, for fanout.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      past_i_in[c][1] = carry_i15_c[c];
      past_q_in[c][1] = carry_q15_c[c];
      for (int k = 2; k < TAPS; k++) begin
        past_i_in[c][k] = past_i_c[c][k-1];
        past_q_in[c][k] = past_q_c[c][k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 1; k < TAPS; k++) begin
          past_i_c[c][k] <= '0;
          past_q_c[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 1; k < TAPS; k++) begin
          if (shifted15_c[4 * c]) begin
            past_i_c[c][k][5:0] <= past_i_in[c][k][5:0];
          end
          if (shifted15_c[4 * c + 1]) begin
            past_i_c[c][k][12:6] <= past_i_in[c][k][12:6];
          end
          if (shifted15_c[4 * c + 2]) begin
            past_q_c[c][k][5:0] <= past_q_in[c][k][5:0];
          end
          if (shifted15_c[4 * c + 3]) begin
            past_q_c[c][k][12:6] <= past_q_in[c][k][12:6];
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lms_x_i[0][c] = carry_i15_c[c];
      lms_x_q[0][c] = carry_q15_c[c];
      for (int k = 1; k < TAPS; k++) begin
        lms_x_i[k][c] = past_i_c[c][k];
        lms_x_q[k][c] = past_q_c[c][k];
      end
    end
  end

  // Taps
  assign step_en = candidate[15] | candidate[16];
  assign update = candidate[17] & adapt_en & ~bist_active;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    cru_tap u_tap (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .mu_load (token15_c),
      .mu_next (applied_mu),
      .step_en (step_en),
      .ec_i    (ec_i15[k]),
      .ec_q    (ec_q15[k]),
      .x_i     (lms_x_i[k]),
      .x_q     (lms_x_q[k]),
      .update  (update),
      .write   (tap_wr && tap_idx == 2'(k)),
      .wdata   (tap_wdata),
      .coef_re (coef_re[k]),
      .coef_im (coef_im[k])
    );

    assign tap_rdata[k] = {coef_im[k][0], coef_re[k][0]};
  end

endmodule
