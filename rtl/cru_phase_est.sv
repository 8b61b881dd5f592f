// Feedforward phase-noise estimator

module cru_phase_est (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               srst_n,
  input  logic               test_en,
  input  logic               bist_active,
  input  logic               bist_end,
  input  logic               bist_mem_en,
  input  logic               bist_hist_a_men,
  input  logic               bist_hist_b_men,
  input  logic               bist_sym_a_men,
  input  logic               bist_sym_b_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic [31:0]        bist_din,
  input  logic               r_vld12,
  input  logic signed [11:0] r_i12,
  input  logic signed [11:0] r_q12,
  input  logic               p_tok15,
  input  logic signed [7:0]  p_i15,
  input  logic signed [7:0]  p_q15,
  input  logic [8:0]         applied_w,
  input  logic [2:0]         applied_qam,
  input  logic [15:0]        applied_lock_on,
  input  logic [15:0]        applied_lock_off,
  output logic               out_valid,
  output logic               out_lock,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic               tok_out,
  output logic               lock_state,
  output logic               sum_full,
  output logic               held_present,
  output logic [15:0]        lock_avg,
  output logic [31:0]        hist_a_rq,
  output logic [31:0]        hist_b_rq,
  output logic [31:0]        sym_a_rq,
  output logic [31:0]        sym_b_rq
);

  // Token ages, counted in edges after the marked slot was captured
  localparam logic [7:0] TOKEN_SEEN = 8'd16;
  localparam logic [7:0] LEAVE_AHEAD = 8'd144;
  localparam logic [7:0] ENTER_AHEAD = 8'd145;
  localparam logic [7:0] WINDOW_LOAD = 8'd147;
  localparam logic [7:0] QAM_LOAD = 8'd157;
  localparam logic [7:0] LOCK_LOAD = 8'd158;
  localparam logic [7:0] TOKEN_LAST = 8'd159;

  // Slot distances of the memory schedules
  localparam logic [8:0] ENTER_BACK = 9'd146;
  localparam logic [8:0] LEAVE_BACK = 9'd145;
  localparam logic [7:0] WRITE_BACK = 8'd8;
  localparam logic [7:0] SYMBOL_BACK = 8'd134;
  localparam logic [8:0] CENTRE = 9'd150;
  localparam logic [7:0] SYMBOL_AGE = 8'd150;

  // Half of round(2^15 / K), which rounds the same at a shift of 16 as 19898 does at 17
  localparam logic signed [14:0] GAIN = 15'sd9949;
  localparam logic signed [15:0] IDLE_X = 16'sd32767;

  logic [8:0]         slot;
  logic               fresh;
  logic               hist_restart;
  logic [7:0]         hist_age;

  logic               tok_run;
  logic [7:0]         tok_age;
  logic               w_differs;
  logic [8:0]         w_act;
  logic               w_restart;
  logic [2:0]         qam_act;
  logic [15:0]        lock_on_act;
  logic [15:0]        lock_off_act;

  logic [7:0]         w_enter;
  logic [7:0]         w_leave;
  logic               read_enter;
  logic [7:0]         enter_addr;
  logic [7:0]         leave_addr;

  logic               hist_a_men_q;
  logic [7:0]         hist_a_addr;
  logic [15:0]        hist_lo;
  logic [15:0]        hist_hi;
  logic               access_on;
  logic [7:0]         hist_b_addr;
  logic [7:0]         sym_a_addr;
  logic [24:0]        sym_word;
  logic [7:0]         sym_b_addr;
  logic [31:0]        hist_a_dout;
  logic [31:0]        hist_b_dout;
  logic [31:0]        sym_a_dout;
  logic [31:0]        sym_b_dout;

  logic [15:0]        enter_hi;
  logic [31:0]        leave_word;
  logic               low_half;
  logic               enter_ok;
  logic [15:0]        enter_pair;
  logic [15:0]        leave_pair;
  logic signed [7:0]  enter_i;
  logic signed [7:0]  enter_q;
  logic signed [7:0]  leave_i;
  logic signed [7:0]  leave_q;
  logic [8:0]         count;
  (* keep *) logic sum_full_c0;
  (* keep *) logic sum_full_c1;
  (* keep *) logic sum_full_c2;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  logic               gclk;
  logic               gate_en;
  logic               entry_valid;
  logic signed [15:0] vec_i;
  logic signed [15:0] vec_q;
  logic               flip;
  logic signed [11:0] sym_i;
  logic signed [11:0] sym_q;
  logic [15:0]        start_vx;
  logic signed [16:0] start_vy;
  logic signed [16:0] start_vy_next;
  (* keep *) logic [7:0] start_sign;
  logic signed [12:0] start_ui;
  logic signed [12:0] start_uq;
  logic [9:0]         stage_valid;
  logic [9:0]         stage_avail;
  logic signed [17:0] cordic_vx [7];
  logic signed [17:0] cordic_vy [7];
  logic signed [15:0] cordic_ux [7];
  logic signed [15:0] cordic_uy [7];
  logic [7:0]         cordic_sign [7];

  logic signed [28:0] gain_i;
  logic signed [28:0] gain_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [11:0] soft_i;
  logic signed [11:0] soft_q;
  logic [11:0]        metric;

  logic signed [17:0] avg_diff;
  logic signed [12:0] avg_step;
  logic [15:0]        avg_next;
  logic               lock_next;
  logic               leave_valid;

  // Round a gain product to Q1.10 and saturate
  function automatic logic signed [11:0] gain_round(input logic signed [28:0] value);
    logic signed [28:0] biased;
    logic signed [12:0] rounded;
    biased = value + 29'sd32768 - (value < 0 ? 29'sd1 : 29'sd0);
    rounded = 13'(biased >>> 16);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    if (rounded < -13'sd2048) begin
      return -12'sd2048;
    end
    return 12'(rounded);
  endfunction

  // Magnitude of a slicer error
  function automatic logic [11:0] magnitude(input logic signed [11:0] value);
    return value[11] ? 12'(-value) : 12'(value);
  endfunction

  // Count slots and edges since the last history restart
  assign hist_restart = fresh || bist_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      fresh <= 1'b1;
      hist_age <= '0;
    end else begin
      slot <= slot + 9'd1;
      fresh <= 1'b0;
      if (hist_restart) begin
        hist_age <= 8'd1;
      end else if (bist_active) begin
        hist_age <= 8'd0;
      end else if (hist_age != 8'hff) begin
        hist_age <= hist_age + 8'd1;
      end
    end
  end

  // Follow the marked slot from the phasor input to the outputs
  // Only one set travels at a time, so one counter serves every stage. It keeps counting through BIST,
  // so that tok_out always arrives and every active copy ends up equal to the applied copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_run <= 1'b0;
      tok_age <= '0;
    end else if (p_tok15) begin
      tok_run <= 1'b1;
      tok_age <= TOKEN_SEEN;
    end else if (tok_run) begin
      tok_age <= tok_age + 8'd1;
      if (tok_age == TOKEN_LAST) begin
        tok_run <= 1'b0;
      end
    end
  end

  // Load each active setting as the marked slot reaches its stage
  assign w_differs = applied_w != w_act;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_act <= 9'd64;
      w_restart <= 1'b0;
      qam_act <= 3'd0;
      lock_on_act <= 16'h0800;
      lock_off_act <= 16'h1000;
      tok_out <= 1'b0;
    end else begin
      w_restart <= tok_run && tok_age == WINDOW_LOAD && w_differs;
      tok_out <= tok_run && tok_age == TOKEN_LAST;
      if (tok_run && tok_age == WINDOW_LOAD) begin
        w_act <= applied_w;
      end
      if (tok_run && tok_age == QAM_LOAD) begin
        qam_act <= applied_qam;
      end
      if (tok_run && tok_age == LOCK_LOAD) begin
        lock_on_act <= applied_lock_on;
        lock_off_act <= applied_lock_off;
      end
    end
  end

  // Address the history ahead of the sum
  // The entering word is read two edges before the first of its two phasors is added, and the leaving word
  // one edge earlier. These reads are made before the marked slot reaches the sum, so they take the new
  // window length from the applied copy once the token is that close. At a window restart the entering
  // stream may begin on the upper phasor of a word, and that word takes the read of a leaving word, which
  // the restarted window does not need.
  always_comb begin
    w_enter = (tok_run && tok_age >= ENTER_AHEAD) ? applied_w[8:1] : w_act[8:1];
    w_leave = (tok_run && tok_age >= LEAVE_AHEAD) ? applied_w[8:1] : w_act[8:1];
    enter_addr = 8'((slot + {1'b0, w_enter} - ENTER_BACK) >> 1);
    leave_addr = 8'((slot - {1'b0, w_leave} - LEAVE_BACK) >> 1);
    read_enter = (slot[0] == w_enter[0]) || (tok_run && tok_age == ENTER_AHEAD && w_differs);
  end

  // Drive the memory pins from registers with a synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hist_a_men_q <= 1'b0;
      hist_a_addr <= '0;
      hist_lo <= '0;
      hist_hi <= '0;
      access_on <= 1'b0;
      hist_b_addr <= '0;
      sym_a_addr <= '0;
      sym_word <= '0;
      sym_b_addr <= '0;
    end else begin
      hist_a_men_q <= !bist_active && !slot[0];
      if (slot[0]) begin
        hist_lo <= {p_q15, p_i15};
      end else begin
        hist_hi <= {p_q15, p_i15};
        hist_a_addr <= slot[8:1] - WRITE_BACK;
      end
      access_on <= !bist_active;
      hist_b_addr <= read_enter ? enter_addr : leave_addr;
      sym_a_addr <= slot[7:0];
      sym_word <= {r_vld12, r_q12, r_i12};
      sym_b_addr <= slot[7:0] - SYMBOL_BACK;
    end
  end

  // Phasor history, one pair of phasors per word
  // The enables are also gated at the pins, so that no access reaches a macro in the cycle before its
  // BIST_EN pin rises.
  cru_sram_2p u_hist (
    .clk        (clk),
    .a_men      (hist_a_men_q && !bist_active),
    .a_wen      (1'b1),
    .a_ren      (1'b0),
    .a_addr     (hist_a_addr),
    .a_din      ({hist_hi, hist_lo}),
    .b_men      (access_on && !bist_active),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (hist_b_addr),
    .b_din      (32'd0),
    .a_dout     (hist_a_dout),
    .b_dout     (hist_b_dout),
    .bist_en    (bist_mem_en),
    .bist_a_men (bist_hist_a_men),
    .bist_a_wen (bist_wen),
    .bist_a_ren (bist_ren),
    .bist_b_men (bist_hist_b_men),
    .bist_b_wen (bist_wen),
    .bist_b_ren (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  // Symbol delay
  cru_sram_2p u_sym (
    .clk        (clk),
    .a_men      (access_on && !bist_active),
    .a_wen      (1'b1),
    .a_ren      (1'b0),
    .a_addr     (sym_a_addr),
    .a_din      ({7'd0, sym_word}),
    .b_men      (access_on && !bist_active),
    .b_wen      (1'b0),
    .b_ren      (1'b1),
    .b_addr     (sym_b_addr),
    .b_din      (32'd0),
    .a_dout     (sym_a_dout),
    .b_dout     (sym_b_dout),
    .bist_en    (bist_mem_en),
    .bist_a_men (bist_sym_a_men),
    .bist_a_wen (bist_wen),
    .bist_a_ren (bist_ren),
    .bist_b_men (bist_sym_b_men),
    .bist_b_wen (bist_wen),
    .bist_b_ren (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  // Register every memory output in its read cycle
  always_ff @(posedge clk) begin
    hist_a_rq <= hist_a_dout;
    hist_b_rq <= hist_b_dout;
    sym_a_rq <= sym_a_dout;
    sym_b_rq <= sym_b_dout;
  end

  // Hold the words that serve two edges
  always_ff @(posedge clk) begin
    enter_hi <= hist_b_rq[31:16];
    if (!low_half) begin
      leave_word <= hist_b_rq;
    end
  end

  // Pick the entering and leaving phasors for this edge
  always_comb begin
    low_half = slot[0] != w_act[1];
    enter_ok = ({1'b0, hist_age} + {1'b0, w_act[8:1]}) >= CENTRE;
    if (low_half) begin
      enter_pair = hist_b_rq[15:0];
      leave_pair = leave_word[15:0];
    end else if (w_restart) begin
      enter_pair = hist_b_rq[31:16];
      leave_pair = leave_word[31:16];
    end else begin
      enter_pair = enter_hi;
      leave_pair = leave_word[31:16];
    end
    enter_i = enter_ok ? $signed(enter_pair[7:0]) : 8'sd0;
    enter_q = enter_ok ? $signed(enter_pair[15:8]) : 8'sd0;
    leave_i = $signed(leave_pair[7:0]);
    leave_q = $signed(leave_pair[15:8]);
    leave_valid = enter_ok && sum_full_c0;
  end

  // Update the window sum for the slot 149 edges back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      count <= '0;
      sum_full_c0 <= 1'b0;
      sum_full_c1 <= 1'b0;
      sum_full_c2 <= 1'b0;
      held_present <= 1'b0;
    end else if (hist_restart) begin
      sum_i <= '0;
      sum_q <= '0;
      count <= '0;
      sum_full_c0 <= 1'b0;
      sum_full_c1 <= 1'b0;
      sum_full_c2 <= 1'b0;
      held_present <= 1'b0;
    end else if (!bist_active) begin
      if (w_restart) begin
        if (sum_full_c0) begin
          held_present <= 1'b1;
        end
        sum_i <= 16'(enter_i);
        sum_q <= 16'(enter_q);
        count <= {8'd0, enter_ok};
        sum_full_c0 <= 1'b0;
        sum_full_c1 <= 1'b0;
        sum_full_c2 <= 1'b0;
      end else if (leave_valid) begin
        sum_i <= sum_i + 16'(enter_i) - 16'(leave_i);
        sum_q <= sum_q + 16'(enter_q) - 16'(leave_q);
      end else if (enter_ok) begin
        sum_i <= sum_i + 16'(enter_i);
        sum_q <= sum_q + 16'(enter_q);
        count <= count + 9'd1;
        sum_full_c0 <= (count + 9'd1) == w_act;
        sum_full_c1 <= (count + 9'd1) == w_act;
        sum_full_c2 <= (count + 9'd1) == w_act;
      end
    end
  end

  assign sum_full = sum_full_c0;

  // Keep a full sum when a new window length restarts the window
  always_ff @(posedge clk) begin
    if (!hist_restart && !bist_active && w_restart && sum_full_c0) begin
      held_i <= sum_i;
      held_q <= sum_q;
    end
  end

  // Gate the derotation pipeline while it carries no valid slot
  assign entry_valid = sym_b_rq[24] && hist_age >= SYMBOL_AGE && !bist_active;
  assign gate_en = entry_valid || (stage_valid[8:0] != 9'd0);

  // Gates stay open during reset, so that registers behind them see their
  // asynchronous clear at a clock edge even when the reset never toggles.
  cru_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Carry valid and availability beside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_avail <= '0;
    end else begin
      stage_valid <= {stage_valid[8:0], entry_valid} & {10{!bist_active}};
      stage_avail <= {stage_avail[8:0], sum_full_c0 || held_present};
    end
  end

  // Choose the vector and turn it into the right half plane
  // Each part takes the sum on its own copy of the full flag, for fanout.
  always_comb begin
    if (sum_full_c1) begin
      vec_i = sum_i;
    end else if (held_present) begin
      vec_i = held_i;
    end else begin
      vec_i = IDLE_X;
    end
    if (sum_full_c2) begin
      vec_q = sum_q;
    end else if (held_present) begin
      vec_q = held_q;
    end else begin
      vec_q = 16'sd0;
    end
    flip = vec_i[15];
    sym_i = $signed(sym_b_rq[11:0]);
    sym_q = $signed(sym_b_rq[23:12]);
  end

  // Negate the vector and the symbol together, the symbol before its scaling by 4
  // The sign of Vy is registered eight more times for the first stage's directions.
  always_comb begin
    start_vy_next = flip ? -17'(vec_q) : 17'(vec_q);
  end

  always_ff @(posedge gclk) begin
    start_vx <= flip ? 16'(-17'(vec_i)) : 16'(vec_i);
    start_vy <= start_vy_next;
    start_sign <= {8{start_vy_next[16]}};
    start_ui <= flip ? -13'(sym_i) : 13'(sym_i);
    start_uq <= flip ? -13'(sym_q) : 13'(sym_q);
  end

  assign cordic_vx[0] = {2'b00, start_vx};
  assign cordic_vy[0] = 18'(start_vy);
  assign cordic_ux[0] = 16'($signed({start_ui, 2'b00}));
  assign cordic_uy[0] = 16'($signed({start_uq, 2'b00}));
  assign cordic_sign[0] = start_sign;

  // Derotate, two iterations per stage
  for (genvar stage = 0; stage < 6; stage++) begin : g_cordic
    cru_cordic_stage #(
      .FIRST (2 * stage)
    ) u_stage (
      .clk      (gclk),
      .vx_in    (cordic_vx[stage]),
      .vy_in    (cordic_vy[stage]),
      .sign_in  (cordic_sign[stage]),
      .ux_in    (cordic_ux[stage]),
      .uy_in    (cordic_uy[stage]),
      .vx_out   (cordic_vx[stage + 1]),
      .vy_out   (cordic_vy[stage + 1]),
      .ux_out   (cordic_ux[stage + 1]),
      .uy_out   (cordic_uy[stage + 1]),
      .sign_out (cordic_sign[stage + 1])
    );
  end

  // Remove the CORDIC gain
  always_ff @(posedge gclk) begin
    gain_i <= 29'(cordic_ux[6] * GAIN);
    gain_q <= 29'(cordic_uy[6] * GAIN);
    y_i <= gain_round(gain_i);
    y_q <= gain_round(gain_q);
  end

  // Slice again and measure the error
  // Only the error is needed, so the decisions stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  cru_slicer u_slice_i (
    .qam (qam_act),
    .x   (y_i),
    .d   (),
    .e   (error_i)
  );

  cru_slicer u_slice_q (
    .qam (qam_act),
    .x   (y_q),
    .d   (),
    .e   (error_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge gclk) begin
    soft_i <= y_i;
    soft_q <= y_q;
    metric <= magnitude(error_i) + magnitude(error_q);
  end

  // Average the metric and apply the lock hysteresis
  always_comb begin
    avg_diff = $signed({2'b00, metric, 4'b0000}) - $signed({2'b00, lock_avg});
    avg_step = 13'((avg_diff + 18'sd16 - (avg_diff < 0 ? 18'sd1 : 18'sd0)) >>> 5);
    avg_next = 16'($signed({1'b0, lock_avg}) + 17'(avg_step));
    lock_next = lock_state ? (avg_next <= lock_off_act) : (avg_next < lock_on_act);
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lock <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      lock_state <= 1'b0;
      lock_avg <= 16'h8000;
    end else begin
      out_valid <= stage_valid[9] && !bist_active;
      out_lock <= stage_valid[9] && !bist_active && stage_avail[9] && lock_next;
      out_i <= (stage_valid[9] && !bist_active) ? soft_i : 12'sd0;
      out_q <= (stage_valid[9] && !bist_active) ? soft_q : 12'sd0;
      if (stage_valid[9] && !bist_active) begin
        lock_state <= lock_next;
        lock_avg <= avg_next;
      end
    end
  end

endmodule
