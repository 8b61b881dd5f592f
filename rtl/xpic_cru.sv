// XPIC and carrier recovery unit

module xpic_cru #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  // The pin clears the reset synchronizer and also feeds the synchronous one
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Main stream
  input  logic        main_valid,
  input  logic [11:0] main_i,
  input  logic [11:0] main_q,

  // Cross stream
  input  logic        cross_valid,
  input  logic        cross_frame,
  input  logic [11:0] cross_i,
  input  logic [11:0] cross_q,

  // Output stream
  output logic        out_valid,
  output logic        out_lock,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  // Chain heads are joined when the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  // Resets
  logic core_rst_n;
  logic core_srst_n;
  logic srst_sync_n;
  logic reg_core_rst_n;

  // Stage 0
  logic        m_vld_pin;
  logic        x_vld_pin;
  logic        in_blocked;
  logic        m_vld0;
  logic signed [11:0] m_i0;
  logic signed [11:0] m_q0;
  logic        x_vld0;
  logic        x_frm0;
  logic signed [11:0] x_i0;
  logic signed [11:0] x_q0;

  // Register path
  logic        req_s2;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_lvl;
  logic [31:0] rd_hold;
  logic        canc_en;
  logic        adapt_en;
  logic [7:0]  offset;
  logic        offset_wr;
  logic        mark;
  logic        mark_ok;
  logic        tok_out;
  logic [2:0]  applied_qam;
  logic [4:0]  applied_kp;
  logic [4:0]  applied_ki;
  logic [3:0]  applied_mu;
  logic [8:0]  applied_w;
  logic [15:0] applied_lock_on;
  logic [15:0] applied_lock_off;
  logic        tap_wr;
  logic [1:0]  tap_idx;
  logic [31:0] tap_wdata;
  logic [TAPS-1:0][31:0] tap_rdata;
  logic        freq_wr;
  logic [23:0] freq_wdata;
  logic [23:0] freq;
  logic [23:0] phase;
  logic        tbl_go;
  logic        tbl_wr;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        lock_state;
  logic        sum_full;
  logic        held_present;
  logic [15:0] lock_avg;

  // Data path between units
  logic        a_vld6;
  logic        a_frm6;
  logic signed [11:0] a_i6;
  logic signed [11:0] a_q6;
  logic        z_vld9;
  logic        z_tok9;
  logic signed [11:0] z_i9;
  logic signed [11:0] z_q9;
  logic        r_vld12;
  // The estimator follows the token from p_tok15, and the canceller and the
  // estimator carry their own slot valids, so these carrier outputs are open
  /* verilator lint_off UNUSEDSIGNAL */
  logic        r_tok12;
  logic        p_vld15;
  logic        ec_vld15;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] r_i12;
  logic signed [11:0] r_q12;
  logic        p_tok15;
  logic signed [7:0] p_i15;
  logic signed [7:0] p_q15;
  logic [TAPS-1:0][3:0][11:0] ec_i15;
  logic [TAPS-1:0][3:0][11:0] ec_q15;

  // BIST
  logic        bist_active;
  logic        bist_end;
  logic        mem_bist_en;
  logic        align_a_men;
  logic        align_b_men;
  logic        table_men;
  logic        hist_a_men;
  logic        hist_b_men;
  logic        sym_a_men;
  logic        sym_b_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] align_a_rq;
  logic [31:0] align_b_rq;
  logic [31:0] table_rq;
  logic [31:0] hist_a_rq;
  logic [31:0] hist_b_rq;
  logic [31:0] sym_a_rq;
  logic [31:0] sym_b_rq;

  // Scan
  logic [7:0] scan_tail;

  // Synchronize the main reset
  cru_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Synchronize the memory reset
  // Both chains take the raw pin, so the synchronous reset asserts two edges
  // after the pin falls and releases at the same edge as the general reset.
  cru_sync #(.WIDTH(1)) u_srst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (srst_sync_n)
  );

  assign core_srst_n = test_mode ? rst_n : srst_sync_n;

  // Synchronize the register reset
  cru_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_core_rst_n)
  );

  // Capture the stream ports
  // The pins go straight into these registers. A slot captured while BIST
  // is active is turned into a bubble after the register instead.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_vld_pin <= 1'b0;
      m_i0 <= '0;
      m_q0 <= '0;
    end else begin
      m_vld_pin <= main_valid;
      m_i0 <= main_i;
      m_q0 <= main_q;
    end
  end

  // Capture the cross port
  // These registers write the alignment buffer's port A directly, so they
  // take the synchronous reset like every other register on a memory pin.
  always_ff @(posedge clk) begin
    if (!core_srst_n) begin
      x_vld_pin <= 1'b0;
      x_frm0 <= 1'b0;
      x_i0 <= '0;
      x_q0 <= '0;
      in_blocked <= 1'b0;
    end else begin
      x_vld_pin <= cross_valid;
      x_frm0 <= cross_frame;
      x_i0 <= cross_i;
      x_q0 <= cross_q;
      in_blocked <= bist_active;
    end
  end

  assign m_vld0 = m_vld_pin & ~in_blocked;
  assign x_vld0 = x_vld_pin & ~in_blocked;

  // Register interface
  cru_regif u_regif (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_core_rst_n),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_s2     (req_s2),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_lvl    (ack_lvl),
    .rd_hold    (rd_hold)
  );

  // Register file
  cru_regs #(.TAPS(TAPS)) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .srst_n           (core_srst_n),
    .test_en          (scan_en),
    .req_s2           (req_s2),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .ack_lvl          (ack_lvl),
    .rd_hold          (rd_hold),
    .canc_en          (canc_en),
    .adapt_en         (adapt_en),
    .offset           (offset),
    .offset_wr        (offset_wr),
    .mark             (mark),
    .bist_active      (bist_active),
    .tok_out          (tok_out),
    .mark_ok          (mark_ok),
    .applied_qam      (applied_qam),
    .applied_kp       (applied_kp),
    .applied_ki       (applied_ki),
    .applied_mu       (applied_mu),
    .applied_w        (applied_w),
    .applied_lock_on  (applied_lock_on),
    .applied_lock_off (applied_lock_off),
    .tap_wr           (tap_wr),
    .tap_idx          (tap_idx),
    .tap_wdata        (tap_wdata),
    .tap_rdata        (tap_rdata),
    .freq_wr          (freq_wr),
    .freq_wdata       (freq_wdata),
    .freq             (freq),
    .phase            (phase),
    .tbl_go           (tbl_go),
    .tbl_wr           (tbl_wr),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .lock_state       (lock_state),
    .sum_full         (sum_full),
    .held_present     (held_present),
    .lock_avg         (lock_avg)
  );

  // Alignment buffer
  cru_align u_align (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst_n      (core_srst_n),
    .bist_active (bist_active),
    .bist_end    (bist_end),
    .offset_wr   (offset_wr),
    .offset      (offset),
    .x_vld0      (x_vld0),
    .x_frm0      (x_frm0),
    .x_i0        (x_i0),
    .x_q0        (x_q0),
    .m_vld0      (m_vld0),
    .bist_en     (mem_bist_en),
    .bist_a_men  (align_a_men),
    .bist_a_wen  (mem_wen),
    .bist_a_ren  (mem_ren),
    .bist_b_men  (align_b_men),
    .bist_b_wen  (mem_wen),
    .bist_b_ren  (mem_ren),
    .bist_addr   (mem_addr),
    .bist_din    (mem_din),
    .align_a_rq  (align_a_rq),
    .align_b_rq  (align_b_rq),
    .a_vld6      (a_vld6),
    .a_frm6      (a_frm6),
    .a_i6        (a_i6),
    .a_q6        (a_q6)
  );

  // Canceller
  cru_canceller #(.TAPS(TAPS)) u_canc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_active (bist_active),
    .test_en     (scan_en),
    .m_vld0      (m_vld0),
    .m_i0        (m_i0),
    .m_q0        (m_q0),
    .a_vld6      (a_vld6),
    .a_frm6      (a_frm6),
    .a_i6        (a_i6),
    .a_q6        (a_q6),
    .canc_en     (canc_en),
    .adapt_en    (adapt_en),
    .mark_ok     (mark_ok),
    .applied_mu  (applied_mu),
    .ec_i15      (ec_i15),
    .ec_q15      (ec_q15),
    .tap_wr      (tap_wr),
    .tap_idx     (tap_idx),
    .tap_wdata   (tap_wdata),
    .z_vld9      (z_vld9),
    .z_tok9      (z_tok9),
    .z_i9        (z_i9),
    .z_q9        (z_q9),
    .mark        (mark),
    .tap_rdata   (tap_rdata)
  );

  // Carrier loop
  cru_carrier #(.TAPS(TAPS)) u_carrier (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst_n      (core_srst_n),
    .bist_active (bist_active),
    .test_en     (scan_en),
    .z_vld9      (z_vld9),
    .z_tok9      (z_tok9),
    .z_i9        (z_i9),
    .z_q9        (z_q9),
    .tbl_go      (tbl_go),
    .tbl_wr      (tbl_wr),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .freq_wr     (freq_wr),
    .freq_wdata  (freq_wdata),
    .applied_qam (applied_qam),
    .applied_kp  (applied_kp),
    .applied_ki  (applied_ki),
    .bist_en     (mem_bist_en),
    .bist_men    (table_men),
    .bist_wen    (mem_wen),
    .bist_ren    (mem_ren),
    .bist_addr   (mem_addr),
    .bist_din    (mem_din),
    .r_vld12     (r_vld12),
    .r_tok12     (r_tok12),
    .r_i12       (r_i12),
    .r_q12       (r_q12),
    .p_vld15     (p_vld15),
    .p_tok15     (p_tok15),
    .p_i15       (p_i15),
    .p_q15       (p_q15),
    .ec_vld15    (ec_vld15),
    .ec_i15      (ec_i15),
    .ec_q15      (ec_q15),
    .tbl_rdata   (tbl_rdata),
    .table_rq    (table_rq),
    .phase       (phase),
    .freq        (freq)
  );

  // Phase estimator
  cru_phase_est u_est (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .srst_n           (core_srst_n),
    .test_en          (scan_en),
    .bist_active      (bist_active),
    .bist_end         (bist_end),
    .bist_mem_en      (mem_bist_en),
    .bist_hist_a_men  (hist_a_men),
    .bist_hist_b_men  (hist_b_men),
    .bist_sym_a_men   (sym_a_men),
    .bist_sym_b_men   (sym_b_men),
    .bist_wen         (mem_wen),
    .bist_ren         (mem_ren),
    .bist_addr        (mem_addr),
    .bist_din         (mem_din),
    .r_vld12          (r_vld12),
    .r_i12            (r_i12),
    .r_q12            (r_q12),
    .p_tok15          (p_tok15),
    .p_i15            (p_i15),
    .p_q15            (p_q15),
    .applied_w        (applied_w),
    .applied_qam      (applied_qam),
    .applied_lock_on  (applied_lock_on),
    .applied_lock_off (applied_lock_off),
    .out_valid        (out_valid),
    .out_lock         (out_lock),
    .out_i            (out_i),
    .out_q            (out_q),
    .tok_out          (tok_out),
    .lock_state       (lock_state),
    .sum_full         (sum_full),
    .held_present     (held_present),
    .lock_avg         (lock_avg),
    .hist_a_rq        (hist_a_rq),
    .hist_b_rq        (hist_b_rq),
    .sym_a_rq         (sym_a_rq),
    .sym_b_rq         (sym_b_rq)
  );

  // BIST collar
  cru_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst_n      (core_srst_n),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_dout   (bist_dout),
    .bist_active (bist_active),
    .bist_end    (bist_end),
    .mem_bist_en (mem_bist_en),
    .align_a_men (align_a_men),
    .align_b_men (align_b_men),
    .table_men   (table_men),
    .hist_a_men  (hist_a_men),
    .hist_b_men  (hist_b_men),
    .sym_a_men   (sym_a_men),
    .sym_b_men   (sym_b_men),
    .mem_wen     (mem_wen),
    .mem_ren     (mem_ren),
    .mem_addr    (mem_addr),
    .mem_din     (mem_din),
    .align_a_rq  (align_a_rq),
    .align_b_rq  (align_b_rq),
    .table_rq    (table_rq),
    .hist_a_rq   (hist_a_rq),
    .hist_b_rq   (hist_b_rq),
    .sym_a_rq    (sym_a_rq),
    .sym_b_rq    (sym_b_rq)
  );

  // Scan outputs
  // The chain ends are joined here when the chains are stitched after
  // placement. Until then they are tied low.
  assign scan_tail = '0;
  assign scan_out = scan_tail & {8{test_mode}};

endmodule
