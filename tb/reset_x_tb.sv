// Four-state reset bench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF = 3.75;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // Every input but the clocks and the test controls starts unknown
  logic        rst_n;
  logic        main_valid;
  logic [11:0] main_i;
  logic [11:0] main_q;
  logic        cross_valid;
  logic        cross_frame;
  logic [11:0] cross_i;
  logic [11:0] cross_q;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;

  wire         out_valid;
  wire         out_lock;
  wire [11:0]  out_i;
  wire [11:0]  out_q;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;
  wire [31:0]  bist_dout;

  xpic_cru dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .main_valid (main_valid),
    .main_i     (main_i),
    .main_q     (main_q),
    .cross_valid(cross_valid),
    .cross_frame(cross_frame),
    .cross_i    (cross_i),
    .cross_q    (cross_q),
    .out_valid  (out_valid),
    .out_lock   (out_lock),
    .out_i      (out_i),
    .out_q      (out_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (bist_dout)
  );

  `include "check_tasks.svh"

  bit checking = 1'b0;
  bit streaming = 1'b0;
  int clk_checks = 0;
  int reg_checks = 0;
  int unknowns = 0;
  int valid_outputs = 0;
  int acks = 0;
  int slot_count = 0;
  int uncleared = 0;

  // Start clk with a rising edge at half a period and reg_clk at 5 ns
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #5.0;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  task automatic note_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("unknown at %0t ps: %s = %h", $time, name, value);
  endtask

  // Check the clk outputs between edges
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(out_valid)) note_unknown("out_valid", 32'(out_valid));
      if ($isunknown(out_lock)) note_unknown("out_lock", 32'(out_lock));
      if ($isunknown(scan_out)) note_unknown("scan_out", 32'(scan_out));
      if ($isunknown(bist_dout)) note_unknown("bist_dout", bist_dout);
      if (out_valid === 1'b1) begin
        valid_outputs++;
        if ($isunknown(out_i)) note_unknown("out_i while out_valid", 32'(out_i));
        if ($isunknown(out_q)) note_unknown("out_q while out_valid", 32'(out_q));
      end
    end
  end

  // Check the reg_clk outputs between edges
  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) note_unknown("reg_ack", 32'(reg_ack));
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) note_unknown("reg_rdata while reg_ack", reg_rdata);
      end
    end
  end

  // Drive both streams, about 80% full, with a frame marker every 32 cross symbols
  always @(negedge clk) begin
    if (streaming) begin
      main_valid = ($urandom % 10) < 8;
      cross_valid = main_valid;
      cross_frame = main_valid && (slot_count % 32 == 0);
      main_i = 12'($urandom);
      main_q = 12'($urandom);
      cross_i = 12'($urandom);
      cross_q = 12'($urandom);
      if (main_valid)
        slot_count++;
    end else if (checking) begin
      main_valid = 1'b0;
      cross_valid = 1'b0;
      cross_frame = 1'b0;
    end
  end

  // Probe two registers that a clock edge clears anyway, so the ports never show a lost reset.
  // These names are the RTL's own; the bench runs only on RTL.
  task automatic check_cleared(input string when);
    if (dut.u_canc.enable7 !== 1'b0) begin
      uncleared++;
      $display("reset: u_canc.enable7 is %b %s at %0t ps", dut.u_canc.enable7, when, $time);
    end
    if (dut.u_est.count !== '0) begin
      uncleared++;
      $display("reset: u_est.count is %0d %s at %0t ps", dut.u_est.count, when, $time);
    end
  endtask

  task automatic quiet_inputs();
    main_valid = 1'b0;
    main_i = '0;
    main_q = '0;
    cross_valid = 1'b0;
    cross_frame = 1'b0;
    cross_i = '0;
    cross_q = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_sel = 3'd7;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
  endtask

  task automatic run_slots(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic read_status(input string when);
    logic [31:0] status;
    logic [31:0] phase;
    logic [31:0] tap;
    logic [31:0] average;
    reg_get(REG_STATUS, status);
    reg_get(REG_PHASE, phase);
    reg_get(REG_TAP, tap);
    reg_get(REG_LOCK_AVG, average);
    $display("%s: STATUS %h PHASE %h TAP0 %h LOCK_AVG %h", when, status, phase, tap, average);
  endtask

  // One BIST write and read back through the alignment buffer
  task automatic bist_pass();
    @(negedge clk);
    bist_en = 1'b1;
    run_slots(6);
    @(negedge clk);
    bist_sel = 3'd0;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 8'd5;
    bist_din = 32'h0123_4567;
    @(negedge clk);
    bist_sel = 3'd1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_sel = 3'd7;
    run_slots(8);
    $display("bist: read back %h", bist_dout);
    @(negedge clk);
    bist_en = 1'b0;
    run_slots(8);
  endtask

  initial begin
    logic [31:0] value;

    // Assert both resets from the unknown start
    run_slots(2);
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset: both resets asserted at %0t ps", $time);

    // Check from four clk cycles into the reset
    run_slots(4);
    #1.0;
    checking = 1'b1;
    $display("reset: output checks start at %0t ps", $time);

    // Release both resets with quiet inputs
    run_slots(6);
    @(negedge clk);
    quiet_inputs();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset: both resets released at %0t ps", $time);
    run_slots(10);

    // Load the table and settle the settings with the canceller off
    load_table();
    reg_put(REG_STAGE_LOOP, {4'd0, 4'd8, 3'd0, 5'd14, 3'd0, 5'd6, 5'd0, 3'd4});
    reg_put(REG_STAGE_WIN, 32'd16);
    reg_put(REG_APPLY, 32'd1);
    wait_applied();
    // Preset tap 0 only, so the other taps start from their reset value
    reg_put(REG_TAP, 32'h0100_0400);
    reg_put(REG_CTRL, 32'd3);
    $display("settings: table loaded, 1024-QAM, window 16, canceller and adaptation on");

    // Run traffic with register reads in flight
    streaming = 1'b1;
    run_slots(300);
    read_status("traffic");
    reg_get(REG_TABLE_DATA, value);
    $display("traffic: table word read %h during the loop", value);

    // Change the window on a frame marker
    reg_put(REG_STAGE_WIN, 32'd64);
    reg_put(REG_APPLY, 32'd1);
    wait_applied();
    run_slots(300);
    read_status("window 64");

    // Reset the main domain alone in mid-traffic
    $display("reset: before the main reset, u_canc.enable7 %b, u_est.count %0d",
             dut.u_canc.enable7, dut.u_est.count);
    @(negedge clk);
    rst_n = 1'b0;

    // Check the asynchronous clear before the next clk edge
    #1.0;
    check_cleared("1 ns after the main reset is asserted");
    run_slots(6);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: main domain reset alone, released at %0t ps", $time);

    // Check again in the first cycle after the synchronizer releases the reset
    run_slots(3);
    #1.0;
    check_cleared("in the first cycle after the main reset");
    reg_put(REG_CTRL, 32'd3);
    run_slots(400);
    read_status("after main reset");

    // Reset the register domain alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    read_status("after register reset");

    // Pass through BIST and resume
    streaming = 1'b0;
    run_slots(4);
    bist_pass();
    streaming = 1'b1;
    run_slots(400);
    read_status("after BIST");
    streaming = 1'b0;
    run_slots(200);

    // Summarize
    $display("checks: %0d clk samples, %0d reg_clk samples, %0d valid outputs, %0d acknowledges",
             clk_checks, reg_checks, valid_outputs, acks);
    if (valid_outputs == 0 || acks == 0) begin
      $display("RESET-X FAIL: the stimulus produced no valid output or no acknowledge");
      $error("reset bench saw no traffic");
    end else if (unknowns > 0) begin
      $display("RESET-X FAIL: %0d unknown output samples after reset", unknowns);
      $error("unknown outputs after reset");
    end else if (uncleared > 0) begin
      $display("RESET-X FAIL: %0d probed registers not cleared by the main reset", uncleared);
      $error("registers not cleared by reset");
    end else begin
      $display("RESET-X PASS: no control output unknown after reset, no data unknown while valid, probed registers cleared");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("RESET-X FAIL: watchdog expired at %0t ps", $time);
    $error("reset bench watchdog");
    $finish;
  end

endmodule
