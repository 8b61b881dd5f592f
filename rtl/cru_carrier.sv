// Carrier recovery loop

module cru_carrier #(
  parameter int TAPS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  srst_n,
  input  logic                  bist_active,
  input  logic                  test_en,

  input  logic                  z_vld9,
  input  logic                  z_tok9,
  input  logic signed [11:0]    z_i9,
  input  logic signed [11:0]    z_q9,

  input  logic                  tbl_go,
  input  logic                  tbl_wr,
  input  logic [7:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  input  logic                  freq_wr,
  input  logic [23:0]           freq_wdata,

  input  logic [2:0]            applied_qam,
  input  logic [4:0]            applied_kp,
  input  logic [4:0]            applied_ki,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [31:0]           bist_din,

  output logic                  r_vld12,
  output logic                  r_tok12,
  output logic signed [11:0]    r_i12,
  output logic signed [11:0]    r_q12,

  output logic                  p_vld15,
  output logic                  p_tok15,
  output logic signed [7:0]     p_i15,
  output logic signed [7:0]     p_q15,

  output logic                  ec_vld15,
  output logic [TAPS-1:0][3:0][11:0] ec_i15,
  output logic [TAPS-1:0][3:0][11:0] ec_q15,

  output logic [31:0]           tbl_rdata,
  output logic [31:0]           table_rq,
  output logic [23:0]           phase,
  output logic [23:0]           freq
);

  localparam logic [23:0] HALF_STEP = 24'h002000;

  logic signed [23:0] nco_phase;
  logic signed [23:0] phase_next;
  logic signed [23:0] step_freq;
  logic signed [23:0] step_prop;
  logic signed [23:0] loop_freq;
  logic signed [23:0] loop_prop;
  (* keep *) logic loop_vld_c0;
  (* keep *) logic loop_vld_c1;
  (* keep *) logic loop_vld_c2;
  (* keep *) logic loop_vld_c3;

  logic               mem_men;
  logic               mem_wen;
  logic               mem_ren;
  logic [7:0]         mem_addr;
  logic [31:0]        mem_dout;

  logic               word_hold;
  logic               read_load;
  (* keep *) logic [1:0] read_zero_c;
  logic               word_clk;
  logic               read_clk;

  (* keep *) logic signed [15:0] table_cos_c0;
  (* keep *) logic signed [15:0] table_sin_c0;
  (* keep *) logic signed [15:0] table_cos_c1;
  (* keep *) logic signed [15:0] table_sin_c1;
  (* keep *) logic signed [15:0] table_cos_c2;
  (* keep *) logic signed [15:0] table_sin_c2;

  (* keep *) logic [1:0] quadrant9_c [5];
  logic [1:0]         quadrant10;
  logic [1:0]         quadrant11;
  (* keep *) logic [1:0] quadrant12_c [4];

  logic signed [12:0] wide_i9;
  logic signed [12:0] wide_q9;
  logic signed [12:0] swap_i;
  logic signed [12:0] swap_q;
  (* keep *) logic signed [12:0] rot_i10_c0;
  (* keep *) logic signed [12:0] rot_q10_c0;
  (* keep *) logic signed [12:0] rot_i10_c1;
  (* keep *) logic signed [12:0] rot_q10_c1;
  (* keep *) logic signed [12:0] rot_i10_c2;
  (* keep *) logic signed [12:0] rot_q10_c2;
  (* keep *) logic signed [12:0] rot_i10_c3;
  (* keep *) logic signed [12:0] rot_q10_c3;
  logic               vld10;
  logic               tok10;
  logic               vld11;
  logic               tok11;

  logic signed [15:0] back_cos11;
  logic signed [15:0] back_sin11;
  logic signed [15:0] back_cos12;
  logic signed [15:0] back_sin12;
  (* keep *) logic signed [16:0] back_cos13_c [2];
  (* keep *) logic signed [16:0] back_sin13_c [2];

  logic [2:0]         qam_active;
  (* keep *) logic [4:0] kp_active [5];
  (* keep *) logic [4:0] ki_active [5];
  logic [3:0][4:0]    kp_amounts;
  logic [3:0][4:0]    ki_amounts;

  logic signed [11:0] slice_d_i;
  logic signed [11:0] slice_d_q;
  logic signed [11:0] slice_e_i;
  logic signed [11:0] slice_e_q;
  logic signed [11:0] turn_i;
  logic signed [11:0] turn_q;
  (* keep *) logic signed [12:0] sym_i13_c [4];
  (* keep *) logic signed [12:0] sym_q13_c [4];
  (* keep *) logic signed [11:0] dec_i13_c [4];
  (* keep *) logic signed [11:0] dec_q13_c [4];
  (* keep *) logic signed [11:0] err_i13_c0;
  (* keep *) logic signed [11:0] err_q13_c0;
  (* keep *) logic signed [11:0] err_i13_c1;
  (* keep *) logic signed [11:0] err_q13_c1;
  (* keep *) logic signed [11:0] err_i13_c2;
  (* keep *) logic signed [11:0] err_q13_c2;
  (* keep *) logic signed [11:0] err_i13_c3;
  (* keep *) logic signed [11:0] err_q13_c3;
  logic               vld13;
  logic               tok13;
  logic               vld14;
  (* keep *) logic [9:0] tok14_c;

  logic signed [15:0] loop_error15;
  logic signed [7:0]  phasor_i15;
  logic signed [7:0]  phasor_q15;
  logic signed [11:0] back_i;
  logic signed [11:0] back_q;
  (* keep *) logic signed [11:0] ec_i15_c [4*TAPS];
  (* keep *) logic signed [11:0] ec_q15_c [4*TAPS];

  logic signed [23:0] scaled_error;
  logic signed [23:0] scaled_kp;
  logic signed [23:0] scaled_ki;
  logic [1:0]         error_sign;
  logic signed [23:0] prop_shift;
  logic signed [23:0] freq_shift;
  logic signed [23:0] prop_next;
  logic signed [24:0] freq_sum;
  logic signed [23:0] freq_next;

  // Find the rounding carry, ties away from zero
  function automatic logic round_up(input logic signed [23:0] value, input logic [4:0] shift);
    logic [31:0] extended;
    logic [23:0] below;
    logic        half;
    if (shift == 5'd0) begin
      return 1'b0;
    end
    extended = 32'(value);
    half = extended[shift - 5'd1];
    below = 24'((32'd1 << (shift - 5'd1)) - 32'd1);
    return half & (~value[23] | (|(value & below)));
  endfunction

  // Shift right arithmetically, one level for each bit of the shift
  // Each quarter of the bits at every level takes the shift from its own copy,
  // so that no copy selects more than a share of the bits.
  function automatic logic signed [23:0] shift_right(input logic signed [23:0] value, input logic [3:0][4:0] amounts);
    logic signed [23:0] level;
    level = value;
    for (int b = 4; b >= 0; b--) begin
      for (int j = 0; j < 24; j++) begin
        if (amounts[j / 6][b]) begin
          level[j] = (j + (1 << b) < 24) ? level[j + (1 << b)] : level[23];
        end
      end
    end
    return level;
  endfunction

  // Add the loop filter output to the phase
  // The phase is held half a table step ahead, so the adder output addresses
  // the table directly with rounding and no further logic. Each copy of the
  // loop valid gates one half of a term, for fanout.
  always_comb begin
    step_freq[11:0] = loop_vld_c0 ? loop_freq[11:0] : 12'd0;
    step_freq[23:12] = loop_vld_c1 ? loop_freq[23:12] : 12'd0;
    step_prop[11:0] = loop_vld_c2 ? loop_prop[11:0] : 12'd0;
    step_prop[23:12] = loop_vld_c3 ? loop_prop[23:12] : 12'd0;
    phase_next = nco_phase + step_freq + step_prop;
  end

  // Reset the registers behind the table address synchronously, so a reset
  // asserted near an edge cannot disturb a table access.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      nco_phase <= HALF_STEP;
    end else if (!bist_active) begin
      nco_phase <= phase_next;
    end
  end

  assign phase = nco_phase - HALF_STEP;
  assign freq = loop_freq;

  // Share the table between the phase and the register port
  assign mem_men = ~bist_active;
  assign mem_wen = tbl_go & tbl_wr;
  assign mem_ren = ~mem_wen;
  assign mem_addr = tbl_go ? tbl_addr : phase_next[21:14];

  cru_sram_1p u_mem (
    .clk      (clk),
    .men      (mem_men),
    .wen      (mem_wen),
    .ren      (mem_ren),
    .addr     (mem_addr),
    .din      (tbl_wdata),
    .dout     (mem_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // Keep the previous slot's quadrant when the register port takes the table
  // Copies 0 to 3 swap one half of the in-phase or quadrature part each and
  // copy 4 carries the quadrant on to the error, for fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        quadrant9_c[c] <= 2'd0;
      end
    end else if (!tbl_go) begin
      for (int c = 0; c < 5; c++) begin
        quadrant9_c[c] <= phase_next[23:22];
      end
    end
  end

  // Track table accesses for the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hold <= 1'b0;
      read_load <= 1'b0;
      read_zero_c <= 2'd0;
    end else begin
      word_hold <= tbl_go;
      read_load <= (tbl_go & ~tbl_wr & ~bist_active) | (bist_men & bist_ren);
      if (tbl_go && !tbl_wr) begin
        read_zero_c <= {2{bist_active}};
      end
    end
  end

  // Hold the table words through a stolen read with the clock, not a multiplexer,
  // so nothing stands between the memory output and the registers.
  // Gates stay open during reset, so that registers behind them see their
  // asynchronous clear at a clock edge even when the reset never toggles.
  cru_clock_gate u_word_gate (
    .clk    (clk),
    .en     (~word_hold | ~rst_n),
    .test_en(test_en),
    .gclk   (word_clk)
  );

  // Register copies 0 and 1 for the two parts of the rotator and copy 2 for the back-rotation
  always_ff @(posedge word_clk) begin
    table_cos_c0 <= mem_dout[15:0];
    table_sin_c0 <= mem_dout[31:16];
    table_cos_c1 <= mem_dout[15:0];
    table_sin_c1 <= mem_dout[31:16];
    table_cos_c2 <= mem_dout[15:0];
    table_sin_c2 <= mem_dout[31:16];
  end

  // Capture register port and BIST reads
  cru_clock_gate u_read_gate (
    .clk    (clk),
    .en     (read_load | ~rst_n),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rq <= 32'd0;
    end else begin
      table_rq <= mem_dout;
    end
  end

  assign tbl_rdata[15:0] = read_zero_c[0] ? 16'd0 : table_rq[15:0];
  assign tbl_rdata[31:16] = read_zero_c[1] ? 16'd0 : table_rq[31:16];

  // Apply the quadrant to the rotator input
  always_comb begin
    wide_i9 = 13'(z_i9);
    wide_q9 = 13'(z_q9);
    for (int j = 0; j < 13; j++) begin
      swap_i[j] = quadrant9_c[j / 7][0] ? wide_q9[j] : wide_i9[j];
      swap_q[j] = quadrant9_c[2 + j / 7][0] ? wide_i9[j] : wide_q9[j];
    end
    if (quadrant9_c[0][1]) begin
      swap_i = -swap_i;
    end
    if (quadrant9_c[2][1] ^ quadrant9_c[2][0]) begin
      swap_q = -swap_q;
    end
  end

  // Register a copy of the rotator input for each half of each part of the rotator
  always_ff @(posedge clk) begin
    rot_i10_c0 <= swap_i;
    rot_q10_c0 <= swap_q;
    rot_i10_c1 <= swap_i;
    rot_q10_c1 <= swap_q;
    rot_i10_c2 <= swap_i;
    rot_q10_c2 <= swap_q;
    rot_i10_c3 <= swap_i;
    rot_q10_c3 <= swap_q;
    quadrant10 <= quadrant9_c[4];
    quadrant11 <= quadrant10;
    for (int c = 0; c < 4; c++) begin
      quadrant12_c[c] <= quadrant11;
    end
  end

  // Carry the back-rotation coefficient to the error
  always_ff @(posedge clk) begin
    back_cos11 <= table_cos_c2;
    back_sin11 <= table_sin_c2;
    back_cos12 <= back_cos11;
    back_sin12 <= back_sin11;
    for (int c = 0; c < 2; c++) begin
      back_cos13_c[c] <= 17'(back_cos12);
      back_sin13_c[c] <= 17'(back_sin12);
    end
  end

  // Advance valids and tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vld10 <= 1'b0;
      tok10 <= 1'b0;
      vld11 <= 1'b0;
      tok11 <= 1'b0;
      r_vld12 <= 1'b0;
      r_tok12 <= 1'b0;
      vld13 <= 1'b0;
      tok13 <= 1'b0;
      vld14 <= 1'b0;
      tok14_c <= '0;
      p_vld15 <= 1'b0;
      p_tok15 <= 1'b0;
    end else begin
      vld10 <= z_vld9 & ~bist_active;
      tok10 <= z_tok9;
      vld11 <= vld10 & ~bist_active;
      tok11 <= tok10;
      r_vld12 <= vld11 & ~bist_active;
      r_tok12 <= tok11;
      vld13 <= r_vld12 & ~bist_active;
      tok13 <= r_tok12;
      vld14 <= vld13 & ~bist_active;
      tok14_c <= {10{tok13}};
      p_vld15 <= vld14 & ~bist_active;
      p_tok15 <= tok14_c[0];
    end
  end

  assign ec_vld15 = p_vld15;

  // Load the settings in use as the marked slot reaches each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qam_active <= 3'd0;
      for (int c = 0; c < 5; c++) begin
        kp_active[c] <= 5'd6;
        ki_active[c] <= 5'd14;
      end
    end else begin
      if (tok11) begin
        qam_active <= applied_qam;
      end
      for (int c = 0; c < 5; c++) begin
        if (tok14_c[c]) begin
          kp_active[c] <= applied_kp;
        end
        if (tok14_c[5 + c]) begin
          ki_active[c] <= applied_ki;
        end
      end
    end
  end

  // Leave the unused product formats of the multipliers open
  /* verilator lint_off PINCONNECTEMPTY */

  // Rotate
  cru_cmul #(
    .AW   (13),
    .BW   (16),
    .CONJ (1'b1),
    .SHIFT(14),
    .OW   (12),
    .PARTS(2),
    .HALVES(2)
  ) u_rotator (
    .clk      (clk),
    .shift    (5'd0),
    .a_re     ({rot_i10_c3, rot_i10_c2, rot_i10_c1, rot_i10_c0}),
    .a_im     ({rot_q10_c3, rot_q10_c2, rot_q10_c1, rot_q10_c0}),
    .b_re     ({table_cos_c1, table_cos_c0}),
    .b_im     ({table_sin_c1, table_sin_c0}),
    .p_re     (r_i12),
    .p_im     (r_q12),
    .q_re     (),
    .q_im     (),
    .p_re_next(),
    .p_im_next(),
    .p_re_sign (),
    .p_im_sign ()
  );

  // Slice
  cru_slicer u_slicer_i (
    .qam(qam_active),
    .x  (r_i12),
    .d  (slice_d_i),
    .e  (slice_e_i)
  );

  cru_slicer u_slicer_q (
    .qam(qam_active),
    .x  (r_q12),
    .d  (slice_d_q),
    .e  (slice_e_q)
  );

  // Turn the error back by the slot's quadrant
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      turn_i[j] = quadrant12_c[j / 6][0] ? slice_e_q[j] : slice_e_i[j];
      turn_q[j] = quadrant12_c[2 + j / 6][0] ? slice_e_i[j] : slice_e_q[j];
    end
    if (quadrant12_c[0][1] ^ quadrant12_c[0][0]) begin
      turn_i = -turn_i;
    end
    if (quadrant12_c[2][1]) begin
      turn_q = -turn_q;
    end
  end

  // Register the decision and the turned error
  // Copy 0 of the symbol and decision feeds the real part of the phase
  // product and copy 1 the imaginary part. The error has a copy for each half
  // of each part of the back-rotation, for fanout.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      sym_i13_c[c] <= 13'(r_i12);
      sym_q13_c[c] <= 13'(r_q12);
      dec_i13_c[c] <= slice_d_i;
      dec_q13_c[c] <= slice_d_q;
    end
    err_i13_c0 <= turn_i;
    err_q13_c0 <= turn_q;
    err_i13_c1 <= turn_i;
    err_q13_c1 <= turn_q;
    err_i13_c2 <= turn_i;
    err_q13_c2 <= turn_q;
    err_i13_c3 <= turn_i;
    err_q13_c3 <= turn_q;
  end

  // Form the phase error and the phasor
  cru_cmul #(
    .AW    (13),
    .BW    (12),
    .CONJ  (1'b1),
    .SHIFT (8),
    .OW    (16),
    .SHIFT2(16),
    .OW2   (8),
    .PARTS (2),
    .HALVES(2),
    .QUARTERS(1'b1)
  ) u_phase (
    .clk      (clk),
    .shift    (5'd0),
    .a_re     ({sym_i13_c[3], sym_i13_c[2], sym_i13_c[1], sym_i13_c[0]}),
    .a_im     ({sym_q13_c[3], sym_q13_c[2], sym_q13_c[1], sym_q13_c[0]}),
    .b_re     ({dec_i13_c[3], dec_i13_c[2], dec_i13_c[1], dec_i13_c[0]}),
    .b_im     ({dec_q13_c[3], dec_q13_c[2], dec_q13_c[1], dec_q13_c[0]}),
    .p_re     (),
    .p_im     (loop_error15),
    .q_re     (phasor_i15),
    .q_im     (phasor_q15),
    .p_re_next(),
    .p_im_next(),
    .p_re_sign (),
    .p_im_sign (error_sign)
  );

  // Clear the phasor of a bubble, including slots that BIST or reset cleared late
  assign p_i15 = p_vld15 ? phasor_i15 : 8'sd0;
  assign p_q15 = p_vld15 ? phasor_q15 : 8'sd0;

  // Rotate the error back
  cru_cmul #(
    .AW   (12),
    .BW   (17),
    .CONJ (1'b0),
    .SHIFT(14),
    .OW   (12),
    .PARTS(2),
    .HALVES(2)
  ) u_back (
    .clk      (clk),
    .shift    (5'd0),
    .a_re     ({err_i13_c3, err_i13_c2, err_i13_c1, err_i13_c0}),
    .a_im     ({err_q13_c3, err_q13_c2, err_q13_c1, err_q13_c0}),
    .b_re     ({back_cos13_c[1], back_cos13_c[0]}),
    .b_im     ({back_sin13_c[1], back_sin13_c[0]}),
    .p_re     (),
    .p_im     (),
    .q_re     (),
    .q_im     (),
    .p_re_next(back_i),
    .p_im_next(back_q),
    .p_re_sign (),
    .p_im_sign ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Register a copy of the back-rotated error for each half of each part of each tap's LMS product
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4 * TAPS; c++) begin
      ec_i15_c[c] <= back_i;
      ec_q15_c[c] <= back_q;
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int c = 0; c < 4; c++) begin
        ec_i15[k][c] = ec_i15_c[4 * k + c];
        ec_q15[k][c] = ec_q15_c[4 * k + c];
      end
    end
  end

  // Filter the phase error
  always_comb begin
    scaled_error = {loop_error15, 8'd0};
    scaled_kp = {error_sign[0], loop_error15[14:0], 8'd0};
    scaled_ki = {error_sign[1], loop_error15[14:0], 8'd0};
    for (int c = 0; c < 4; c++) begin
      kp_amounts[c] = kp_active[c];
      ki_amounts[c] = ki_active[c];
    end
    prop_shift = shift_right(scaled_kp, kp_amounts);
    freq_shift = shift_right(scaled_ki, ki_amounts);
    prop_next = prop_shift + 24'(round_up(scaled_error, kp_active[4]));
    freq_sum = {loop_freq[23], loop_freq} + {freq_shift[23], freq_shift} + 25'(round_up(scaled_error, ki_active[4]));
    if (freq_sum[24] != freq_sum[23]) begin
      freq_next = freq_sum[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      freq_next = freq_sum[23:0];
    end
  end

  // Let a FREQ write win over the loop
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      loop_vld_c0 <= 1'b0;
      loop_vld_c1 <= 1'b0;
      loop_vld_c2 <= 1'b0;
      loop_vld_c3 <= 1'b0;
      loop_prop <= 24'sd0;
      loop_freq <= 24'sd0;
    end else begin
      loop_vld_c0 <= p_vld15 & ~bist_active;
      loop_vld_c1 <= p_vld15 & ~bist_active;
      loop_vld_c2 <= p_vld15 & ~bist_active;
      loop_vld_c3 <= p_vld15 & ~bist_active;
      loop_prop <= (p_vld15 && !bist_active) ? prop_next : 24'sd0;
      if (freq_wr) begin
        loop_freq <= freq_wdata;
      end else if (p_vld15 && !bist_active) begin
        loop_freq <= freq_next;
      end
    end
  end

endmodule
