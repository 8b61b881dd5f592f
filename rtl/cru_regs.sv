// Register file

module cru_regs #(
  parameter int TAPS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  srst_n,
  input  logic                  test_en,

  // Request from the register interface
  input  logic                  req_s2,
  input  logic                  hold_write,
  input  logic [7:0]            hold_addr,
  input  logic [31:0]           hold_wdata,
  output logic                  ack_lvl,
  output logic [31:0]           rd_hold,

  // Settings that act at once
  output logic                  canc_en,
  output logic                  adapt_en,
  output logic [7:0]            offset,
  output logic                  offset_wr,

  // Staged set and the frame marker
  input  logic                  mark,
  input  logic                  bist_active,
  input  logic                  tok_out,
  output logic                  mark_ok,
  output logic [2:0]            applied_qam,
  output logic [4:0]            applied_kp,
  output logic [4:0]            applied_ki,
  output logic [3:0]            applied_mu,
  output logic [8:0]            applied_w,
  output logic [15:0]           applied_lock_on,
  output logic [15:0]           applied_lock_off,

  // Tap access
  output logic                  tap_wr,
  output logic [1:0]            tap_idx,
  output logic [31:0]           tap_wdata,
  input  logic [TAPS-1:0][31:0] tap_rdata,

  // Loop frequency and phase
  output logic                  freq_wr,
  output logic [23:0]           freq_wdata,
  input  logic [23:0]           freq,
  input  logic [23:0]           phase,

  // Table access
  output logic                  tbl_go,
  output logic                  tbl_wr,
  output logic [7:0]            tbl_addr,
  output logic [31:0]           tbl_wdata,
  input  logic [31:0]           tbl_rdata,

  // Status
  input  logic                  lock_state,
  input  logic                  sum_full,
  input  logic                  held_present,
  input  logic [15:0]           lock_avg
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_STAGE_LOOP = 8'h03;
  localparam logic [7:0] ADDR_STAGE_WIN = 8'h04;
  localparam logic [7:0] ADDR_STAGE_LOCK = 8'h05;
  localparam logic [7:0] ADDR_APPLY = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h08;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h09;
  localparam logic [7:0] ADDR_FREQ = 8'h0A;
  localparam logic [7:0] ADDR_PHASE = 8'h0B;
  localparam logic [7:0] ADDR_LOCK_AVG = 8'h0C;
  localparam logic [7:0] ADDR_TAP = 8'h10;

  localparam logic [23:0] ID_CODE = 24'h584301;

  logic       busy;
  logic       access;
  logic       access_d1;
  logic       access_d2;
  logic       write;
  logic       tap_hit;
  logic       wr_ctrl;
  logic       wr_loop;
  logic       wr_win;
  logic       wr_lock;
  logic       wr_apply;
  logic       wr_taddr;
  logic       table_access;
  logic [31:0] read_value;

  logic [2:0] stage_qam;
  logic [4:0] stage_kp;
  logic [4:0] stage_ki;
  logic [3:0] stage_mu;
  logic [7:0] stage_half_w;
  logic [15:0] stage_lock_on;
  logic [15:0] stage_lock_off;
  logic [7:0] applied_half_w;
  logic [2:0] qam_in;
  logic [7:0] half_w_in;
  logic [7:0] table_addr;

  logic armed;
  logic travelling;
  logic mark_take;
  logic table_read_d1;
  logic table_read_d2;
  logic table_block_d1;
  logic table_block_d2;

  logic offset_clk;
  logic loop_clk;
  logic win_clk;
  logic lock_clk;
  logic taddr_clk;
  logic applied_clk;
  logic read_clk;
  logic table_clk;
  logic table_en;
  logic read_en;

  // Decode the access
  // The access takes place at the edge where the synchronized request is
  // first seen high, so every strobe below is high in the cycle before it.
  assign access = req_s2 & ~busy;
  assign write = access & hold_write;
  assign tap_hit = (hold_addr >= ADDR_TAP) && (hold_addr < ADDR_TAP + 8'(TAPS));

  assign wr_ctrl = write & (hold_addr == ADDR_CTRL);
  assign offset_wr = write & (hold_addr == ADDR_OFFSET);
  assign wr_loop = write & (hold_addr == ADDR_STAGE_LOOP);
  assign wr_win = write & (hold_addr == ADDR_STAGE_WIN);
  assign wr_lock = write & (hold_addr == ADDR_STAGE_LOCK);
  assign wr_apply = write & (hold_addr == ADDR_APPLY) & hold_wdata[0];
  assign wr_taddr = write & (hold_addr == ADDR_TABLE_ADDR);
  assign freq_wr = write & (hold_addr == ADDR_FREQ);
  assign tap_wr = write & tap_hit;
  assign table_access = access & (hold_addr == ADDR_TABLE_DATA);

  assign tap_idx = hold_addr[1:0];
  assign tap_wdata = hold_wdata;
  assign freq_wdata = hold_wdata[23:0];

  // Sequence the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      ack_lvl <= 1'b0;
    end else if (busy && !req_s2) begin
      busy <= 1'b0;
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      ack_lvl <= 1'b0;
    end else begin
      busy <= busy | access;
      access_d1 <= access;
      access_d2 <= access_d1;
      ack_lvl <= ack_lvl | access_d2;
    end
  end

  // Control and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canc_en <= 1'b0;
      adapt_en <= 1'b0;
    end else if (wr_ctrl) begin
      canc_en <= hold_wdata[0];
      adapt_en <= hold_wdata[1];
    end
  end

  // Alignment offset
  // Gates stay open during reset, so that registers behind them see their
  // asynchronous clear at a clock edge even when the reset never toggles.
  cru_clock_gate u_offset_gate (
    .clk     (clk),
    .en      (offset_wr | ~rst_n),
    .test_en (test_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 8'd3;
    end else begin
      offset <= hold_wdata[7:0];
    end
  end

  // Staged loop settings
  assign qam_in = (hold_wdata[2:0] > 3'd4) ? 3'd4 : hold_wdata[2:0];

  cru_clock_gate u_loop_gate (
    .clk     (clk),
    .en      (wr_loop | ~rst_n),
    .test_en (test_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_qam <= 3'd0;
      stage_kp <= 5'd6;
      stage_ki <= 5'd14;
      stage_mu <= 4'd8;
    end else begin
      stage_qam <= qam_in;
      stage_kp <= hold_wdata[12:8];
      stage_ki <= hold_wdata[20:16];
      stage_mu <= hold_wdata[27:24];
    end
  end

  // Staged window, even and within 16 to 256
  always_comb begin
    if (hold_wdata[8:0] < 9'd16) begin
      half_w_in = 8'd8;
    end else if (hold_wdata[8:0] > 9'd256) begin
      half_w_in = 8'd128;
    end else begin
      half_w_in = hold_wdata[8:1];
    end
  end

  cru_clock_gate u_win_gate (
    .clk     (clk),
    .en      (wr_win | ~rst_n),
    .test_en (test_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_half_w <= 8'd32;
    end else begin
      stage_half_w <= half_w_in;
    end
  end

  // Staged lock thresholds
  cru_clock_gate u_lock_gate (
    .clk     (clk),
    .en      (wr_lock | ~rst_n),
    .test_en (test_en),
    .gclk    (lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_lock_on <= 16'h0800;
      stage_lock_off <= 16'h1000;
    end else begin
      stage_lock_on <= hold_wdata[15:0];
      stage_lock_off <= hold_wdata[31:16];
    end
  end

  // Arm and attach the staged set
  // The canceller attaches the set to a slot in the cycle before n+7, and
  // the applied copy is loaded at that same edge.
  assign mark_ok = armed & ~travelling & ~bist_active;
  assign mark_take = mark & mark_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (wr_apply) begin
      armed <= 1'b1;
    end else if (mark_take) begin
      armed <= 1'b0;
    end
  end

  // Track the set until the marked slot leaves the outputs
  // The marked slot's token keeps moving through BIST, so only its arrival
  // at the outputs or a main reset ends the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      travelling <= 1'b0;
    end else if (mark_take) begin
      travelling <= 1'b1;
    end else if (tok_out) begin
      travelling <= 1'b0;
    end
  end

  // Applied copy of the staged set
  cru_clock_gate u_applied_gate (
    .clk     (clk),
    .en      (mark_take | ~rst_n),
    .test_en (test_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_qam <= 3'd0;
      applied_kp <= 5'd6;
      applied_ki <= 5'd14;
      applied_mu <= 4'd8;
      applied_half_w <= 8'd32;
      applied_lock_on <= 16'h0800;
      applied_lock_off <= 16'h1000;
    end else begin
      applied_qam <= stage_qam;
      applied_kp <= stage_kp;
      applied_ki <= stage_ki;
      applied_mu <= stage_mu;
      applied_half_w <= stage_half_w;
      applied_lock_on <= stage_lock_on;
      applied_lock_off <= stage_lock_off;
    end
  end

  assign applied_w = {applied_half_w, 1'b0};

  // Table address, stepped by every table data access
  cru_clock_gate u_taddr_gate (
    .clk     (clk),
    .en      (wr_taddr | table_access | ~rst_n),
    .test_en (test_en),
    .gclk    (taddr_clk)
  );

  always_ff @(posedge taddr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= 8'd0;
    end else if (wr_taddr) begin
      table_addr <= hold_wdata[7:0];
    end else begin
      table_addr <= table_addr + 8'd1;
    end
  end

  // Table access registers
  // These drive the table memory's pins, so they take the synchronous reset.
  assign table_en = table_access | ~srst_n;

  cru_clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_en | ~rst_n),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!srst_n) begin
      tbl_wr <= 1'b0;
      tbl_addr <= 8'd0;
      tbl_wdata <= '0;
    end else begin
      tbl_wr <= hold_write;
      tbl_addr <= table_addr;
      tbl_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tbl_go <= 1'b0;
    end else begin
      tbl_go <= table_access;
    end
  end

  // Follow a table read to its data
  // The word is in the table read register after A+2 and is held here from
  // A+3. The reg_clk side samples it at least two reg_clk periods after the
  // acknowledge level rises at A+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_d1 <= 1'b0;
      table_read_d2 <= 1'b0;
      table_block_d1 <= 1'b0;
      table_block_d2 <= 1'b0;
    end else begin
      table_read_d1 <= tbl_go & ~tbl_wr;
      table_read_d2 <= table_read_d1;
      table_block_d1 <= bist_active;
      table_block_d2 <= table_block_d1;
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (tap_hit) begin
      for (int k = 0; k < TAPS; k++) begin
        if (hold_addr[1:0] == 2'(k)) begin
          read_value = tap_rdata[k];
        end
      end
    end else begin
      case (hold_addr)
        ADDR_ID: read_value = {ID_CODE, 8'(TAPS)};
        ADDR_CTRL: read_value = {30'd0, adapt_en, canc_en};
        ADDR_OFFSET: read_value = {24'd0, offset};
        ADDR_STAGE_LOOP: read_value = {4'd0, stage_mu, 3'd0, stage_ki, 3'd0, stage_kp, 5'd0, stage_qam};
        ADDR_STAGE_WIN: read_value = {23'd0, stage_half_w, 1'b0};
        ADDR_STAGE_LOCK: read_value = {stage_lock_off, stage_lock_on};
        ADDR_APPLY: read_value = {31'd0, armed | travelling};
        ADDR_STATUS: read_value = {28'd0, bist_active, held_present, sum_full, lock_state};
        ADDR_TABLE_ADDR: read_value = {24'd0, table_addr};
        ADDR_FREQ: read_value = {8'd0, freq};
        ADDR_PHASE: read_value = {8'd0, phase};
        ADDR_LOCK_AVG: read_value = {16'd0, lock_avg};
        default: read_value = '0;
      endcase
    end
  end

  // Held read data
  assign read_en = access | table_read_d2;

  cru_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_en | ~rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= '0;
    end else if (table_read_d2) begin
      rd_hold <= table_block_d2 ? '0 : tbl_rdata;
    end else if (hold_write) begin
      rd_hold <= '0;
    end else begin
      rd_hold <= read_value;
    end
  end

endmodule
